DESIGN := camas_mud

# The build folder can be set on the command line, so that several layouts
# of this checkout can be built side by side.
BUILD ?= build/$(DESIGN)
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow

comma := ,
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

include flow/settings.mk

# SOURCES
design_list = $(shell python3 -c 'import json; d = json.load(open("design.json")); print(" ".join($(1)))' 2>/dev/null)
RTL := $(call design_list,d["files"])
SDC ?= $(call design_list,d["flow"]["sdc"])

# VIEWS
MACRO_LEFS := $(MACROS:%=$(BUILD)/views/%.lef)
MACRO_LIBS := $(MACROS:%=$(BUILD)/views/%.lib)
SLOW_LIBS := $(SLOW_SC_LIB) $(MACRO_LIBS)
FAST_LIBS := $(FAST_SC_LIB) $(MACRO_LIBS)
SYNTH_LIBS := $(SLOW_LIBS)

# STAGE FILES
NETLIST := $(BUILD)/synth.v
MEASURE_FILE := $(BUILD)/measure.txt
FLOORPLAN_JSON := $(BUILD)/floorplan.json
PINS_JSON := $(BUILD)/pins.json
CHAINS_FILE := $(BUILD)/scan_chains.txt
LOGS := $(BUILD)/logs
REPORTS := $(BUILD)/reports
PLACED_IMAGE := doc/images/placed.png

export DESIGN RTL SDC NETLIST MACRO_LEFS SLOW_LIBS FAST_LIBS SYNTH_LIBS
export MEASURE_FILE FLOORPLAN_JSON PINS_JSON CHAINS_FILE REPORTS
export BUILD_DIR := $(BUILD)

# CONTENT STAMPS
# A stage depends on a stamp that is rewritten only when the content of the
# stage's inputs changes, so a checkout or a touched file rebuilds nothing.
STAMPS := $(BUILD)/stamps
define stamp
@mkdir -p $(@D)
@sha256sum $(filter-out FORCE,$^) | sha256sum > $@.new
@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
endef
.PHONY: FORCE
FORCE:

.DEFAULT_GOAL := all
include flow/base.mk

# The project's own checks after the sign-off command, on the final layout
PROJECT_CHECKS := checks power-sources clock-report sram-reads views-check eco-trial-bad CLOCK_DEF=$(BUILD)/final.def

include tools/tools.mk
include scripts/checks.mk
include flow/route.mk
include flow/handoff.mk
include flow/eco.mk
include tb/bench.mk
include tb/window_drops.mk
include scripts/power.mk
include tests/mutants/mutants.mk
include tests/mutants/proofs/proofs.mk

.PHONY: synth floorplan gplace place cts clock-report clock-report-bad image check-floorplan check-floorplan-bad ci-flow ci equivalence early clean-flow
synth: $(NETLIST)
floorplan: $(BUILD)/floorplan.odb
gplace: $(BUILD)/gplace.odb
place: $(BUILD)/place.odb
cts: $(BUILD)/cts.odb
image: $(PLACED_IMAGE)

$(STAMPS)/views: flow/views.py flow/settings.mk FORCE
	$(stamp)

$(BUILD)/views/done: $(STAMPS)/views
	mkdir -p $(@D)
	python3 flow/views.py --macros $(MACROS) --root $(SRAM_DIR) --out $(@D)
	touch $@

$(MACRO_LEFS) $(MACRO_LIBS): $(BUILD)/views/done

# FLOORPLAN
$(STAMPS)/measure: $(NETLIST) flow/measure.tcl flow/common.tcl FORCE
	$(stamp)

$(MEASURE_FILE): $(STAMPS)/measure
	mkdir -p $(LOGS)
	$(PNR) flow/measure.tcl | tee $(LOGS)/measure.log

$(STAMPS)/floorplan_json: $(MEASURE_FILE) flow/floorplan.py flow/settings.mk FORCE
	$(stamp)

$(FLOORPLAN_JSON): $(STAMPS)/floorplan_json
	python3 flow/floorplan.py --measure $(MEASURE_FILE) --out $@ | tee $(LOGS)/floorplan_py.log

$(STAMPS)/pins: $(FLOORPLAN_JSON) flow/pins.py FORCE
	$(stamp)

$(PINS_JSON): $(STAMPS)/pins
	python3 flow/pins.py --measure $(MEASURE_FILE) --floorplan $(FLOORPLAN_JSON) --out $@

$(STAMPS)/floorplan: $(NETLIST) $(FLOORPLAN_JSON) $(PINS_JSON) flow/floorplan.tcl flow/pdn.tcl flow/scan_swap.tcl flow/common.tcl flow/settings.mk FORCE
	$(stamp)

