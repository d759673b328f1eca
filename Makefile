DESIGN := camas_mud
BUILD := build/$(DESIGN)
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow

comma := ,
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

include flow/settings.mk

# SOURCES
design_list = $(shell python3 -c 'import json; d = json.load(open("design.json")); print(" ".join($(1)))' 2>/dev/null)
RTL ?= $(call design_list,d["files"])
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

include tools/tools.mk

.PHONY: synth floorplan gplace place image check-floorplan check-floorplan-bad ci-flow ci equivalence early clean-flow
synth: $(NETLIST)
floorplan: $(BUILD)/floorplan.odb
gplace: $(BUILD)/gplace.odb
place: $(BUILD)/place.odb
image: $(PLACED_IMAGE)

$(BUILD)/views/done: flow/views.py
	mkdir -p $(@D)
	python3 flow/views.py --macros $(MACROS) --root $(SRAM_DIR) --out $(@D)
	touch $@

$(MACRO_LEFS) $(MACRO_LIBS): $(BUILD)/views/done

# FLOORPLAN
$(MEASURE_FILE): $(NETLIST) flow/measure.tcl flow/common.tcl
	mkdir -p $(LOGS)
	$(PNR) flow/measure.tcl | tee $(LOGS)/measure.log

$(FLOORPLAN_JSON): $(MEASURE_FILE) flow/floorplan.py flow/settings.mk
	python3 flow/floorplan.py --measure $(MEASURE_FILE) --out $@ | tee $(LOGS)/floorplan_py.log

$(PINS_JSON): $(FLOORPLAN_JSON) flow/pins.py
	python3 flow/pins.py --measure $(MEASURE_FILE) --floorplan $(FLOORPLAN_JSON) --out $@

$(BUILD)/floorplan.odb: $(NETLIST) $(FLOORPLAN_JSON) $(PINS_JSON) flow/floorplan.tcl flow/pdn.tcl flow/scan_swap.tcl flow/common.tcl
	mkdir -p $(REPORTS)
	$(PNR) flow/floorplan.tcl | tee $(LOGS)/floorplan.log

# PLACEMENT
$(BUILD)/gplace.odb: $(BUILD)/floorplan.odb flow/gplace.tcl flow/scan_stitch.tcl
	$(PNR) flow/gplace.tcl | tee $(LOGS)/gplace.log

$(BUILD)/place.odb: $(BUILD)/gplace.odb flow/place.tcl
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

# CHECKS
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
	  $(CHECK_DEF) > $(BUILD)/perturbed.def
	! $(CHECK_FLOORPLAN) $(BUILD)/perturbed.def > $(LOGS)/check_floorplan_bad.log
	grep "^FAIL" $(LOGS)/check_floorplan_bad.log
	grep -q "^FAIL orientation u_coef_store" $(LOGS)/check_floorplan_bad.log
	grep -q "^FAIL clock strip free of macros" $(LOGS)/check_floorplan_bad.log

EARLY_DEF ?= $(BUILD)/place.def
early: $(EARLY_DEF)
	signoff run signoff/$(DESIGN).toml --early $(EARLY_DEF)

ci-flow: $(BUILD)/gplace.odb
	$(PNR) flow/ci_checks.tcl | tee $(LOGS)/ci_checks.log

ci: ci-flow
	$(MAKE) check-floorplan CHECK_DEF=$(BUILD)/gplace.def CHECK_OPTIONS=--global-placement
	$(MAKE) equivalence EQ_NETLIST=$(BUILD)/gplace.v
	$(MAKE) early EARLY_DEF=$(BUILD)/gplace.def

clean-flow:
	rm -rf $(BUILD)
