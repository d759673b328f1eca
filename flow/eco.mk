# ECO SETTINGS
# A metal-only change on the routed layout that make builds from the frozen
# design. New cells of the target netlist become spare cells, and only the
# nets that the patch touches are routed again.
ECO_BUILD := build/$(DESIGN)_eco
ECO_BASE ?= $(BUILD)
ECO_BASE_SPEF_DIR ?= $(VIEWS_DIR)
ECO_TARGET ?= eco/trial.py
ECO_REPORTS = $(ECO_BUILD)/reports
ECO_LOGS = $(ECO_BUILD)/logs
ECO_LEFS = $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)

# A new cell may take a spare as far away as the spare groups promise.
ECO_REACH_UM ?= $(SPARE_REACH_UM)
ECO_FLOP_REACH_UM ?= $(SPARE_FLOP_REACH_UM)

# The trial picks nets with room for an inverter pair and its wire at ss,
# and spares within 100 um, so the added wire stays short. A clock leaf
# gains one clock pin, which moves its latency by a few picoseconds.
ECO_TRIAL_SETUP_MARGIN = 2.0
ECO_TRIAL_HOLD_MARGIN = 0.1
ECO_TRIAL_CLOCK_MARGIN = 0.1
ECO_TRIAL_REACH_UM = 100

.PHONY: eco-trial eco-trial-bad

# NET SLACK
# Worst slack through every driven net, each mode and corner in a session of
# its own, on the base layout and on the changed one.
define eco_slack
	mkdir -p $(@D) $(ECO_LOGS)
	ECO_THREADS=$(PNR_THREADS) ECO_LIBS="$(libs_$(2))" ECO_DB=$(3) ECO_SDC=constraints/$(1).sdc ECO_SPEF=$(4) \
	  ECO_SLACK_OUT=$@ $(PNR) flow/eco/slack.tcl | tee $(ECO_LOGS)/$(notdir $(basename $@)).log
endef

ECO_SLACK_TABLES = $(foreach mode,$(MODES),$(TIMING_CORNERS:%=$(ECO_BUILD)/slack/$(1)_$(mode)_%.txt))

$(ECO_BUILD)/slack/base_func_%.txt: $(ECO_BASE)/final.odb $(ECO_BASE_SPEF_DIR)/$(DESIGN)_%.spef constraints/func.sdc \
  flow/eco/slack.tcl $(MACRO_LIBS)
	$(call eco_slack,func,$*,$(ECO_BASE)/final.odb,$(ECO_BASE_SPEF_DIR)/$(DESIGN)_$*.spef)

$(ECO_BUILD)/slack/base_shift_%.txt: $(ECO_BASE)/final.odb $(ECO_BASE_SPEF_DIR)/$(DESIGN)_%.spef constraints/shift.sdc \
  flow/eco/slack.tcl $(MACRO_LIBS)
	$(call eco_slack,shift,$*,$(ECO_BASE)/final.odb,$(ECO_BASE_SPEF_DIR)/$(DESIGN)_$*.spef)

$(ECO_BUILD)/slack/eco_func_%.txt: $(ECO_BUILD)/final.odb $(ECO_BUILD)/parasitics/%.spef constraints/func.sdc \
  flow/eco/slack.tcl
	$(call eco_slack,func,$*,$(ECO_BUILD)/final.odb,$(ECO_BUILD)/parasitics/$*.spef)

$(ECO_BUILD)/slack/eco_shift_%.txt: $(ECO_BUILD)/final.odb $(ECO_BUILD)/parasitics/%.spef constraints/shift.sdc \
  flow/eco/slack.tcl
	$(call eco_slack,shift,$*,$(ECO_BUILD)/final.odb,$(ECO_BUILD)/parasitics/$*.spef)

# TARGET NETLIST
ECO_TRIAL_OPTIONS = --setup-margin $(ECO_TRIAL_SETUP_MARGIN) --hold-margin $(ECO_TRIAL_HOLD_MARGIN) \
  --clock-margin $(ECO_TRIAL_CLOCK_MARGIN) --reach $(ECO_TRIAL_REACH_UM) --flop-reach $(ECO_TRIAL_REACH_UM)

