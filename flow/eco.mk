# ECO SETTINGS
# A register revision after a release is a metal-only change on the layout
# of the one before it. eco/REVISION/ holds the revision's RTL and bench
# patch and its target netlist writer, make ECO_REV=REVISION runs one step of
# the chain in build/camas_mud_REVISION, and eco-chain runs them all in order
# on the base layout. Release 2.0 has no revision yet.
ECO_REVISIONS :=
ECO_NEWEST := $(lastword $(ECO_REVISIONS))
ECO_SOURCE_DIR := build/source
ECO_REV ?= $(ECO_NEWEST)
$(foreach rev,$(ECO_REVISIONS),$(eval ECO_PREVIOUS_$(rev) := $(ECO_LAST))$(eval ECO_LAST := $(rev)))
ECO_PREVIOUS = $(ECO_PREVIOUS_$(ECO_REV))
ECO_BUILD = build/$(DESIGN)_$(ECO_REV)
ECO_BASE = $(if $(ECO_PREVIOUS),build/$(DESIGN)_$(ECO_PREVIOUS),$(FROZEN_BUILD))
ECO_TARGET = eco/$(ECO_REV)/target.py
ECO_DIGEST = $(wildcard eco/$(ECO_REV)/release_*.digest)
ECO_REPORTS = $(ECO_BUILD)/reports
ECO_LOGS = $(ECO_BUILD)/logs
ECO_LEFS = $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)

# Parasitics of the base layout at a corner: the base layout's hand-off
# files, or the extraction of the step before
eco_base_spef = $(if $(ECO_PREVIOUS),$(ECO_BASE)/parasitics/$(1).spef,$(ECO_BASE)/handoff/$(DESIGN)_$(1).spef)

# A new cell may take a spare as far away as the spare groups promise.
ECO_REACH_UM ?= $(SPARE_REACH_UM)
ECO_FLOP_REACH_UM ?= $(SPARE_FLOP_REACH_UM)

.PHONY: eco eco-step eco-chain eco-digest eco-digest-update eco-chain-reports eco-reports eco-source \
  eco-digest-bad image-eco

# SOURCE COPIES
# A revision's copy is the copy of the revision before it, or rtl/, tb/ and
# tests/unit/ of the base layout, with the revision's patch applied. A
# hunk that does not apply exactly fails the build.
FROZEN_SOURCES = design.json $(wildcard rtl/*.sv tb/*.sv tests/unit/*/*)
ECO_PATCH_APPLY = patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch

define eco_source_rule
$(ECO_SOURCE_DIR)/$(1)/done: $(if $(2),$(ECO_SOURCE_DIR)/$(2)/done,$(FROZEN_SOURCES)) eco/$(1)/rtl.patch \
  scripts/eco/source_design.py
	rm -rf $(ECO_SOURCE_DIR)/$(1)
	mkdir -p $(ECO_SOURCE_DIR)/$(1)/tests
	$(if $(2),cp -r $(ECO_SOURCE_DIR)/$(2)/rtl $(ECO_SOURCE_DIR)/$(2)/tb $(ECO_SOURCE_DIR)/$(2)/tests $(ECO_SOURCE_DIR)/$(1)/,\
	  cp -r rtl tb $(ECO_SOURCE_DIR)/$(1)/ && cp -r tests/unit $(ECO_SOURCE_DIR)/$(1)/tests/)
	$(ECO_PATCH_APPLY) -d $(ECO_SOURCE_DIR)/$(1) < eco/$(1)/rtl.patch
	python3 scripts/eco/source_design.py --design design.json --source $(ECO_SOURCE_DIR)/$(1) \
	  --out $(ECO_SOURCE_DIR)/$(1)/design.json
	touch $$@
endef
$(foreach rev,$(ECO_REVISIONS),$(eval $(call eco_source_rule,$(rev),$(ECO_PREVIOUS_$(rev)))))