$(BUILD)/floorplan.odb: $(STAMPS)/floorplan
	mkdir -p $(REPORTS)
	$(PNR) flow/floorplan.tcl | tee $(LOGS)/floorplan.log

# PLACEMENT
$(STAMPS)/gplace: $(BUILD)/floorplan.odb flow/gplace.tcl flow/cts/capture.tcl flow/scan_stitch.tcl flow/common.tcl flow/settings.mk FORCE
	$(stamp)

$(BUILD)/gplace.odb: $(STAMPS)/gplace
	$(PNR) flow/gplace.tcl | tee $(LOGS)/gplace.log

# Cell kinds of the control logic, from which the spare mix is chosen
.PHONY: spare-mix
spare-mix: $(NETLIST)
	python3 flow/spare_mix.py --netlist $(NETLIST) --units u_cfg_regs u_formatter u_ingest u_rx_front u_sequencer \
	  --control-of u_estimator u_trellis

$(STAMPS)/place: $(BUILD)/gplace.odb $(FLOORPLAN_JSON) flow/place.tcl flow/spares.py flow/common.tcl flow/settings.mk FORCE
	$(stamp)

$(BUILD)/place.odb: $(STAMPS)/place
	$(PNR) flow/place.tcl | tee $(LOGS)/place.log

# Cells show only when drawn at twice the size, so the picture is scaled
# down afterwards to stay small.
$(PLACED_IMAGE): $(BUILD)/place.def flow/image.tcl
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen IMAGE=$(BUILD)/placed_full.png IMAGE_WIDTH=1800 DEF=$< \
	  $(VIEWER) flow/image.tcl | tee $(LOGS)/image.log
	magick $(BUILD)/placed_full.png -resize 900x -colors 64 $@

$(BUILD)/place.def: $(BUILD)/place.odb
$(BUILD)/gplace.def: $(BUILD)/gplace.odb

