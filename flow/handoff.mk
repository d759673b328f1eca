# VIEW SETTINGS
# One session per corner, each with its own libraries and extraction rules.
export VIEWS_DIR := $(BUILD)/handoff
export VIEW_THREADS = 2
HANDOFF_WORK := $(BUILD)/handoff_work
RCX_DIR = $(PDK_ROOT)/sky130A/libs.tech/openlane
TYPICAL_SC_LIB = $(SC_LIB_DIR)/sky130_fd_sc_hd__tt_025C_1v80.lib
VIEW_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
SLOW_VIEW = ss_100C_1v60
FAST_VIEW = ff_n40C_1v95
libs_ss_100C_1v60 = $(SLOW_SC_LIB) $(MACRO_LIBS)
libs_tt_025C_1v80 = $(TYPICAL_SC_LIB) $(MACRO_LIBS)
libs_ff_n40C_1v95 = $(FAST_SC_LIB) $(MACRO_LIBS)
rules_ss_100C_1v60 = $(RCX_DIR)/rules.openrcx.sky130A.max.calibre
rules_tt_025C_1v80 = $(RCX_DIR)/rules.openrcx.sky130A.nom.calibre
rules_ff_n40C_1v95 = $(RCX_DIR)/rules.openrcx.sky130A.min.calibre
STA = sta -no_init -no_splash -threads $(VIEW_THREADS) -exit
# In an export of a commit without .git, git archive writes the commit into
# flow/handoff/commit.txt.
HANDOFF_COMMIT = $(or $(shell git describe --always --dirty --abbrev=7 2>/dev/null),$(shell grep -v Format \
  flow/handoff/commit.txt),unknown)

# Port paths on which each timing model is held to the block's own timing in
# OpenSTA, and how far it may stray (ns). The model follows the layout tool's
# own timing, whose early delays on some paths are shorter than OpenSTA's, so
# its hold checks came out up to 0.057 ns pessimistic. An optimistic model
# would hide a miss at the chip, so that side is held much tighter.
MODEL_PORTS = rx_valid:clk_rx rx_burst_start:clk_rx sb_ready:clk_core sb_valid:clk_core \
  cfg_wvalid:clk_cfg cfg_rvalid:clk_cfg
MODEL_OPTIMISTIC = 0.01
MODEL_PESSIMISTIC = 0.10

VIEW_FILES = $(VIEWS_DIR)/$(DESIGN).lef $(VIEWS_DIR)/$(DESIGN).v $(VIEWS_DIR)/$(DESIGN)_physical.v \
  $(VIEW_CORNERS:%=$(VIEWS_DIR)/$(DESIGN)_%.spef) $(VIEW_CORNERS:%=$(VIEWS_DIR)/$(DESIGN)_%.lib) \
  $(VIEW_SDCS) $(VIEWS_DIR)/$(DESIGN)_clock_schedule.csv $(VIEWS_DIR)/$(DESIGN)_spares.csv
VIEW_SDCS = $(foreach mode,$(MODES),$(VIEW_CORNERS:%=$(VIEWS_DIR)/$(DESIGN)_$(mode)_%.sdc))
VIEW_CHECKS = $(REPORTS)/handoff_lef.rpt $(VIEW_SDCS:$(VIEWS_DIR)/$(DESIGN)_%.sdc=$(REPORTS)/handoff_sdc_%.rpt) \
  $(VIEW_SDCS:$(VIEWS_DIR)/$(DESIGN)_%.sdc=$(REPORTS)/handoff_slack_%.rpt) \
  $(REPORTS)/handoff_models.rpt $(REPORTS)/handoff_crossings.rpt $(REPORTS)/handoff_window.rpt

.PHONY: views views-check views-bad
.SECONDARY: $(VIEW_CORNERS:%=$(HANDOFF_WORK)/model_%.sdc)
views: $(VIEWS_DIR)/done
views-check: $(VIEW_CHECKS)

$(VIEWS_DIR)/done: $(VIEW_FILES) $(BUILD)/final.gds
	ln -f $(BUILD)/final.gds $(VIEWS_DIR)/$(DESIGN).gds
	touch $@

