# ECO SETTINGS
# Release 1.3 is the layout of release 1.2 with a metal-only patch. The base
# is rebuilt from the release commit (flow/base.mk), the patch's cells are
# spare cells of that layout, and only the nets that it touches are routed
# again.
ECO_BUILD := build/$(DESIGN)_eco
ECO_BASE ?= $(BASE_BUILD)
ECO_BASE_SPEF_DIR ?= $(BASE_BUILD)/handoff
ECO_TARGET ?= eco/rev02.py
ECO_REPORTS = $(ECO_BUILD)/reports
ECO_LOGS = $(ECO_BUILD)/logs
ECO_LEFS = $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)

# A new cell may take a spare as far away as the spare groups promise.
ECO_REACH_UM ?= $(SPARE_REACH_UM)
ECO_FLOP_REACH_UM ?= $(SPARE_FLOP_REACH_UM)

.PHONY: eco eco-reports eco-bad image-eco

# BASE FILES
# make base-digest builds the base and holds it to its digest first, and
# make signoff does so before anything else. Content stamps keep a rebuilt
# base that is equal to the last from redoing the patch.
ECO_STAMPS = $(ECO_BUILD)/stamps
$(BASE_BUILD)/%:
	@echo "FAIL $@ is missing: make base-digest builds the release 1.2 base"; exit 1

$(ECO_STAMPS)/target: $(ECO_BASE)/final.v $(ECO_BASE)/final.def $(ECO_TARGET) scripts/eco/netlist.py $(MACRO_LEFS) FORCE
	$(stamp)

$(ECO_STAMPS)/patch: $(ECO_BUILD)/target.v $(ECO_BASE)/final.v $(ECO_BASE)/final.def scripts/eco/patch.py \
  scripts/eco/netlist.py FORCE
	$(stamp)

$(ECO_STAMPS)/apply: $(ECO_BUILD)/eco.patch $(ECO_BASE)/final.odb flow/eco/apply.tcl flow/eco/cells.tcl flow/route.mk FORCE
	$(stamp)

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

# RELEASE LAYOUT
# With LAYOUT = eco the block's final layout is this stage's.
ifeq ($(LAYOUT),eco)
$(BUILD)/final.%: $(ECO_BUILD)/final.%
	mkdir -p $(@D)
	cp $< $@
endif

# TARGET NETLIST
$(ECO_BUILD)/target.v: $(ECO_STAMPS)/target
	mkdir -p $(ECO_LOGS)
	python3 $(ECO_TARGET) --netlist $(ECO_BASE)/final.v --def $(ECO_BASE)/final.def --lef $(ECO_LEFS) \
	  --out $@ | tee $(ECO_LOGS)/target.log

# PATCH
ECO_PATCH_WRITER = python3 scripts/eco/patch.py --base $(ECO_BASE)/final.v --def $(ECO_BASE)/final.def \
  --lef $(ECO_LEFS) --flop-reach $(ECO_FLOP_REACH_UM)

$(ECO_BUILD)/eco.patch: $(ECO_STAMPS)/patch
	$(ECO_PATCH_WRITER) --reach $(ECO_REACH_UM) --target $(ECO_BUILD)/target.v --out $@ | tee $(ECO_LOGS)/patch.log

# The spare flops that the patch puts to use stay outside the scan chains.
ECO_LEFT_OUT_REASON = a spare flop joined by metal only, with its scan pins on its tie, so that the chains keep \
  the order and lengths of release 1.2
$(ECO_BUILD)/left_out.txt: $(ECO_BUILD)/eco.patch
	sed -n 's/^# \([^ ]*\) on \(spare_[0-9]*_flop_[0-9]*\),.*/\2 \1, $(ECO_LEFT_OUT_REASON)/p' $< > $@.new
	mv $@.new $@

# LAYOUT
$(ECO_BUILD)/final.odb $(ECO_BUILD)/final.def $(ECO_BUILD)/final.v $(ECO_BUILD)/droute.odb &: $(ECO_STAMPS)/apply
	mkdir -p $(ECO_REPORTS)
	ECO_BASE_DB=$(ECO_BASE)/final.odb ECO_PATCH=$(ECO_BUILD)/eco.patch ECO_BUILD=$(ECO_BUILD) ECO_REPORTS=$(ECO_REPORTS) \
	  $(PNR) flow/eco/apply.tcl | tee $(ECO_LOGS)/apply.log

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