# CLOCK TREES
$(STAMPS)/cts: $(BUILD)/place.odb flow/cts/cts.tcl flow/cts/capture.tcl flow/cts/latency.tcl constraints/clock_schedule.csv $(SDC) \
  flow/settings.mk $(wildcard $(FLOW_HOOKS)/*.tcl) FORCE
	$(stamp)

$(BUILD)/cts.odb: $(STAMPS)/cts
	$(PNR) flow/cts/cts.tcl | tee $(LOGS)/cts.log

$(BUILD)/cts.def: $(BUILD)/cts.odb

# The clk_cfg window against clk_core at the ports that the integration notes
# publish, which the clock report and the hand-off checks hold the layout to.
# They judge the layout only, so they stand outside the flow's settings.
export CFG_WINDOW_LATE = 0.48
export CFG_WINDOW_EARLY = 0.14
# Port 0 of the coefficient SRAM is clocked only between clk_cfg edges, which
# the bench's coefficient port check asserts.
export READBACK_NEXT_EDGE = 1

# Insertion, spread and schedule error per group, each mode and corner in a
# session of its own; fails where a target is missed.
CLOCK_DEF ?= $(BUILD)/cts.def
clock-report: $(CLOCK_DEF)
	mkdir -p $(LOGS) $(REPORTS)
	status=0; for mode in func shift; do for corner in slow fast; do \
	  CLOCK_SCHEDULE=constraints/clock_schedule.csv CLOCK_DEF=$(CLOCK_DEF) CLOCK_SDC=constraints/$$mode.sdc \
	  CLOCK_CORNER=$$corner CLOCK_CSV=$(REPORTS)/clock_$${mode}_$${corner}.csv \
	  CLOCK_RULES_SLOW=$(rules_ss_100C_1v60) CLOCK_RULES_FAST=$(rules_ff_n40C_1v95) CLOCK_RULES_TYPICAL=$(rules_tt_025C_1v80) \
	  $(PNR) flow/cts/clock_report.tcl | tee $(LOGS)/clock_$${mode}_$${corner}.log || status=1; done; done; exit $$status

# The same report with one capture register clocked through a delay cell
# from its SRAM's clock pin, a weak tree node, a bank gate below the
# estimator's gate, the trellis enable left untimed and a register port that
# is clocked at the read-back capture edge must fail on each.
clock-report-bad: $(CLOCK_DEF)
	mkdir -p $(LOGS) $(REPORTS)/bad
	CLOCK_REPORT_BAD_CAPTURE=1 READBACK_NEXT_EDGE=0 CLOCK_SCHEDULE=constraints/clock_schedule.csv CLOCK_DEF=$(CLOCK_DEF) \
	  CLOCK_SDC=constraints/func.sdc CLOCK_CORNER=slow CLOCK_CSV=$(REPORTS)/bad/clock_func_slow.csv REPORTS=$(REPORTS)/bad \
	  CLOCK_RULES_SLOW=$(rules_ss_100C_1v60) CLOCK_RULES_TYPICAL=$(rules_tt_025C_1v80) \
	  $(PNR) flow/cts/clock_report.tcl > $(LOGS)/clock_report_bad.log 2>&1; \
	  status=$$?; grep "^FAIL\|^bad input" $(LOGS)/clock_report_bad.log; \
	  test $$status -ne 0 && grep -q "too late for a read with no output hold" $(LOGS)/clock_report_bad.log && \
	  grep -q "clock tree pins over" $(LOGS)/clock_report_bad.log && \
	  grep -q "hangs below the gate" $(LOGS)/clock_report_bad.log && \
	  grep -q "enable is not timed by a clock-gating check" $(LOGS)/clock_report_bad.log && \
	  grep -q "read-back with clk_cfg $(CFG_WINDOW_LATE) ns late: .* ns short" $(LOGS)/clock_report_bad.log

# CHECKS
# The sign-off configuration's feed points must lie on the final layout's straps.
power-sources: $(BUILD)/final.def
	python3 signoff/power_sources.py --def $(BUILD)/final.def

CHECK_DEF ?= $(BUILD)/place.def
CHECK_FLOORPLAN = python3 scripts/check_floorplan.py --settings flow/settings.mk \
  --lef $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) --def
check-floorplan: $(CHECK_DEF)
	$(CHECK_FLOORPLAN) $(CHECK_DEF) $(CHECK_OPTIONS) | tee $(LOGS)/check_floorplan.log

# A copy of the placed DEF with the coefficient SRAM turned to R0 and the
# residual SRAM moved into the strip north of the clock ports. The check
# must fail on it, and name both faults.
check-floorplan-bad: $(CHECK_DEF)
	sed -E -e '/u_coef_store.* sky130_sram/ s/\) FS ;/) N ;/' \
	  -e '/u_residual_store.* sky130_sram/ s/\( [0-9]+ ([0-9]+) \)/( 1300000 \1 )/' \
	  -e 's/^DIEAREA .*/DIEAREA ( 0 0 ) ( 3000000 2200000 ) ;/' \
	  $(CHECK_DEF) > $(BUILD)/perturbed.def
	! $(CHECK_FLOORPLAN) $(BUILD)/perturbed.def > $(LOGS)/check_floorplan_bad.log
	grep "^FAIL" $(LOGS)/check_floorplan_bad.log
	grep -q "^FAIL orientation u_coef_store" $(LOGS)/check_floorplan_bad.log
	grep -q "^FAIL clock strip free of macros" $(LOGS)/check_floorplan_bad.log
	grep -q "^FAIL die area" $(LOGS)/check_floorplan_bad.log

EARLY_DEF ?= $(BUILD)/place.def
early: $(EARLY_DEF)
	signoff run signoff/$(DESIGN).toml --early $(EARLY_DEF)

ci-flow: $(BUILD)/gplace.odb
	$(PNR) flow/ci_checks.tcl | tee $(LOGS)/ci_checks.log

# CI
# Every step runs, each is reported, and the target fails if any failed.
CI_STEPS := ci-function bench-collision bench-collision-bad bench-coef-port-bad bench-window-drops bench-window-drops-bad \
  bench-rx-timing-bad ci-proofs ci-model ci-flow ci-floorplan ci-floorplan-bad ci-equivalence ci-early
CI_CHECKS := lock,design,bench,coverage,mutants
.PHONY: $(CI_STEPS)

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); echo "ci: $$step passed"; \
	  else failed=$$((failed + 1)); echo "ci: $$step FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-function:
	signoff run signoff/$(DESIGN).toml --only $(CI_CHECKS)

# The committed cases must equal what their generator writes now.
ci-model:
	rm -rf build/ci/cases
	python3 -m model.gen_cases --out build/ci/cases
	for case in build/ci/cases/*; do diff -r -x info.txt $$case tests/cases/$$(basename $$case); done
	python3 -m model.sweep

ci-floorplan: $(BUILD)/gplace.odb
	$(MAKE) --no-print-directory check-floorplan CHECK_DEF=$(BUILD)/gplace.def CHECK_OPTIONS=--global-placement

ci-floorplan-bad: $(BUILD)/gplace.odb
	$(MAKE) --no-print-directory check-floorplan-bad CHECK_DEF=$(BUILD)/gplace.def

ci-equivalence: $(BUILD)/gplace.odb
	$(MAKE) --no-print-directory equivalence EQ_NETLIST=$(BUILD)/gplace.v

ci-early: $(BUILD)/gplace.odb
	$(MAKE) --no-print-directory early EARLY_DEF=$(BUILD)/gplace.def

clean-flow:
	rm -rf $(BUILD)