# PARASITICS
$(VIEWS_DIR)/$(DESIGN)_%.spef: $(BUILD)/final.odb flow/handoff/parasitics.tcl flow/route/cut_resistance.tcl
	mkdir -p $(@D) $(LOGS)
	VIEW_CORNER=$* VIEW_RULES=$(rules_$*) VIEW_SPEF=$@ \
	  $(PNR) flow/handoff/parasitics.tcl | tee $(LOGS)/parasitics_$*.log

# NETLISTS AND ABSTRACT
$(VIEWS_DIR)/$(DESIGN).v $(VIEWS_DIR)/$(DESIGN)_physical.v $(VIEWS_DIR)/$(DESIGN).lef &: \
  $(BUILD)/final.odb flow/handoff/abstract.tcl
	mkdir -p $(VIEWS_DIR) $(LOGS)
	$(PNR) flow/handoff/abstract.tcl | tee $(LOGS)/abstract.log

$(REPORTS)/handoff_lef.rpt: $(VIEWS_DIR)/$(DESIGN).lef $(VIEWS_DIR)/$(DESIGN).v flow/handoff/check_lef.py
	mkdir -p $(@D)
	python3 flow/handoff/check_lef.py --lef $< --netlist $(VIEWS_DIR)/$(DESIGN).v --top $(DESIGN) \
	  --power VDD --ground VSS | tee $@

# CONSTRAINTS
# One SDC per mode and corner. The port delays count from the clock arrival
# at a port register, which the delivered SDC carries as a number measured
# on the final layout at its own corner.
define resolve_sdc
	mkdir -p $(HANDOFF_WORK)
	rm -f $(HANDOFF_WORK)/arrival_$(1)_$*.txt
	ARRIVAL_CORNER=$* ARRIVAL_LIBS="$(libs_$*)" ARRIVAL_SDC=constraints/$(1).sdc \
	  ARRIVAL_SPEF=$(VIEWS_DIR)/$(DESIGN)_$*.spef ARRIVAL_NETLIST=$(VIEWS_DIR)/$(DESIGN).v \
	  ARRIVAL_OUT=$(HANDOFF_WORK)/arrival_$(1)_$*.txt $(STA) flow/handoff/arrival.tcl | tee $(LOGS)/arrival_$(1)_$*.log
	tclsh flow/handoff/resolve_sdc.tcl --sdc constraints/$(1).sdc --arrivals $(HANDOFF_WORK)/arrival_$(1)_$*.txt \
	  --corner $* --commit $(HANDOFF_COMMIT) --out $@
endef

SDC_INPUTS = constraints/clock_schedule.csv $(VIEWS_DIR)/$(DESIGN).v flow/handoff/arrival.tcl flow/handoff/resolve_sdc.tcl

$(VIEWS_DIR)/$(DESIGN)_func_%.sdc: constraints/func.sdc $(VIEWS_DIR)/$(DESIGN)_%.spef $(SDC_INPUTS)
	$(call resolve_sdc,func)

$(VIEWS_DIR)/$(DESIGN)_shift_%.sdc: constraints/shift.sdc $(VIEWS_DIR)/$(DESIGN)_%.spef $(SDC_INPUTS)
	$(call resolve_sdc,shift)

# Each SDC in a fresh session with its corner's views and the netlist
sdc_corner = $(patsubst $(firstword $(subst _, ,$(1)))_%,%,$(1))

$(REPORTS)/handoff_sdc_%.rpt: $(VIEWS_DIR)/$(DESIGN)_%.sdc $(VIEWS_DIR)/$(DESIGN).v flow/handoff/check_sdc.py \
  flow/handoff/load_sdc.tcl
	mkdir -p $(@D)
	python3 flow/handoff/check_sdc.py --sdc $< --netlist $(VIEWS_DIR)/$(DESIGN).v --top $(DESIGN) \
	  --libs $(libs_$(call sdc_corner,$*)) \
	  --sta "$(STA)" --log $(LOGS)/load_sdc_$*.log | tee $@