# MASK LIST
# Layers of the changed layout that differ from the base, from the two GDS
# files. Only li1, mcon, met1 to met4 and the vias between them may change.
ECO_MASK_LAYERS = 67/20 67/44 68/20 68/44 69/20 69/44 70/20 70/44 71/20
ECO_MASK_LIST = python3 scripts/eco/mask_list.py --top $(DESIGN) --may-change $(ECO_MASK_LAYERS)

$(ECO_REPORTS)/mask_list.txt: $(BASE_BUILD)/final.gds $(ECO_BUILD)/final.gds scripts/eco/mask_list.py \
  scripts/eco/base_digest.py
	mkdir -p $(@D)
	$(ECO_MASK_LIST) --base $(BASE_BUILD)/final.gds --eco $(ECO_BUILD)/final.gds > $@.new || \
	  { grep "^FAIL" $@.new; exit 1; }
	mv $@.new $@
	@grep "^changed: " $@

# ABSTRACT
# Pins, outline, blockages and supply straps are frozen, so the block's
# abstract must be the base's, line for line.
ECO_ABSTRACT = compare() { diff "$$1" "$$2" > "$$3.diff" || \
  { echo "FAIL the abstract $$2 differs from $$1"; head -20 "$$3.diff"; return 1; }; \
  echo "abstract: $$2 equals $$1" > "$$3"; }; compare

$(ECO_REPORTS)/abstract.txt: $(BASE_BUILD)/handoff/$(DESIGN).lef $(VIEWS_DIR)/$(DESIGN).lef
	mkdir -p $(@D)
	$(ECO_ABSTRACT) $^ $@

# Slack before and after, worst and on every net that the patch touches
$(ECO_REPORTS)/timing.txt: $(call ECO_SLACK_TABLES,base) $(call ECO_SLACK_TABLES,eco) $(ECO_BUILD)/eco.patch \
  scripts/eco/timing.py
	python3 scripts/eco/timing.py --patch $(ECO_BUILD)/eco.patch --base $(call ECO_SLACK_TABLES,base) \
	  --eco $(call ECO_SLACK_TABLES,eco) > $@.new
	mv $@.new $@

eco: $(ECO_BUILD)/final.gds

eco-reports: $(ECO_BUILD)/final.gds $(ECO_REPORTS)/routing.txt $(ECO_REPORTS)/split_nets.txt $(ECO_REPORTS)/timing.txt \
  $(ECO_REPORTS)/mask_list.txt $(ECO_REPORTS)/abstract.txt
	@grep "^eco: " $(ECO_LOGS)/apply.log
	@grep "^rerouted: \|^changed layers: " $(ECO_REPORTS)/routing.txt
	@cat $(ECO_REPORTS)/timing.txt
	@grep "^changed: " $(ECO_REPORTS)/mask_list.txt
	@cat $(ECO_REPORTS)/abstract.txt

# PICTURE
# The wires of the nets that the patch touches, tie nets and the clock leaf
# aside, with the spares put to use outlined
ECO_IMAGE := doc/images/eco_rev02.png
image-eco: $(ECO_IMAGE)

$(ECO_IMAGE): $(ECO_BUILD)/final.def $(ECO_REPORTS)/routing.txt $(ECO_BUILD)/eco.patch scripts/eco/picture.py
	mkdir -p $(@D)
	python3 scripts/eco/picture.py --def $(ECO_BUILD)/final.def \
	  --nets $$(grep "^rerouted .* (patch)" $(ECO_REPORTS)/routing.txt | awk '{print $$2}' | grep -v "^spare_\|^clk_") \
	  --cells $$(grep "^# .* on spare_" $(ECO_BUILD)/eco.patch | awk '{print $$4}' | tr -d ,) --out $@

# BAD INPUTS
# The cell check must name a moved, a resized and a removed cell. The patch
# writer must refuse a target without one of the base cells and a spare
# beyond its reach. The wiring comparison must refuse a base whose cells
# differ, and a net moved that the patch does not touch. The mask list must
# refuse a met5 shape moved by 5 nm, and the abstract comparison a pin with
# one more shape.
ECO_BAD = $(ECO_BUILD)/bad
ECO_BAD_HELD_NET = net5238