$(ECO_BUILD)/target.v: $(ECO_BASE)/final.v $(ECO_BASE)/final.def $(call ECO_SLACK_TABLES,base) $(ECO_TARGET) \
  scripts/eco/netlist.py $(MACRO_LEFS)
	mkdir -p $(ECO_LOGS)
	python3 $(ECO_TARGET) --netlist $(ECO_BASE)/final.v --def $(ECO_BASE)/final.def --lef $(ECO_LEFS) \
	  --slack $(call ECO_SLACK_TABLES,base) $(ECO_TRIAL_OPTIONS) --out $@ | tee $(ECO_LOGS)/target.log

# PATCH
ECO_PATCH_WRITER = python3 scripts/eco/patch.py --base $(ECO_BASE)/final.v --def $(ECO_BASE)/final.def \
  --lef $(ECO_LEFS) --flop-reach $(ECO_FLOP_REACH_UM)

$(ECO_BUILD)/eco.patch: $(ECO_BUILD)/target.v $(ECO_BASE)/final.v $(ECO_BASE)/final.def scripts/eco/patch.py \
  scripts/eco/netlist.py
	$(ECO_PATCH_WRITER) --reach $(ECO_REACH_UM) --target $< --out $@ | tee $(ECO_LOGS)/patch.log

# LAYOUT
$(ECO_BUILD)/final.odb: $(ECO_BUILD)/eco.patch $(ECO_BASE)/final.odb flow/eco/apply.tcl flow/eco/cells.tcl \
  flow/route.mk
	mkdir -p $(ECO_REPORTS)
	ECO_BASE_DB=$(ECO_BASE)/final.odb ECO_PATCH=$< ECO_BUILD=$(ECO_BUILD) ECO_REPORTS=$(ECO_REPORTS) \
	  $(PNR) flow/eco/apply.tcl | tee $(ECO_LOGS)/apply.log

$(ECO_BUILD)/final.def $(ECO_BUILD)/final.v $(ECO_BUILD)/droute.odb: $(ECO_BUILD)/final.odb

# PARASITICS
.SECONDARY: $(TIMING_CORNERS:%=$(ECO_BUILD)/parasitics/%.spef)
$(ECO_BUILD)/parasitics/%.spef: $(ECO_BUILD)/droute.odb flow/route/extract.tcl flow/route/cut_resistance.tcl
	mkdir -p $(@D)
	BUILD_DIR=$(ECO_BUILD) EXTRACT_CORNER=$* EXTRACT_RULES=$(rules_$*) EXTRACT_SPEF=$@ \
	  $(PNR) flow/route/extract.tcl | tee $(ECO_LOGS)/extract_$*.log

# GDS
$(ECO_BUILD)/final.gds: $(ECO_BUILD)/final.def flow/route/gds.py $(MACRO_LEFS)
	python3 flow/route/gds.py --def $(ECO_BUILD)/final.def --top $(DESIGN) --technology $(KLAYOUT_TECH) \
	  --lef $(abspath $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)) \
	  --gds $(CELL_GDS) $(MACRO_GDS) --out $@ | tee $(ECO_LOGS)/gds.log

# CHECKS
# The wiring that changed, by net and layer, against the base layout.
$(ECO_REPORTS)/routing.txt: $(ECO_BUILD)/final.def $(ECO_BASE)/final.def $(ECO_BUILD)/eco.patch \
  scripts/eco/routing_diff.py
	python3 scripts/eco/routing_diff.py --base $(ECO_BASE)/final.def --eco $(ECO_BUILD)/final.def \
	  --lef $(TECH_LEF) --patch $(ECO_BUILD)/eco.patch > $@.new
	mv $@.new $@

# Nets that the open extractor reads back from the DEF in two parts
$(ECO_REPORTS)/split_nets.txt: $(ECO_BUILD)/final.def flow/route/opens.tcl flow/route/split_nets.py
	OPENS_DEF=$(ECO_BUILD)/final.def OPENS_RULES=$(rules_ss_100C_1v60) OPENS_SPEF=$(ECO_BUILD)/opens.spef \
	  $(VIEWER) flow/route/opens.tcl > $(ECO_LOGS)/opens.log
	python3 flow/route/split_nets.py $(ECO_BUILD)/opens.spef --fail > $@.new
	mv $@.new $@
	rm -f $(ECO_BUILD)/opens.spef