# Each SDC must give every port the slack that the project's own SDC gives
# it at that corner. The arrivals are written to the picosecond, so the two
# may differ by half of one.
SLACK_TOLERANCE = 0.001

define port_slack
	SLACK_LIBS="$(libs_$(3))" SLACK_NETLIST=$(VIEWS_DIR)/$(DESIGN).v SLACK_SPEF=$(VIEWS_DIR)/$(DESIGN)_$(3).spef \
	  SLACK_SDC=$(1) SLACK_OUT=$(2) $(STA) flow/handoff/port_slack.tcl > $(2).log 2>&1
endef

$(REPORTS)/handoff_slack_%.rpt: $(VIEWS_DIR)/$(DESIGN)_%.sdc $(VIEWS_DIR)/$(DESIGN).v flow/handoff/port_slack.tcl \
  flow/handoff/compare_slack.py
	mkdir -p $(@D) $(HANDOFF_WORK)
	$(call port_slack,constraints/$(firstword $(subst _, ,$*)).sdc,$(HANDOFF_WORK)/slack_project_$*.txt,$(call sdc_corner,$*))
	$(call port_slack,$<,$(HANDOFF_WORK)/slack_delivered_$*.txt,$(call sdc_corner,$*))
	python3 flow/handoff/compare_slack.py --name $* --project $(HANDOFF_WORK)/slack_project_$*.txt \
	  --delivered $(HANDOFF_WORK)/slack_delivered_$*.txt --tolerance $(SLACK_TOLERANCE) | tee $@

# TIMING MODELS
# Written from the delivered func SDC of the corner without its driving
# cells, which the model would otherwise count into every arc.
$(HANDOFF_WORK)/model_%.sdc: $(VIEWS_DIR)/$(DESIGN)_func_%.sdc
	mkdir -p $(@D)
	sed '/^set_driving_cell/d' $< > $@
	! grep -q set_driving_cell $@

$(VIEWS_DIR)/$(DESIGN)_%.lib: $(VIEWS_DIR)/$(DESIGN)_%.spef $(HANDOFF_WORK)/model_%.sdc flow/handoff/model.tcl
	VIEW_CORNER=$* VIEW_LIBS="$(libs_$*)" VIEW_SDC=$(HANDOFF_WORK)/model_$*.sdc VIEW_SPEF=$< VIEW_LIB=$@ \
	  $(PNR) flow/handoff/model.tcl | tee $(LOGS)/model_$*.log

# The same sessions give the slack of the clk_core and clk_cfg crossings,
# which bounds the skew that the chip may leave between the two ports.
$(HANDOFF_WORK)/ports_%.txt $(HANDOFF_WORK)/crossings_%.txt: $(VIEWS_DIR)/$(DESIGN)_%.spef $(HANDOFF_WORK)/model_%.sdc \
  $(VIEWS_DIR)/$(DESIGN).v flow/handoff/port_paths.tcl
	PORT_LIBS="$(libs_$*)" PORT_NETLIST=$(VIEWS_DIR)/$(DESIGN).v PORT_SPEF=$< PORT_SDC=$(HANDOFF_WORK)/model_$*.sdc \
	  PORT_PATHS="$(MODEL_PORTS)" PORT_OUT=$(HANDOFF_WORK)/ports_$*.txt PORT_CROSSINGS=$(HANDOFF_WORK)/crossings_$*.txt \
	  $(STA) flow/handoff/port_paths.tcl | tee $(LOGS)/ports_$*.log

$(REPORTS)/handoff_crossings.rpt: $(VIEW_CORNERS:%=$(HANDOFF_WORK)/crossings_%.txt)
	mkdir -p $(@D)
	for corner in $(VIEW_CORNERS); do sed "s/^/$$corner /" $(HANDOFF_WORK)/crossings_$$corner.txt; done | tee $@

# The clk_cfg window that the integration notes publish must fit every crossing.
CHECK_WINDOW = python3 flow/handoff/check_window.py --late $(CFG_WINDOW_LATE) --early $(CFG_WINDOW_EARLY)