eco-source: $(if $(ECO_NEWEST),$(ECO_SOURCE_DIR)/$(ECO_NEWEST)/done)

# BASE FILES
# eco-chain builds the base layout, holds it to its digest, and runs every
# step in order. Content stamps keep a rebuilt base that is equal to the last
# from redoing a step.
ECO_STAMPS = $(ECO_BUILD)/stamps
ifneq ($(ECO_PREVIOUS),)
$(ECO_BASE)/%:
	@echo "FAIL $@ is missing: make eco-chain builds the steps in order"; exit 1
endif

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

$(ECO_BUILD)/slack/base_func_%.txt: $(ECO_BASE)/final.odb $(call eco_base_spef,%) constraints/func.sdc \
  flow/eco/slack.tcl $(MACRO_LIBS)
	$(call eco_slack,func,$*,$(ECO_BASE)/final.odb,$(call eco_base_spef,$*))

$(ECO_BUILD)/slack/base_shift_%.txt: $(ECO_BASE)/final.odb $(call eco_base_spef,%) constraints/shift.sdc \
  flow/eco/slack.tcl $(MACRO_LIBS)
	$(call eco_slack,shift,$*,$(ECO_BASE)/final.odb,$(call eco_base_spef,$*))

$(ECO_BUILD)/slack/eco_func_%.txt: $(ECO_BUILD)/final.odb $(ECO_BUILD)/parasitics/%.spef constraints/func.sdc \
  flow/eco/slack.tcl
	$(call eco_slack,func,$*,$(ECO_BUILD)/final.odb,$(ECO_BUILD)/parasitics/$*.spef)

$(ECO_BUILD)/slack/eco_shift_%.txt: $(ECO_BUILD)/final.odb $(ECO_BUILD)/parasitics/%.spef constraints/shift.sdc \
  flow/eco/slack.tcl
	$(call eco_slack,shift,$*,$(ECO_BUILD)/final.odb,$(ECO_BUILD)/parasitics/$*.spef)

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

# The spare flops that any step puts to use stay outside the scan chains, so
# the list holds those of the step before and those of this patch.
ECO_LEFT_OUT_REASON = a spare flop joined by metal only, with its scan pins on its tie, so that the chains keep \
  the order and lengths of the base layout
ECO_LEFT_OUT_BEFORE = $(if $(ECO_PREVIOUS),$(ECO_BASE)/left_out.txt)
$(ECO_BUILD)/left_out.txt: $(ECO_BUILD)/eco.patch $(ECO_LEFT_OUT_BEFORE)
	{ $(if $(ECO_LEFT_OUT_BEFORE),cat $(ECO_LEFT_OUT_BEFORE);) \
	  sed -n 's/^# \([^ ]*\) on \(spare_[0-9]*_flop_[0-9]*\),.*/\2 \1, $(ECO_LEFT_OUT_REASON) ($(ECO_REV))/p' $<; } | \
	  sort -u -k1,1 > $@.new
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

# The list is made against the step before and against the base layout.
define eco_mask_list
	mkdir -p $(@D)
	$(ECO_MASK_LIST) --base $(1) --eco $(ECO_BUILD)/final.gds > $@.new || { grep "^FAIL" $@.new; exit 1; }
	mv $@.new $@
	@grep "^changed: " $@
endef

$(ECO_REPORTS)/mask_list.txt: $(ECO_BASE)/final.gds $(ECO_BUILD)/final.gds scripts/eco/mask_list.py \
  scripts/eco/base_digest.py
	$(call eco_mask_list,$(ECO_BASE)/final.gds)

$(ECO_REPORTS)/mask_list_frozen.txt: $(FROZEN_BUILD)/final.gds $(ECO_BUILD)/final.gds scripts/eco/mask_list.py \
  scripts/eco/base_digest.py
	$(call eco_mask_list,$(FROZEN_BUILD)/final.gds)