# Slack before and after, worst and on every net that the patch touches
$(ECO_REPORTS)/timing.txt: $(call ECO_SLACK_TABLES,base) $(call ECO_SLACK_TABLES,eco) $(ECO_BUILD)/eco.patch \
  scripts/eco/timing.py
	python3 scripts/eco/timing.py --patch $(ECO_BUILD)/eco.patch --base $(call ECO_SLACK_TABLES,base) \
	  --eco $(call ECO_SLACK_TABLES,eco) > $@.new
	mv $@.new $@

eco-trial: $(ECO_BUILD)/final.gds $(ECO_REPORTS)/routing.txt $(ECO_REPORTS)/split_nets.txt $(ECO_REPORTS)/timing.txt
	@grep "^eco: " $(ECO_LOGS)/apply.log
	@grep "^rerouted: \|^changed layers: " $(ECO_REPORTS)/routing.txt
	@cat $(ECO_REPORTS)/timing.txt

# BAD INPUTS
# The cell check must name a moved, a resized and a removed cell. The patch
# writer must refuse a target without one of the base cells and a spare
# beyond its reach. The wiring comparison must refuse a base whose cells
# differ.
ECO_BAD = $(ECO_BUILD)/bad

eco-trial-bad: $(ECO_BUILD)/target.v $(ECO_BUILD)/final.def
	rm -rf $(ECO_BAD)
	mkdir -p $(ECO_BAD)
	ECO_BASE_DB=$(ECO_BASE)/final.odb $(PNR) flow/eco/cells_bad.tcl > $(ECO_BAD)/cells.log 2>&1; test $$? -ne 0
	test $$(grep -c "^FAIL cell " $(ECO_BAD)/cells.log) -eq 3
	grep -q "^FAIL cell .* removed" $(ECO_BAD)/cells.log
	grep -q "^FAIL cell .* changed from sky130_fd_sc_hd__inv_2 to sky130_fd_sc_hd__inv_4" $(ECO_BAD)/cells.log
	grep -q "^FAIL cell .* moved from" $(ECO_BAD)/cells.log
	python3 eco/trial.py --netlist $(ECO_BASE)/final.v --def $(ECO_BASE)/final.def --lef $(ECO_LEFS) \
	  --slack $(call ECO_SLACK_TABLES,base) $(ECO_TRIAL_OPTIONS) --drop-cell --out $(ECO_BAD)/target.v > $(ECO_BAD)/target.log
	$(ECO_PATCH_WRITER) --reach $(ECO_REACH_UM) --target $(ECO_BAD)/target.v --out $(ECO_BAD)/removed.patch \
	  > $(ECO_BAD)/removed.log; test $$? -eq 1
	grep -q "^FAIL 1 cells removed" $(ECO_BAD)/removed.log
	$(ECO_PATCH_WRITER) --reach 1 --target $(ECO_BUILD)/target.v --out $(ECO_BAD)/reach.patch > $(ECO_BAD)/reach.log; \
	  test $$? -eq 1
	grep -q "^FAIL .* over 1 um" $(ECO_BAD)/reach.log
	sed -E '0,/ sky130_fd_sc_hd__buf_4 \+ PLACED \( ([0-9]+) /s// sky130_fd_sc_hd__buf_4 + PLACED ( 1\1 /' \
	  $(ECO_BASE)/final.def > $(ECO_BAD)/moved.def
	python3 scripts/eco/routing_diff.py --base $(ECO_BAD)/moved.def --eco $(ECO_BUILD)/final.def --lef $(TECH_LEF) \
	  --patch $(ECO_BUILD)/eco.patch > $(ECO_BAD)/routing.log; test $$? -eq 1
	grep -q "^FAIL components differ" $(ECO_BAD)/routing.log
	grep -h "^FAIL" $(ECO_BAD)/cells.log $(ECO_BAD)/removed.log $(ECO_BAD)/reach.log $(ECO_BAD)/routing.log
