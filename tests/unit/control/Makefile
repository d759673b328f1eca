ROOT := $(abspath ../../..)
BUILD ?= $(ROOT)/build/control
MACROS := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog
CELLS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog

VERILATOR := verilator --binary --timing --timescale 1ns/1ps --build-jobs 2 -Wno-fatal -Wno-lint -Wno-style
SRAM_MODELS := $(MACROS)/sky130_sram_1kbyte_1rw1r_32x256_8.v $(MACROS)/sky130_sram_2kbyte_1rw1r_32x512_8.v

FORMATTER_FILES := $(ROOT)/rtl/camas_pkg.sv $(ROOT)/rtl/clock_gate.sv $(ROOT)/rtl/sram_256x32.sv $(ROOT)/rtl/formatter.sv $(SRAM_MODELS) \
  -DFUNCTIONAL -DUNIT_DELAY= $(CELLS)/primitives.v $(CELLS)/sky130_fd_sc_hd.v formatter_tb.sv
SEQUENCER_FILES := $(ROOT)/rtl/camas_pkg.sv $(ROOT)/rtl/sequencer.sv sequencer_tb.sv
SMOKE_FILES := $(ROOT)/rtl/camas_pkg.sv $(filter-out %/camas_pkg.sv,$(wildcard $(ROOT)/rtl/*.sv)) $(SRAM_MODELS) \
  -DFUNCTIONAL -DUNIT_DELAY= $(CELLS)/primitives.v $(CELLS)/sky130_fd_sc_hd.v smoke_tb.sv reset_gates_check.sv
SMOKE_CASE ?= lastbit
SMOKE_RECORDS ?= 1

.PHONY: all formatter sequencer smoke smoke-reset-bad
all: formatter sequencer smoke

# A run passes only when its last line is BENCH PASS and the memory model saw no collision.
define run_bench
	mkdir -p $(BUILD)/$(1)
	$(VERILATOR) --Mdir $(BUILD)/$(1) --top-module $(1)_tb -o $(1)_tb $(2) > $(BUILD)/$(1)/build.log 2>&1 || (tail -30 $(BUILD)/$(1)/build.log; false)
	cd $(ROOT) && $(BUILD)/$(1)/$(1)_tb $(3) > $(BUILD)/$(1)/run.log 2>&1 || true
	grep -v ' Reading \| Writing ' $(BUILD)/$(1)/run.log | tail -20
	! grep -q 'WARNING: Writing and reading' $(BUILD)/$(1)/run.log
	grep -v '^- ' $(BUILD)/$(1)/run.log | tail -1 | grep -q '^BENCH PASS$$'
endef

formatter:
	$(call run_bench,formatter,$(FORMATTER_FILES),+verilator+seed+1)

sequencer:
	$(call run_bench,sequencer,$(SEQUENCER_FILES),+verilator+seed+1)

smoke:
	$(call run_bench,smoke,$(SMOKE_FILES),+case=$(SMOKE_CASE) +records=$(SMOKE_RECORDS))

# The smoke run on a copy of the top whose estimator gate is closed in a core
# reset must fail at the reset gate check, naming that gate.
RESET_BAD_DIR := $(BUILD)/smoke_reset_bad
RESET_BAD_PATCH := $(ROOT)/tests/cases/unit/estimator_gate_closed_in_reset.patch

smoke-reset-bad:
	rm -rf $(RESET_BAD_DIR)
	mkdir -p $(RESET_BAD_DIR)/rtl
	cp $(ROOT)/rtl/camas_mud.sv $(RESET_BAD_DIR)/rtl/camas_mud.sv
	patch --no-backup-if-mismatch $(RESET_BAD_DIR)/rtl/camas_mud.sv $(RESET_BAD_PATCH)
	$(VERILATOR) --Mdir $(RESET_BAD_DIR) --top-module smoke_tb -o smoke_tb \
	  $(subst $(ROOT)/rtl/camas_mud.sv,$(RESET_BAD_DIR)/rtl/camas_mud.sv,$(SMOKE_FILES)) > $(RESET_BAD_DIR)/build.log 2>&1
	cd $(ROOT) && $(RESET_BAD_DIR)/smoke_tb +case=$(SMOKE_CASE) +records=$(SMOKE_RECORDS) > $(RESET_BAD_DIR)/run.log 2>&1 || true
	grep 'BENCH' $(RESET_BAD_DIR)/run.log | head -n 3
	grep -v '^- ' $(RESET_BAD_DIR)/run.log | tail -1 | grep -q '^BENCH FAIL reset gates: '
	grep -q '^BENCH FAIL u_cg_estimator closed in a core reset' $(RESET_BAD_DIR)/run.log
