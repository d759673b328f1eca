# PROJECT CHECKS
CHECKS_DIR := $(BUILD)/checks
CHECK_THREADS ?= 2
CHECK_SYNTH_NETLIST ?= $(NETLIST)
CHECK_FINAL_NETLIST ?= $(BUILD)/final.v
CHECK_FINAL_DEF ?= $(BUILD)/final.def
CHECK_FLOORPLAN_DEF ?= $(BUILD)/floorplan.def
CHECK_CHAINS ?= $(CHAINS_FILE)
CHECK_LEFS = $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)
CHECK_CASES := tests/cases/checks
CHECK_SCRIPTS := scripts/checks
KIT_VERILOG := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SRAM_MODELS := $(MACROS:%=$(CHECKS_DIR)/models/%.v)

# Cells added by the hold repair, by instance name
HOLD_PATTERN ?= ^hold[0-9]+$$

CHECK_TARGETS := check-scan-shift check-xprop check-hold-buffers check-outline check-boundary-flops check-shift-capture \
  check-spare-reach

.PHONY: checks checks-bad $(CHECK_TARGETS) $(CHECK_TARGETS:%=%-bad)

# All checks run, and the target fails if any missed.
checks:
	@status=0; for target in $(CHECK_TARGETS); do $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $$target || status=1; done; exit $$status

# A check exits 1 on a miss and 2 when it cannot run, so each bad target
# passes only on a miss.
checks-bad:
	@status=0; for target in $(CHECK_TARGETS:%=%-bad); do $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $$target || status=1; done; exit $$status

# The kit's SRAM models print every access, so a quiet copy is used.
$(CHECKS_DIR)/models/%.v: $(SRAM_DIR)/verilog/%.v
	mkdir -p $(@D)
	sed 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' $< > $@

# SCAN SHIFT
SCAN_SHIFT = python3 $(CHECK_SCRIPTS)/scan_shift.py --top $(DESIGN) --chains $(SCAN_CHAINS) \
  --threads $(CHECK_THREADS) --models $(KIT_VERILOG)/primitives.v $(KIT_VERILOG)/sky130_fd_sc_hd.v $(SRAM_MODELS)
SCAN_LEFT_OUT = $(if $(CHECK_LEFT_OUT),--left-out $(CHECK_LEFT_OUT))

# A register name that no netlist has
SCAN_ABSENT_REGISTER = u_cfg_regs.absent_q

check-scan-shift: $(CHECK_FINAL_NETLIST) $(CHECK_CHAINS) $(SRAM_MODELS) $(CHECK_LEFT_OUT)
	$(SCAN_SHIFT) --netlist $(CHECK_FINAL_NETLIST) --report $(CHECK_CHAINS) --out $(CHECKS_DIR)/scan_shift $(SCAN_LEFT_OUT)