# ABSTRACT
# Pins, outline, blockages and supply straps are frozen, so the block's
# abstract must be the base's, line for line.
ECO_ABSTRACT = compare() { diff "$$1" "$$2" > "$$3.diff" || \
  { echo "FAIL the abstract $$2 differs from $$1"; head -20 "$$3.diff"; return 1; }; \
  echo "abstract: $$2 equals $$1" > "$$3"; }; compare

$(ECO_REPORTS)/abstract.txt: $(FROZEN_BUILD)/handoff/$(DESIGN).lef $(VIEWS_DIR)/$(DESIGN).lef
	mkdir -p $(@D)
	$(ECO_ABSTRACT) $^ $@

# Slack before and after, worst and on every net that the patch touches
$(ECO_REPORTS)/timing.txt: $(call ECO_SLACK_TABLES,base) $(call ECO_SLACK_TABLES,eco) $(ECO_BUILD)/eco.patch \
  scripts/eco/timing.py
	python3 scripts/eco/timing.py --patch $(ECO_BUILD)/eco.patch --base $(call ECO_SLACK_TABLES,base) \
	  --eco $(call ECO_SLACK_TABLES,eco) > $@.new
	mv $@.new $@

eco: $(ECO_BUILD)/final.gds

# DIGEST
# A step that a later revision starts from is held to a committed digest of
# its layout with every net's wires and vias.
eco-digest: $(ECO_BUILD)/final.def $(ECO_BUILD)/final.gds
	$(if $(ECO_DIGEST),$(BASE_DIGEST_TOOL) --metal --top $(DESIGN) --against $(ECO_DIGEST) \
	  --def $(ECO_BUILD)/final.def --gds $(ECO_BUILD)/final.gds --out $(ECO_BUILD)/layout.digest,\
	  @echo "$(ECO_REV): no committed digest, the newest step")

# Copies of a layout with one met2 wire moved by a track, one via removed,
# and the DEF cut off 1,000 lines into its nets, compared with the layout's
# digest. Each must be refused, and the first two must name the net.
# Arguments: the DEF, the GDS, the digest and a folder for the copies.
ECO_DIGEST_COMPARE = $(BASE_DIGEST_TOOL) --metal --top $(DESIGN) --against