eco-bad: $(ECO_BUILD)/target.v $(ECO_BUILD)/final.def
	rm -rf $(ECO_BAD)
	mkdir -p $(ECO_BAD)
	ECO_BASE_DB=$(ECO_BASE)/final.odb $(PNR) flow/eco/cells_bad.tcl > $(ECO_BAD)/cells.log 2>&1; test $$? -ne 0
	test $$(grep -c "^FAIL cell " $(ECO_BAD)/cells.log) -eq 3
	grep -q "^FAIL cell .* removed" $(ECO_BAD)/cells.log
	grep -q "^FAIL cell .* changed from sky130_fd_sc_hd__inv_2 to sky130_fd_sc_hd__inv_4" $(ECO_BAD)/cells.log
	grep -q "^FAIL cell .* moved from" $(ECO_BAD)/cells.log
	python3 $(ECO_TARGET) --netlist $(ECO_BASE)/final.v --def $(ECO_BASE)/final.def --lef $(ECO_LEFS) \
	  --drop-cell --out $(ECO_BAD)/target.v > $(ECO_BAD)/target.log
	$(ECO_PATCH_WRITER) --reach $(ECO_REACH_UM) --target $(ECO_BAD)/target.v --out $(ECO_BAD)/removed.patch \
	  > $(ECO_BAD)/removed.log; test $$? -eq 1
	grep -q "^FAIL 1 cells removed" $(ECO_BAD)/removed.log
	$(ECO_PATCH_WRITER) --reach 1 --target $(ECO_BUILD)/target.v --out $(ECO_BAD)/reach.patch > $(ECO_BAD)/reach.log; \
	  test $$? -eq 1
	grep -q "^FAIL .* within 1 um" $(ECO_BAD)/reach.log
	sed -E '0,/ sky130_fd_sc_hd__buf_4 \+ PLACED \( ([0-9]+) /s// sky130_fd_sc_hd__buf_4 + PLACED ( 1\1 /' \
	  $(ECO_BASE)/final.def > $(ECO_BAD)/moved.def
	python3 scripts/eco/routing_diff.py --base $(ECO_BAD)/moved.def --eco $(ECO_BUILD)/final.def --lef $(TECH_LEF) \
	  --patch $(ECO_BUILD)/eco.patch > $(ECO_BAD)/routing.log; test $$? -eq 1
	grep -q "^FAIL components differ" $(ECO_BAD)/routing.log
	awk '/^    - $(ECO_BAD_HELD_NET) / { held = 1 } held && /^      \+ ROUTED / { sub(/\( [0-9]+ /, "( 1000 "); held = 0 } \
	  { print }' $(ECO_BUILD)/final.def > $(ECO_BAD)/held.def
	python3 scripts/eco/routing_diff.py --base $(ECO_BASE)/final.def --eco $(ECO_BAD)/held.def --lef $(TECH_LEF) \
	  --patch $(ECO_BUILD)/eco.patch > $(ECO_BAD)/held.log; test $$? -eq 1
	grep -q "^FAIL $(ECO_BAD_HELD_NET) was moved" $(ECO_BAD)/held.log
	python3 scripts/eco/base_bad_inputs.py gds --master $(DESIGN) --layer 72/20 --source $(ECO_BUILD)/final.gds \
	  --out $(ECO_BAD)/met5.gds > $(ECO_BAD)/met5.names
	$(ECO_MASK_LIST) --base $(BASE_BUILD)/final.gds --eco $(ECO_BAD)/met5.gds > $(ECO_BAD)/masks.log; test $$? -eq 1
	test $$(grep -c "^FAIL" $(ECO_BAD)/masks.log) -eq 1
	grep -q "^FAIL layer 72/20 met5.drawing changed" $(ECO_BAD)/masks.log
	sed -E '0,/^    PORT$$/s//    PORT\n      LAYER met2 ;\n        RECT 0 0 1 1 ;/' $(VIEWS_DIR)/$(DESIGN).lef > $(ECO_BAD)/abstract.lef
	$(ECO_ABSTRACT) $(BASE_BUILD)/handoff/$(DESIGN).lef $(ECO_BAD)/abstract.lef $(ECO_BAD)/abstract.txt \
	  > $(ECO_BAD)/abstract.log; test $$? -eq 1
	grep -q "^FAIL the abstract" $(ECO_BAD)/abstract.log
	grep -h "^FAIL" $(ECO_BAD)/cells.log $(ECO_BAD)/removed.log $(ECO_BAD)/reach.log $(ECO_BAD)/routing.log \
	  $(ECO_BAD)/held.log $(ECO_BAD)/masks.log $(ECO_BAD)/abstract.log