$(REPORTS)/handoff_window.rpt: $(REPORTS)/handoff_crossings.rpt flow/handoff/check_window.py
	$(CHECK_WINDOW) --crossings $< > $@.new; status=$$?; cat $@.new; mv $@.new $@; exit $$status

MODEL_LIMITS = --optimistic $(MODEL_OPTIMISTIC) --pessimistic $(MODEL_PESSIMISTIC)
MODEL_CORNERS = $(foreach corner,$(VIEW_CORNERS),\
  --corner $(corner) $(VIEWS_DIR)/$(DESIGN)_$(corner).lib $(HANDOFF_WORK)/ports_$(corner).txt)

$(REPORTS)/handoff_models.rpt: $(VIEW_CORNERS:%=$(VIEWS_DIR)/$(DESIGN)_%.lib) \
  $(VIEW_CORNERS:%=$(HANDOFF_WORK)/ports_%.txt) flow/handoff/check_models.py
	mkdir -p $(@D)
	python3 flow/handoff/check_models.py $(MODEL_LIMITS) $(MODEL_CORNERS) | tee $@

# CLOCK SCHEDULE
# The clock report fails where a target is missed, and the schedule still
# goes out with what was measured, so only its tables are required here.
# The report's own make call must not rebuild the layout that the other
# views were taken from.
CLOCK_TABLES = $(foreach mode,$(MODES),$(foreach corner,slow fast,$(REPORTS)/clock_$(mode)_$(corner).csv))

$(VIEWS_DIR)/$(DESIGN)_clock_schedule.csv: $(BUILD)/final.def constraints/clock_schedule.csv \
  flow/handoff/clock_schedule.py
	mkdir -p $(@D)
	rm -f $(CLOCK_TABLES)
	$(MAKE) --no-print-directory -o $(BUILD)/final.odb -o $(BUILD)/final.def clock-report CLOCK_DEF=$(BUILD)/final.def || \
	  echo "clock report: a target is missed, see $(LOGS)/clock_*.log"
	python3 flow/handoff/clock_schedule.py --schedule constraints/clock_schedule.csv \
	  $(CLOCK_TABLES:%=--report %) --out $@

# SPARE CELLS
# Instance, kind, master, group, placement origin and orientation of every
# spare cell and tie cell, for a metal-only change, and whether the final
# netlist uses it, or an earlier revision used it and this one freed it.
$(VIEWS_DIR)/$(DESIGN)_spares.csv: $(BUILD)/final.def $(BUILD)/final.v scripts/checks/spare_list.py \
  scripts/checks/spare_reach.py $(SPARE_BEFORE)
	mkdir -p $(@D)
	python3 scripts/checks/spare_list.py --def $< --netlist $(BUILD)/final.v --lef $(CELL_LEF) --kinds $(SPARE_KINDS) \
	  $(if $(SPARE_BEFORE),--before $(SPARE_BEFORE)) --out $@

# CHECKS ON BAD INPUTS
# Each hand-off check must fail on a spoilt copy of its input: the abstract
# with met3 open and met5 blocked, the SDC with a source line and a unit the
# netlist lacks, the SDC with one sample port delay 0.1 ns off, the fast
# model against the slow block, and a clock table without a scheduled group.
BAD_DIR = $(HANDOFF_WORK)/bad
CHECK_LEF = python3 flow/handoff/check_lef.py --netlist $(VIEWS_DIR)/$(DESIGN).v --top $(DESIGN) \
  --power VDD --ground VSS