define eco_digest_bad
	rm -rf $(4)
	mkdir -p $(4)
	python3 scripts/eco/base_bad_inputs.py wire --layer met2 --source $(1) --out $(4)/wire.def > $(4)/wire.names
	$(ECO_DIGEST_COMPARE) $(3) --def $(4)/wire.def --gds $(2) --out $(4)/wire.digest > $(4)/wire.log; test $$? -eq 1
	grep -qF "FAIL net $$(cat $(4)/wire.names) differs" $(4)/wire.log
	grep -q "^FAIL wiring met2 differs" $(4)/wire.log
	python3 scripts/eco/base_bad_inputs.py via --via M1M2_PR --source $(1) --out $(4)/via.def > $(4)/via.names
	$(ECO_DIGEST_COMPARE) $(3) --def $(4)/via.def --gds $(2) --out $(4)/via.digest > $(4)/via.log; test $$? -eq 1
	grep -qF "FAIL net $$(cat $(4)/via.names) differs" $(4)/via.log
	grep -q "^FAIL wiring via differs" $(4)/via.log
	awk '/^NETS / { nets = NR } { print } nets && NR == nets + 1000 { exit }' $(1) > $(4)/cut.def
	$(ECO_DIGEST_COMPARE) $(3) --def $(4)/cut.def --gds $(2) --out $(4)/cut.digest > $(4)/cut.log; test $$? -eq 2
	grep -q "^FAIL metal digest can't be made: no END NETS" $(4)/cut.log
	grep -h "^FAIL" $(4)/*.log
endef

eco-digest-bad: $(ECO_BUILD)/final.def $(ECO_BUILD)/final.gds
	test -n "$(ECO_DIGEST)" || { echo "FAIL $(ECO_REV) has no committed digest"; exit 1; }
	$(call eco_digest_bad,$(ECO_BUILD)/final.def,$(ECO_BUILD)/final.gds,$(ECO_DIGEST),$(ECO_BUILD)/digest_bad)

# ECO_RELEASE names the release that the step gives, such as 2.1.
eco-digest-update: $(ECO_BUILD)/final.def $(ECO_BUILD)/final.gds
	test -n "$(ECO_RELEASE)" || { echo "FAIL ECO_RELEASE is not set"; exit 1; }
	$(BASE_DIGEST_TOOL) --metal --top $(DESIGN) --def $(ECO_BUILD)/final.def --gds $(ECO_BUILD)/final.gds \
	  --out eco/$(ECO_REV)/release_$(ECO_RELEASE).digest

# CHAIN
# One step: the layout, its parasitics and registers left out, and the
# digest where a later step starts from it.
eco-step: $(ECO_BUILD)/final.gds $(TIMING_CORNERS:%=$(ECO_BUILD)/parasitics/%.spef) $(ECO_BUILD)/left_out.txt
	$(MAKE) --no-print-directory ECO_REV=$(ECO_REV) eco-digest

eco-chain: base-digest
	for rev in $(ECO_REVISIONS); do $(MAKE) --no-print-directory ECO_REV=$$rev eco-step || exit 1; done

# Each step with a digest is held to it again on the signed-off build, and
# the comparison refuses the bad copies of each.
eco-chain-reports:
	status=0; for rev in $(ECO_REVISIONS); do \
	  $(MAKE) --no-print-directory ECO_REV=$$rev eco-digest || status=1; \
	  if ls eco/$$rev/release_*.digest > /dev/null 2>&1; then \
	  $(MAKE) --no-print-directory ECO_REV=$$rev eco-digest-bad || status=1; fi; done; exit $$status

eco-reports: $(ECO_BUILD)/final.gds $(ECO_REPORTS)/routing.txt $(ECO_REPORTS)/split_nets.txt $(ECO_REPORTS)/timing.txt \
  $(ECO_REPORTS)/mask_list.txt $(ECO_REPORTS)/mask_list_frozen.txt $(ECO_REPORTS)/abstract.txt
	@grep "^eco: " $(ECO_LOGS)/apply.log
	@grep "^rerouted: \|^changed layers: " $(ECO_REPORTS)/routing.txt
	@cat $(ECO_REPORTS)/timing.txt
	@echo "masks against $(ECO_BASE):"; grep "^changed: " $(ECO_REPORTS)/mask_list.txt
	@echo "masks against $(FROZEN_BUILD):"; grep "^changed: " $(ECO_REPORTS)/mask_list_frozen.txt
	@cat $(ECO_REPORTS)/abstract.txt

# PICTURE
# The wires of the nets that the patch touches, tie nets and the clock leaf
# aside, with the spares put to use outlined
ECO_IMAGE = doc/images/eco_$(ECO_REV).png
image-eco: $(ECO_IMAGE)

$(ECO_IMAGE): $(ECO_BUILD)/final.def $(ECO_REPORTS)/routing.txt $(ECO_BUILD)/eco.patch scripts/eco/picture.py
	mkdir -p $(@D)
	python3 scripts/eco/picture.py --def $(ECO_BUILD)/final.def \
	  --nets $$(grep "^rerouted .* (patch)" $(ECO_REPORTS)/routing.txt | awk '{print $$2}' | grep -v "^spare_\|^clk_") \
	  --cells $$(grep "^# .* on spare_" $(ECO_BUILD)/eco.patch | awk '{print $$4}' | tr -d ,) --out $@

# TRIAL REVISION
# A revision of its own, which is never shipped, holds the patch writer, the
# ECO stage and the comparisons to their refusals on the base layout of this
# checkout. Its first step puts an inverter pair of spares between a register
# of the register block and its loads, and the second takes the pair out
# again, which frees both spares and deletes their nets. Each step is a
# metal-only change on the layout before it.
ECO_TRIAL = $(BUILD)/eco_trial
ECO_TRIAL_IN = $(ECO_TRIAL)/in
ECO_TRIAL_OUT = $(ECO_TRIAL)/out
ECO_TRIAL_TARGET = tests/cases/eco/trial/target.py
ECO_TRIAL_WRITER = python3 $(ECO_TRIAL_TARGET) --lef $(ECO_LEFS) --unit $(firstword $(SPARE_SECOND_COVER))
ECO_TRIAL_PATCHER = python3 scripts/eco/patch.py --lef $(ECO_LEFS) --flop-reach $(ECO_FLOP_REACH_UM)

# One step: its target netlist, patch and layout, and the wiring that
# changed against the layout before it. Arguments: the step's folder and the
# folder of the layout before it.
define eco_trial_step
$(1)/target.v: $(2)/final.v $(2)/final.def $(ECO_TRIAL_TARGET) scripts/eco/netlist.py $(MACRO_LEFS)
	mkdir -p $(1)
	$(ECO_TRIAL_WRITER) --netlist $(2)/final.v --def $(2)/final.def --out $$@ | tee $(1)/target.log

$(1)/eco.patch: $(1)/target.v scripts/eco/patch.py scripts/eco/netlist.py $(CHECK_SCRIPTS)/spare_reach.py
	$(ECO_TRIAL_PATCHER) --base $(2)/final.v --def $(2)/final.def --reach $(ECO_REACH_UM) --target $(1)/target.v \
	  --out $$@ | tee $(1)/patch.log

$(1)/final.odb $(1)/final.def $(1)/final.v &: $(1)/eco.patch $(2)/final.odb flow/eco/apply.tcl flow/eco/cells.tcl
	ECO_BASE_DB=$(2)/final.odb ECO_PATCH=$(1)/eco.patch ECO_BUILD=$(1) ECO_REPORTS=$(1) \
	  $(PNR) flow/eco/apply.tcl > $(1)/apply.log 2>&1 || { tail -5 $(1)/apply.log; exit 1; }
	grep "^eco: " $(1)/apply.log

$(1)/routing.txt: $(1)/final.def $(2)/final.def $(1)/eco.patch scripts/eco/routing_diff.py
	python3 scripts/eco/routing_diff.py --base $(2)/final.def --eco $(1)/final.def --lef $(TECH_LEF) \
	  --patch $(1)/eco.patch > $$@.new || { grep "^FAIL" $$@.new; exit 1; }
	mv $$@.new $$@
	grep "^rerouted: \|^changed layers: " $$@
endef

$(eval $(call eco_trial_step,$(ECO_TRIAL_IN),$(FROZEN_BUILD)))
$(eval $(call eco_trial_step,$(ECO_TRIAL_OUT),$(ECO_TRIAL_IN)))

$(ECO_TRIAL_IN)/final.gds: $(ECO_TRIAL_IN)/final.def flow/route/gds.py $(MACRO_LEFS)
	python3 flow/route/gds.py --def $< --top $(DESIGN) --technology $(KLAYOUT_TECH) \
	  --lef $(abspath $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)) --gds $(CELL_GDS) $(MACRO_GDS) --out $@ \
	  > $(ECO_TRIAL_IN)/gds.log

# The masks that the first step changes, and its metal digest
$(ECO_TRIAL_IN)/mask_list.txt: $(FROZEN_BUILD)/final.gds $(ECO_TRIAL_IN)/final.gds scripts/eco/mask_list.py \
  scripts/eco/base_digest.py
	$(ECO_MASK_LIST) --base $(FROZEN_BUILD)/final.gds --eco $(ECO_TRIAL_IN)/final.gds > $@.new || \
	  { grep "^FAIL" $@.new; exit 1; }
	mv $@.new $@
	grep "^changed: " $@

$(ECO_TRIAL_IN)/layout.digest: $(ECO_TRIAL_IN)/final.def $(ECO_TRIAL_IN)/final.gds scripts/eco/base_digest.py
	$(BASE_DIGEST_TOOL) --metal --top $(DESIGN) --def $(ECO_TRIAL_IN)/final.def --gds $(ECO_TRIAL_IN)/final.gds \
	  --out $@ > $(ECO_TRIAL_IN)/digest.log

# The first step's layout must equal its own digest, so that the refusals
# below come from the changes alone, and the second step must give back the
# base netlist.
.PHONY: eco-trial eco-trial-bad
eco-trial: $(ECO_TRIAL)/done

$(ECO_TRIAL)/done: $(ECO_TRIAL_IN)/routing.txt $(ECO_TRIAL_IN)/mask_list.txt $(ECO_TRIAL_IN)/layout.digest \
  $(ECO_TRIAL_OUT)/routing.txt
	$(ECO_DIGEST_COMPARE) $(ECO_TRIAL_IN)/layout.digest --def $(ECO_TRIAL_IN)/final.def --gds $(ECO_TRIAL_IN)/final.gds \
	  --out $(ECO_TRIAL_IN)/layout_again.digest | tail -1
	cmp $(FROZEN_BUILD)/final.v $(ECO_TRIAL_OUT)/final.v || \
	  { echo "FAIL the trial's two steps do not give the base netlist back"; exit 1; }
	@echo "eco-trial: the base netlist back after both steps"
	touch $@

# BAD INPUTS
# On the trial's steps, each of these must be refused with the message that
# names it:
# - the cell check: a moved, a resized and a removed cell
# - the patch writer: a target without one of the base cells, a spare beyond
#   its reach, a logic cell's output opened, and a spare opened with its
#   input left on a logic net (the second step)
# - the ECO stage: a deleted net that keeps a pin and a spare input left
#   open (the second step's patch, each with one line changed)
# - the wiring comparison: a base whose cells differ and a moved net that the
#   patch does not touch
# - the mask list: a met5 shape moved by 5 nm
# - the abstract comparison: a pin with one more shape
# - the metal digest: a moved met2 wire, a removed via and a cut DEF
ECO_TRIAL_BAD = $(ECO_TRIAL)/bad
ECO_TRIAL_LOGS = cells removed reach open_logic half_freed routing held masks abstract

eco-trial-bad: $(ECO_TRIAL)/done $(FROZEN_BUILD)/handoff/$(DESIGN).lef
	rm -rf $(ECO_TRIAL_BAD)
	mkdir -p $(ECO_TRIAL_BAD)
	ECO_BASE_DB=$(FROZEN_BUILD)/final.odb $(PNR) flow/eco/cells_bad.tcl > $(ECO_TRIAL_BAD)/cells.log 2>&1; \
	  test $$? -ne 0
	test $$(grep -c "^FAIL cell " $(ECO_TRIAL_BAD)/cells.log) -eq 3
	grep -q "^FAIL cell .* removed" $(ECO_TRIAL_BAD)/cells.log
	grep -q "^FAIL cell .* changed from sky130_fd_sc_hd__inv_2 to sky130_fd_sc_hd__inv_4" $(ECO_TRIAL_BAD)/cells.log
	grep -q "^FAIL cell .* moved from" $(ECO_TRIAL_BAD)/cells.log
	$(ECO_TRIAL_WRITER) --netlist $(FROZEN_BUILD)/final.v --def $(FROZEN_BUILD)/final.def --drop-cell \
	  --out $(ECO_TRIAL_BAD)/removed.v > $(ECO_TRIAL_BAD)/removed_target.log
	$(ECO_TRIAL_PATCHER) --base $(FROZEN_BUILD)/final.v --def $(FROZEN_BUILD)/final.def --reach $(ECO_REACH_UM) \
	  --target $(ECO_TRIAL_BAD)/removed.v --out $(ECO_TRIAL_BAD)/removed.patch > $(ECO_TRIAL_BAD)/removed.log; \
	  test $$? -eq 1
	grep -q "^FAIL 1 cells removed" $(ECO_TRIAL_BAD)/removed.log
	$(ECO_TRIAL_PATCHER) --base $(FROZEN_BUILD)/final.v --def $(FROZEN_BUILD)/final.def --reach 1 \
	  --target $(ECO_TRIAL_IN)/target.v --out $(ECO_TRIAL_BAD)/reach.patch > $(ECO_TRIAL_BAD)/reach.log; test $$? -eq 1
	grep -q "^FAIL .* within 1 um" $(ECO_TRIAL_BAD)/reach.log
	$(ECO_TRIAL_WRITER) --netlist $(FROZEN_BUILD)/final.v --def $(FROZEN_BUILD)/final.def --open-logic \
	  --out $(ECO_TRIAL_BAD)/open_logic.v > $(ECO_TRIAL_BAD)/open_logic_target.log
	$(ECO_TRIAL_PATCHER) --base $(FROZEN_BUILD)/final.v --def $(FROZEN_BUILD)/final.def --reach $(ECO_REACH_UM) \
	  --target $(ECO_TRIAL_BAD)/open_logic.v --out $(ECO_TRIAL_BAD)/open_logic.patch > $(ECO_TRIAL_BAD)/open_logic.log; \
	  test $$? -eq 1
	grep -q "^FAIL .*: an output opened, which only a spare's may be" $(ECO_TRIAL_BAD)/open_logic.log
	$(ECO_TRIAL_WRITER) --netlist $(ECO_TRIAL_IN)/final.v --def $(ECO_TRIAL_IN)/final.def --half-freed \
	  --out $(ECO_TRIAL_BAD)/half_freed.v > $(ECO_TRIAL_BAD)/half_freed_target.log
	$(ECO_TRIAL_PATCHER) --base $(ECO_TRIAL_IN)/final.v --def $(ECO_TRIAL_IN)/final.def --reach $(ECO_REACH_UM) \
	  --target $(ECO_TRIAL_BAD)/half_freed.v --out $(ECO_TRIAL_BAD)/half_freed.patch > $(ECO_TRIAL_BAD)/half_freed.log; \
	  test $$? -eq 1
	grep -q "^FAIL .*: its output is opened, but not every input goes back to its tie net" $(ECO_TRIAL_BAD)/half_freed.log
	awk '!done && /^move [^ ]+ [XY] [^ ]+ -$$/ { done = 1; next } { print }' $(ECO_TRIAL_OUT)/eco.patch \
	  > $(ECO_TRIAL_BAD)/pins_left.patch
	! cmp -s $(ECO_TRIAL_OUT)/eco.patch $(ECO_TRIAL_BAD)/pins_left.patch
	ECO_BASE_DB=$(ECO_TRIAL_IN)/final.odb ECO_PATCH=$(ECO_TRIAL_BAD)/pins_left.patch ECO_BUILD=$(ECO_TRIAL_BAD)/pins_left \
	  ECO_REPORTS=$(ECO_TRIAL_BAD)/pins_left $(PNR) flow/eco/apply.tcl > $(ECO_TRIAL_BAD)/pins_left.log 2>&1; \
	  test $$? -ne 0
	grep -q "patch deletes net .*, which still has [0-9]* pins" $(ECO_TRIAL_BAD)/pins_left.log
	sed -E '0,/^(move spare_[^ ]+ [A-Z0-9]+ [^ ]+) spare_[0-9]+_lo$$/s//\1 -/' $(ECO_TRIAL_OUT)/eco.patch \
	  > $(ECO_TRIAL_BAD)/open_input.patch
	! cmp -s $(ECO_TRIAL_OUT)/eco.patch $(ECO_TRIAL_BAD)/open_input.patch
	ECO_BASE_DB=$(ECO_TRIAL_IN)/final.odb ECO_PATCH=$(ECO_TRIAL_BAD)/open_input.patch ECO_BUILD=$(ECO_TRIAL_BAD)/open_input \
	  ECO_REPORTS=$(ECO_TRIAL_BAD)/open_input $(PNR) flow/eco/apply.tcl > $(ECO_TRIAL_BAD)/open_input.log 2>&1; \
	  test $$? -ne 0
	grep -q "patch leaves inputs open: " $(ECO_TRIAL_BAD)/open_input.log
	$(BASE_BAD_INPUT) cell --master $(BASE_BAD_MASTER) --source $(FROZEN_BUILD)/final.def \
	  --out $(ECO_TRIAL_BAD)/moved.def > $(ECO_TRIAL_BAD)/moved.names
	python3 scripts/eco/routing_diff.py --base $(ECO_TRIAL_BAD)/moved.def --eco $(ECO_TRIAL_IN)/final.def \
	  --lef $(TECH_LEF) --patch $(ECO_TRIAL_IN)/eco.patch > $(ECO_TRIAL_BAD)/routing.log; test $$? -eq 1
	grep -q "^FAIL components differ" $(ECO_TRIAL_BAD)/routing.log
	$(BASE_BAD_INPUT) wire --layer met2 --patch $(ECO_TRIAL_IN)/eco.patch --source $(ECO_TRIAL_IN)/final.def \
	  --out $(ECO_TRIAL_BAD)/held.def > $(ECO_TRIAL_BAD)/held.names
	python3 scripts/eco/routing_diff.py --base $(FROZEN_BUILD)/final.def --eco $(ECO_TRIAL_BAD)/held.def \
	  --lef $(TECH_LEF) --patch $(ECO_TRIAL_IN)/eco.patch > $(ECO_TRIAL_BAD)/held.log; test $$? -eq 1
	grep -qF "FAIL $$(cat $(ECO_TRIAL_BAD)/held.names) was moved, but the patch does not touch it" \
	  $(ECO_TRIAL_BAD)/held.log
	$(BASE_BAD_INPUT) gds --master $(DESIGN) --layer 72/20 --source $(ECO_TRIAL_IN)/final.gds \
	  --out $(ECO_TRIAL_BAD)/met5.gds > $(ECO_TRIAL_BAD)/met5.names
	$(ECO_MASK_LIST) --base $(FROZEN_BUILD)/final.gds --eco $(ECO_TRIAL_BAD)/met5.gds > $(ECO_TRIAL_BAD)/masks.log; \
	  test $$? -eq 1
	test $$(grep -c "^FAIL" $(ECO_TRIAL_BAD)/masks.log) -eq 1
	grep -q "^FAIL layer 72/20 met5.drawing changed" $(ECO_TRIAL_BAD)/masks.log
	sed -E '0,/^    PORT$$/s//    PORT\n      LAYER met2 ;\n        RECT 0 0 1 1 ;/' $(FROZEN_BUILD)/handoff/$(DESIGN).lef \
	  > $(ECO_TRIAL_BAD)/abstract.lef
	$(ECO_ABSTRACT) $(FROZEN_BUILD)/handoff/$(DESIGN).lef $(ECO_TRIAL_BAD)/abstract.lef $(ECO_TRIAL_BAD)/abstract.txt \
	  > $(ECO_TRIAL_BAD)/abstract.log; test $$? -eq 1
	grep -q "^FAIL the abstract" $(ECO_TRIAL_BAD)/abstract.log
	$(call eco_digest_bad,$(ECO_TRIAL_IN)/final.def,$(ECO_TRIAL_IN)/final.gds,$(ECO_TRIAL_IN)/layout.digest,$(ECO_TRIAL_BAD)/digest)
	grep -h "^FAIL" $(ECO_TRIAL_LOGS:%=$(ECO_TRIAL_BAD)/%.log)
	grep -h "patch deletes\|patch leaves" $(ECO_TRIAL_BAD)/pins_left.log $(ECO_TRIAL_BAD)/open_input.log
