# SRAM COLLISION RUNS
# The sign-off bench may not reach inside the design, so the collision check is
# bound to the SRAM macros in a build of its own, and the coefficient port
# check to the coefficient store. Every bench run of design.json is built with
# both. It fails on a collision at any of the eight SRAMs, and where the
# coefficient SRAM's register port is clocked at a clk_cfg edge or not at all
# for an access. The simulator command comes from the tools include as a
# function of the file list and the top.
BENCH_DIR := build/bench_checks
BENCH_TOP := $(call design_list,[d["bench"]["top"]])
BENCH_FILES = $(call design_list,d["bench"]["files"])
BENCH_PERIOD := $(call design_list,[str(d["clocks"][0]["period_ns"])])
BENCH_CELLS := $(KIT_VERILOG)/primitives.v $(KIT_VERILOG)/sky130_fd_sc_hd.v
COLLISION_CHECK := tb/sram_collision.sv
COEF_PORT_CHECK := tb/coef_port_check.sv
BENCH_CHECKS := $(COLLISION_CHECK) $(COEF_PORT_CHECK)

.PHONY: bench-collision bench-collision-bad bench-coef-port-bad

# File list in folder $(1) from the RTL list $(2). The SRAM models come first
# and set no time unit, so the defines file sets it for them.
define bench_sources
	test -n "$(call BENCH_SIM,list,top)" || { echo "BENCH_SIM is not defined"; exit 2; }
	mkdir -p $(1)
	printf '`timescale 1ns/1ps\n`define FUNCTIONAL\n`define UNIT_DELAY\n' > $(1)/defines.v
	printf '%s\n' $(1)/defines.v $(SRAM_MODELS) $(BENCH_CELLS) $(2) $(BENCH_FILES) $(BENCH_CHECKS) > $(1)/sources.f
endef

# A run passes when it ends with BENCH PASS and shows no failure or error.
bench-collision: $(BENCH_FILES) $(BENCH_CHECKS) $(RTL) $(SRAM_MODELS)
	$(call bench_sources,$(BENCH_DIR)/good,$(RTL))
	python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' \
	  > $(BENCH_DIR)/good/runs.txt
	@runs=0; failed=0; \
	while read -r arguments; do \
	  runs=$$((runs + 1)); log=$(BENCH_DIR)/good/run$$runs.log; \
	  $(call BENCH_SIM,$(BENCH_DIR)/good/sources.f,$(BENCH_TOP)) $$arguments +period_ns=$(BENCH_PERIOD) > $$log 2>&1; rc=$$?; \
	  if [ $$rc -eq 0 ] && [ "$$(grep '^BENCH' $$log | tail -n 1)" = "BENCH PASS" ] \
	    && ! grep -q 'BENCH FAIL\|%Error\|SRAM collision' $$log; then echo "PASS $$arguments"; \
	  else failed=$$((failed + 1)); echo "FAIL $$arguments"; grep 'BENCH FAIL\|%Error' $$log | head -n 3; fi; \
	  grep '^COEF PORT' $$log; \
	done < $(BENCH_DIR)/good/runs.txt; \
	echo "$$runs runs, $$failed failed"; \
	test $$runs -gt 0 && test $$failed -eq 0

# Cancel reports done when it writes sample 8 instead of sample 0, so the
# weaker user's pass reads the residual SRAM while its last eight words are
# still being written. The target passes only when the workload run fails on
# a collision at that SRAM, seen by the check and by the kit's model.
COLLISION_BAD_DIR := $(BENCH_DIR)/collision_bad
COLLISION_PATCH := tests/cases/bench/cancel_done_early.patch

bench-collision-bad: $(BENCH_FILES) $(BENCH_CHECKS) $(RTL) $(SRAM_MODELS) $(COLLISION_PATCH)
	rm -rf $(COLLISION_BAD_DIR)
	mkdir -p $(COLLISION_BAD_DIR)/rtl
	cp rtl/cancel.sv $(COLLISION_BAD_DIR)/rtl/cancel.sv
	patch --no-backup-if-mismatch $(COLLISION_BAD_DIR)/rtl/cancel.sv $(COLLISION_PATCH)
	$(call bench_sources,$(COLLISION_BAD_DIR),$(subst rtl/cancel.sv,$(COLLISION_BAD_DIR)/rtl/cancel.sv,$(RTL)))
	$(call BENCH_SIM,$(COLLISION_BAD_DIR)/sources.f,$(BENCH_TOP)) +test=workload +period_ns=$(BENCH_PERIOD) \
	  > $(COLLISION_BAD_DIR)/run.log 2>&1; echo "exit $$?" >> $(COLLISION_BAD_DIR)/run.log
	grep 'BENCH\|SRAM collision\|WARNING\|^exit' $(COLLISION_BAD_DIR)/run.log
	! grep -q '^BENCH PASS' $(COLLISION_BAD_DIR)/run.log
	grep -q '^BENCH FAIL SRAM collision at $(BENCH_TOP).dut.u_residual_store.u_ram.u_macro.u_collision ' $(COLLISION_BAD_DIR)/run.log
	grep -q 'Error.*SRAM collision: port 0 writes word' $(COLLISION_BAD_DIR)/run.log
	grep -q 'WARNING: Writing and reading' $(COLLISION_BAD_DIR)/run.log

# The register port's select spans two clk_core edges, so the coefficient
# SRAM is clocked again at the clk_cfg edge that takes the read word. The
# target passes only when the tables run fails on that at the coefficient
# store.
COEF_PORT_BAD_DIR := $(BENCH_DIR)/coef_port_bad
COEF_PORT_PATCH := tests/cases/bench/coef_select_two_edges.patch

bench-coef-port-bad: $(BENCH_FILES) $(BENCH_CHECKS) $(RTL) $(SRAM_MODELS) $(COEF_PORT_PATCH)
	rm -rf $(COEF_PORT_BAD_DIR)
	mkdir -p $(COEF_PORT_BAD_DIR)/rtl
	cp rtl/coef_store.sv $(COEF_PORT_BAD_DIR)/rtl/coef_store.sv
	patch --no-backup-if-mismatch $(COEF_PORT_BAD_DIR)/rtl/coef_store.sv $(COEF_PORT_PATCH)
	$(call bench_sources,$(COEF_PORT_BAD_DIR),$(subst rtl/coef_store.sv,$(COEF_PORT_BAD_DIR)/rtl/coef_store.sv,$(RTL)))
	$(call BENCH_SIM,$(COEF_PORT_BAD_DIR)/sources.f,$(BENCH_TOP)) +test=tables +period_ns=$(BENCH_PERIOD) \
	  > $(COEF_PORT_BAD_DIR)/run.log 2>&1; echo "exit $$?" >> $(COEF_PORT_BAD_DIR)/run.log
	grep 'BENCH\|coefficient port\|^COEF PORT\|^exit' $(COEF_PORT_BAD_DIR)/run.log
	! grep -q '^BENCH PASS' $(COEF_PORT_BAD_DIR)/run.log
	grep -q '^BENCH FAIL coefficient port 0 clocked at a clk_cfg edge at $(BENCH_TOP).dut.u_coef_store.u_port_check ' $(COEF_PORT_BAD_DIR)/run.log
	grep -q 'Error.*coefficient port 0 clocked at .* ns, at the clk_cfg edge of' $(COEF_PORT_BAD_DIR)/run.log