views-bad: $(VIEWS_DIR)/$(DESIGN).lef $(VIEWS_DIR)/$(DESIGN).v $(VIEWS_DIR)/$(DESIGN)_func_$(SLOW_VIEW).sdc \
  $(VIEWS_DIR)/$(DESIGN)_$(FAST_VIEW).lib $(HANDOFF_WORK)/ports_$(SLOW_VIEW).txt \
  $(REPORTS)/handoff_slack_func_$(SLOW_VIEW).rpt $(REPORTS)/handoff_crossings.rpt
	rm -rf $(BAD_DIR)
	mkdir -p $(BAD_DIR)/tables
	python3 flow/handoff/bad_inputs.py lef $(VIEWS_DIR)/$(DESIGN).lef $(BAD_DIR)/bad.lef
	$(CHECK_LEF) --lef $(BAD_DIR)/bad.lef > $(BAD_DIR)/lef.log; test $$? -eq 1
	grep -q '^FAIL met3 blocked' $(BAD_DIR)/lef.log
	grep -q '^FAIL no met5 blockage' $(BAD_DIR)/lef.log
	python3 flow/handoff/bad_inputs.py sdc $(VIEWS_DIR)/$(DESIGN)_func_$(SLOW_VIEW).sdc $(BAD_DIR)/bad.sdc
	python3 flow/handoff/check_sdc.py --sdc $(BAD_DIR)/bad.sdc --netlist $(VIEWS_DIR)/$(DESIGN).v --top $(DESIGN) \
	  --libs $(libs_$(SLOW_VIEW)) --sta "$(STA)" --log $(BAD_DIR)/load_sdc.log > $(BAD_DIR)/sdc.log; test $$? -eq 1
	grep -q '^FAIL .* reads no file outside itself' $(BAD_DIR)/sdc.log
	grep -q '^FAIL .* loads on the netlist without warnings' $(BAD_DIR)/sdc.log
	python3 flow/handoff/bad_inputs.py delay $(VIEWS_DIR)/$(DESIGN)_func_$(SLOW_VIEW).sdc $(BAD_DIR)/delay.sdc
	$(call port_slack,$(BAD_DIR)/delay.sdc,$(BAD_DIR)/slack_delay.txt,$(SLOW_VIEW))
	python3 flow/handoff/compare_slack.py --name bad --project $(HANDOFF_WORK)/slack_project_func_$(SLOW_VIEW).txt \
	  --delivered $(BAD_DIR)/slack_delay.txt --tolerance $(SLACK_TOLERANCE) > $(BAD_DIR)/slack.log; test $$? -eq 1
	grep -q '^FAIL bad rx_valid setup' $(BAD_DIR)/slack.log
	python3 flow/handoff/check_models.py $(MODEL_LIMITS) --corner fast_against_slow \
	  $(VIEWS_DIR)/$(DESIGN)_$(FAST_VIEW).lib $(HANDOFF_WORK)/ports_$(SLOW_VIEW).txt > $(BAD_DIR)/models.log; \
	  test $$? -eq 1
	grep -q ' FAIL$$' $(BAD_DIR)/models.log
	cp $(CLOCK_TABLES) $(BAD_DIR)/tables
	python3 flow/handoff/bad_inputs.py table $(REPORTS)/clock_func_fast.csv $(BAD_DIR)/tables/clock_func_fast.csv
	python3 flow/handoff/clock_schedule.py --schedule constraints/clock_schedule.csv \
	  $(CLOCK_TABLES:$(REPORTS)/%=--report $(BAD_DIR)/tables/%) --out $(BAD_DIR)/schedule.csv > $(BAD_DIR)/schedule.log; \
	  test $$? -eq 1
	grep -q '^FAIL func: group trellis_acs missing' $(BAD_DIR)/schedule.log
	python3 flow/handoff/bad_inputs.py crossings $(REPORTS)/handoff_crossings.rpt $(BAD_DIR)/crossings.rpt
	$(CHECK_WINDOW) --crossings $(BAD_DIR)/crossings.rpt > $(BAD_DIR)/window.log; test $$? -eq 1
	grep -q '^FAIL .* clk_core to clk_cfg hold slack 0.100 ns under the late end' $(BAD_DIR)/window.log
	cat $(BAD_DIR)/lef.log $(BAD_DIR)/sdc.log $(BAD_DIR)/slack.log $(BAD_DIR)/models.log $(BAD_DIR)/schedule.log $(BAD_DIR)/window.log