# Each bad netlist gets the list of registers left out of the chains, so that
# it fails for its own fault alone: a scan enable tied low, a plain flop taken
# out of its chain, and a list that names a register the netlist lacks.
check-scan-shift-bad: $(CHECK_FINAL_NETLIST) $(SRAM_MODELS) $(CHECK_LEFT_OUT)
	mkdir -p $(CHECKS_DIR)/bad
	python3 $(CHECK_CASES)/generate.py scan-enable $(CHECK_FINAL_NETLIST) $(CHECKS_DIR)/bad/scan_enable.v
	$(SCAN_SHIFT) --netlist $(CHECKS_DIR)/bad/scan_enable.v --out $(CHECKS_DIR)/bad/scan_shift $(SCAN_LEFT_OUT) \
	  > $(CHECKS_DIR)/bad/scan_shift.log 2>&1; rc=$$?; cat $(CHECKS_DIR)/bad/scan_shift.log; \
	  test $$rc -eq 1 && grep -q '^scan_chain[0-9]*_shift_errors [1-9][0-9]* 0 FAIL$$' $(CHECKS_DIR)/bad/scan_shift.log
	python3 $(CHECK_CASES)/generate.py unchain-flop $(CHECK_FINAL_NETLIST) $(CHECKS_DIR)/bad/unchained.v \
	  | tee $(CHECKS_DIR)/bad/unchained.txt
	$(SCAN_SHIFT) --netlist $(CHECKS_DIR)/bad/unchained.v --out $(CHECKS_DIR)/bad/scan_unchained $(SCAN_LEFT_OUT) \
	  > $(CHECKS_DIR)/bad/scan_unchained.log 2>&1; rc=$$?; grep -v ': spare flop, held' $(CHECKS_DIR)/bad/scan_unchained.log; \
	  flop=$$(sed -n 's/^took \([^ ]*\) out of its chain.*/\1/p' $(CHECKS_DIR)/bad/unchained.txt); flop=$${flop#\\}; \
	  test $$rc -eq 1 && test -n "$$flop" && grep -q '^scan_flops_outside_chains 1 0 FAIL$$' $(CHECKS_DIR)/bad/scan_unchained.log && \
	  grep -F "  $$flop (" $(CHECKS_DIR)/bad/scan_unchained.log | grep -q ': outside the chains and not a spare$$'
	{ $(if $(CHECK_LEFT_OUT),cat $(CHECK_LEFT_OUT);) echo "$(SCAN_ABSENT_REGISTER) a register that is not there"; } \
	  > $(CHECKS_DIR)/bad/left_out.txt
	$(SCAN_SHIFT) --netlist $(CHECK_FINAL_NETLIST) --out $(CHECKS_DIR)/bad/scan_left_out --left-out $(CHECKS_DIR)/bad/left_out.txt \
	  > $(CHECKS_DIR)/bad/scan_left_out.log 2>&1; rc=$$?; grep -v ': spare flop, held' $(CHECKS_DIR)/bad/scan_left_out.log; \
	  test $$rc -eq 1 && grep -q '^scan_flops_outside_chains 1 0 FAIL$$' $(CHECKS_DIR)/bad/scan_left_out.log && \
	  grep -q '^  $(SCAN_ABSENT_REGISTER): listed as left out of the chains' $(CHECKS_DIR)/bad/scan_left_out.log

# FOUR-STATE RUN
# The simulator command comes from the tools include as a function of the
# file list and the top.
XPROP_DIR := $(CHECKS_DIR)/xprop
XPROP_FILES = $(CHECK_SCRIPTS)/xprop_tb.sv $(XPROP_DIR)/defines.v $(KIT_VERILOG)/primitives.v \
  $(KIT_VERILOG)/sky130_fd_sc_hd.v $(SRAM_MODELS)

define xprop_run
	test -n "$(call FOUR_STATE_SIM,list,top)" || { echo "FOUR_STATE_SIM is not defined"; exit 2; }
	mkdir -p $(XPROP_DIR)
	printf '`define FUNCTIONAL\n`define UNIT_DELAY\n' > $(XPROP_DIR)/defines.v
	printf '%s\n' $(XPROP_FILES) $(2) > $(XPROP_DIR)/$(1).f
	$(call FOUR_STATE_SIM,$(XPROP_DIR)/$(1).f,xprop_tb) > $(XPROP_DIR)/$(1).log 2>&1; rc=$$?; \
	  grep -v 'warning' $(XPROP_DIR)/$(1).log | tail -n 40; echo "exit $$rc" >> $(XPROP_DIR)/$(1).log
endef

check-xprop: $(CHECK_SCRIPTS)/xprop_tb.sv $(RTL) $(SRAM_MODELS)
	$(call xprop_run,good,$(RTL))
	grep -q '^exit 0$$' $(XPROP_DIR)/good.log
	grep -q '^xprop_unknown_control_edges 0 0 PASS$$' $(XPROP_DIR)/good.log
	! grep -q ' FAIL$$' $(XPROP_DIR)/good.log

# The bad copy leaves the write address flag of the AXI port without its reset.
XPROP_BAD_SOURCE = $(filter %/cfg_regs.sv,$(RTL))
check-xprop-bad: $(CHECK_SCRIPTS)/xprop_tb.sv $(RTL) $(SRAM_MODELS)
	mkdir -p $(CHECKS_DIR)/bad
	python3 $(CHECK_CASES)/generate.py drop-reset $(XPROP_BAD_SOURCE) $(CHECKS_DIR)/bad/cfg_regs.sv aw_held
	$(call xprop_run,bad,$(patsubst $(XPROP_BAD_SOURCE),$(CHECKS_DIR)/bad/cfg_regs.sv,$(RTL)))
	grep -q '^exit 1$$' $(XPROP_DIR)/bad.log
	grep -q '^xprop_unknown_control_edges [1-9][0-9]* 0 FAIL$$' $(XPROP_DIR)/bad.log

# HOLD BUFFERS
HOLD_BUFFERS = python3 $(CHECK_SCRIPTS)/hold_buffers.py --lef $(CHECK_LEFS) --pattern '$(HOLD_PATTERN)'

check-hold-buffers: $(CHECK_FINAL_DEF) $(MACRO_LEFS)
	$(HOLD_BUFFERS) --def $(CHECK_FINAL_DEF)

check-hold-buffers-bad: $(MACRO_LEFS)
	$(HOLD_BUFFERS) --def $(CHECK_CASES)/hold_over/final.def; test $$? -eq 1
	$(HOLD_BUFFERS) --def $(CHECK_CASES)/hold_spare/final.def; test $$? -eq 1

# OUTLINE
OUTLINE = python3 $(CHECK_SCRIPTS)/outline.py --lef $(CHECK_LEFS) --scan-swap '$(strip $(SCAN_SWAP))'

check-outline: $(CHECK_FLOORPLAN_DEF) $(CHECK_SYNTH_NETLIST) $(MACRO_LEFS)
	$(OUTLINE) --def $(CHECK_FLOORPLAN_DEF) --netlist $(CHECK_SYNTH_NETLIST) --top $(DESIGN)

check-outline-bad: $(MACRO_LEFS)
	$(OUTLINE) --def $(CHECK_CASES)/outline_square/floorplan.def --netlist $(CHECK_CASES)/outline_square/synth.v; test $$? -eq 1

# BOUNDARY FLOPS
BOUNDARY_FLOPS = python3 $(CHECK_SCRIPTS)/boundary_flops.py --liberty $(SLOW_SC_LIB)

check-boundary-flops: $(CHECK_SYNTH_NETLIST) $(CHECK_FINAL_NETLIST)
	$(BOUNDARY_FLOPS) --top $(DESIGN) synth=$(CHECK_SYNTH_NETLIST) final=$(CHECK_FINAL_NETLIST)

check-boundary-flops-bad:
	$(BOUNDARY_FLOPS) case=$(CHECK_CASES)/async_flop/netlist.v; test $$? -eq 1

# SHIFT CAPTURE
# The shift SDC lifts the functional D inputs of the clk_rx crossings, which
# holds only where every register takes its scan input while scan_en is 1.
SHIFT_CAPTURE = python3 $(CHECK_SCRIPTS)/shift_capture.py

check-shift-capture: $(CHECK_FINAL_NETLIST) $(CHECK_LEFT_OUT)
	$(SHIFT_CAPTURE) --netlist $(CHECK_FINAL_NETLIST) --top $(DESIGN) $(if $(CHECK_LEFT_OUT),--left-out $(CHECK_LEFT_OUT))

check-shift-capture-bad:
	mkdir -p $(CHECKS_DIR)/bad
	$(SHIFT_CAPTURE) --netlist $(CHECK_CASES)/shift_capture/netlist.v; test $$? -eq 1
	$(SHIFT_CAPTURE) --netlist $(CHECK_CASES)/shift_capture_spare/netlist.v > $(CHECKS_DIR)/bad/shift_capture_spare.log; \
	  rc=$$?; cat $(CHECKS_DIR)/bad/shift_capture_spare.log; test $$rc -eq 1 && \
	  grep -q '^  spare_0_flop_0 .*: spare flop, left out' $(CHECKS_DIR)/bad/shift_capture_spare.log && \
	  grep -q '^shift_capture_faults 2 0 FAIL$$' $(CHECKS_DIR)/bad/shift_capture_spare.log
	$(SHIFT_CAPTURE) --netlist $(CHECK_CASES)/shift_capture_left_out/netlist.v \
	  --left-out $(CHECK_CASES)/shift_capture_left_out/left_out.txt > $(CHECKS_DIR)/bad/shift_capture_left_out.log; \
	  rc=$$?; cat $(CHECKS_DIR)/bad/shift_capture_left_out.log; test $$rc -eq 1 && \
	  grep -q 'u_rx_front.storage\[0\]\[0\] reaches its D input' $(CHECKS_DIR)/bad/shift_capture_left_out.log && \
	  grep -q '^shift_capture_faults 2 0 FAIL$$' $(CHECKS_DIR)/bad/shift_capture_left_out.log

# SPARE REACH
# Reach is measured on the routed layout to every spare, which is what the
# base layers hold, and reported beside it to the spares that the final
# netlist leaves free. The cells of the register block must also have a
# second spare of each kind in reach. The free tracks around each group come
# from the global router's own GCell figures of the layout.
CHECK_GCELLS ?= $(REPORTS)/groute_gcells.txt
SPARE_LIMITS = --lef $(CHECK_LEFS) --kinds $(SPARE_KINDS) --reach $(SPARE_REACH_UM) --flop-reach $(SPARE_FLOP_REACH_UM)
SPARE_REACH = python3 $(CHECK_SCRIPTS)/spare_reach.py $(SPARE_LIMITS) --second-cover $(SPARE_SECOND_COVER)
SPARE_LIST = python3 $(CHECK_SCRIPTS)/spare_list.py --lef $(CELL_LEF) --kinds $(SPARE_KINDS)

# The kind whose spares the bad netlist puts to use, and the cell that the
# other bad netlist lacks
SPARE_BAD_KIND = xor2
SPARE_BAD_CELL = spare_0_inv_0

check-spare-reach: $(CHECK_FINAL_DEF) $(CHECK_FINAL_NETLIST) $(MACRO_LEFS)
	$(SPARE_REACH) --def $(CHECK_FINAL_DEF) --netlist $(CHECK_FINAL_NETLIST) --gcells $(CHECK_GCELLS)

# The first copy of the layout lacks the group that alone reaches the most
# logic cells, the second a group of the register block's second cover that
# alone reaches no logic cell, so that only the second cover misses. The
# third has met2 full in every GCell. One run has no GCell figures and
# another names a unit with no cell. The first copy of the netlist wires
# every spare of one kind near the middle of the die into the design, whose
# reach to the free spares must then be reported beyond the limit, and the
# second lacks a spare, which the spare list must refuse as well as a
# missing netlist.
check-spare-reach-bad: $(CHECK_FINAL_DEF) $(CHECK_FINAL_NETLIST) $(MACRO_LEFS)
	mkdir -p $(CHECKS_DIR)/bad
	python3 $(CHECK_CASES)/generate.py drop-spare-group $(CHECK_FINAL_DEF) $(CHECKS_DIR)/bad/spare_reach.def $(SPARE_LIMITS)
	$(SPARE_REACH) --def $(CHECKS_DIR)/bad/spare_reach.def --netlist $(CHECK_FINAL_NETLIST) --gcells $(CHECK_GCELLS) \
	  > $(CHECKS_DIR)/bad/spare_reach.log; rc=$$?; grep -v '^  group' $(CHECKS_DIR)/bad/spare_reach.log; \
	  test $$rc -eq 1 && grep -q '^spare_reach_[a-z0-9]*_um [0-9.]* [0-9.]* FAIL$$' $(CHECKS_DIR)/bad/spare_reach.log
	python3 $(CHECK_CASES)/generate.py drop-second-cover $(CHECK_FINAL_DEF) $(CHECKS_DIR)/bad/second_cover.def \
	  --netlist $(CHECK_FINAL_NETLIST) $(SPARE_LIMITS) --second-cover $(SPARE_SECOND_COVER)
	$(SPARE_REACH) --def $(CHECKS_DIR)/bad/second_cover.def --netlist $(CHECK_FINAL_NETLIST) --gcells $(CHECK_GCELLS) \
	  > $(CHECKS_DIR)/bad/second_cover.log; rc=$$?; grep '_um ' $(CHECKS_DIR)/bad/second_cover.log; \
	  test $$rc -eq 1 && grep -q '^spare_second_reach_[a-z0-9]*_um [0-9.]* [0-9.]* FAIL$$' $(CHECKS_DIR)/bad/second_cover.log && \
	  ! grep -q '^spare_reach_[a-z0-9]*_um .* FAIL$$' $(CHECKS_DIR)/bad/second_cover.log
	python3 $(CHECK_CASES)/generate.py fill-gcells $(CHECK_GCELLS) $(CHECKS_DIR)/bad/groute_gcells.txt met2
	$(SPARE_REACH) --def $(CHECK_FINAL_DEF) --netlist $(CHECK_FINAL_NETLIST) --gcells $(CHECKS_DIR)/bad/groute_gcells.txt \
	  > $(CHECKS_DIR)/bad/spare_tracks.log; rc=$$?; grep '^spare_free_tracks' $(CHECKS_DIR)/bad/spare_tracks.log; \
	  test $$rc -eq 1 && grep -q '^spare_free_tracks_met2_min 0 1 FAIL$$' $(CHECKS_DIR)/bad/spare_tracks.log
	rm -f $(CHECKS_DIR)/bad/no_gcells.txt
	$(SPARE_REACH) --def $(CHECK_FINAL_DEF) --netlist $(CHECK_FINAL_NETLIST) --gcells $(CHECKS_DIR)/bad/no_gcells.txt; \
	  test $$? -eq 2
	$(SPARE_REACH) --def $(CHECK_FINAL_DEF) --netlist $(CHECK_FINAL_NETLIST) --gcells $(CHECK_GCELLS) \
	  --second-cover u_no_such_unit; test $$? -eq 2
	python3 $(CHECK_CASES)/generate.py use-spares $(CHECK_FINAL_NETLIST) $(CHECKS_DIR)/bad/spares_used.v \
	  --def $(CHECK_FINAL_DEF) --lef $(CHECK_LEFS) --kind $(SPARE_BAD_KIND) --reach $(SPARE_REACH_UM)
	$(SPARE_REACH) --def $(CHECK_FINAL_DEF) --netlist $(CHECKS_DIR)/bad/spares_used.v --gcells $(CHECK_GCELLS) \
	  > $(CHECKS_DIR)/bad/spares_used.log; grep '^spare_reach_free_$(SPARE_BAD_KIND)_um' $(CHECKS_DIR)/bad/spares_used.log; \
	  grep -q '^spare_reach_free_$(SPARE_BAD_KIND)_um [0-9.]* (reported): [0-9]* free spares, [1-9][0-9]* of' \
	  $(CHECKS_DIR)/bad/spares_used.log
	python3 $(CHECK_CASES)/generate.py drop-cell $(CHECK_FINAL_NETLIST) $(CHECKS_DIR)/bad/spare_missing.v $(SPARE_BAD_CELL)
	$(SPARE_REACH) --def $(CHECK_FINAL_DEF) --netlist $(CHECKS_DIR)/bad/spare_missing.v --gcells $(CHECK_GCELLS); \
	  test $$? -eq 2
	$(SPARE_LIST) --def $(CHECK_FINAL_DEF) --netlist $(CHECKS_DIR)/bad/spare_missing.v --out $(CHECKS_DIR)/bad/spares.csv; \
	  test $$? -eq 2
	rm -f $(CHECKS_DIR)/bad/no_netlist.v
	$(SPARE_LIST) --def $(CHECK_FINAL_DEF) --netlist $(CHECKS_DIR)/bad/no_netlist.v --out $(CHECKS_DIR)/bad/spares.csv; \
	  test $$? -eq 2
