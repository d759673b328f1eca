# BASE SETTINGS
# Release 1.3 is a metal-only change on the layout of release 1.2. That
# layout is rebuilt from the release commit's own files by its own Makefile
# and held to a committed digest of its cells, pins, outline and base layers.
BASE_COMMIT := d21b1fd
BASE_DIR := build/base
BASE_SOURCE = $(BASE_DIR)/source
BASE_BUILD = $(BASE_SOURCE)/build/$(DESIGN)
BASE_DIGEST := eco/base_1.2.digest
BASE_DIGEST_TOOL = python3 scripts/eco/base_digest.py

# Files of the base that the change reads, as paths inside the copy
BASE_CORNERS = ss_100C_1v60 ff_n40C_1v95
BASE_TARGETS = build/$(DESIGN)/final.odb build/$(DESIGN)/final.gds \
  $(BASE_CORNERS:%=build/$(DESIGN)/handoff/$(DESIGN)_%.spef) build/$(DESIGN)/handoff/$(DESIGN).lef

# The copy builds in an environment of its own, so that nothing this
# Makefile exports (RTL, SDC, BUILD_DIR and the flow settings) reaches it,
# and with an empty home folder. Its make gets none of this make's flags
# either, so make -n still builds the base.
BASE_HOME = $(abspath $(BASE_DIR))/home
BASE_MAKE = env -i PATH="$$PATH" LANG="$$LANG" HOME=$(BASE_HOME) PDK_ROOT=$(PDK_ROOT) FLOW_HOME=$(FLOW_HOME) \
  $(MAKE) -C $(BASE_SOURCE)

.PHONY: base base-digest base-digest-update base-digest-bad

# EXTRACTION
# The stamp holds the tree id of the release commit and is rewritten only
# when that id changes, so the copy is extracted again only then.
$(BASE_DIR)/tree: FORCE
	@mkdir -p $(@D)
	@tree=$$(git rev-parse --verify --quiet "$(BASE_COMMIT)^{tree}") || \
	  { echo "FAIL base: commit $(BASE_COMMIT) can't be read here (a shallow clone or a copy without .git)"; exit 1; }; \
	  echo $$tree > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

# tar keeps the commit's file dates, so the copy's Makefile is touched to
# stand newer than the stamp.
$(BASE_SOURCE)/Makefile: $(BASE_DIR)/tree
	rm -rf $(BASE_SOURCE)
	mkdir -p $(BASE_SOURCE)
	git archive --format=tar $(BASE_COMMIT) | tar -x -C $(BASE_SOURCE)
	test -f $@ && touch $@

# BASE LAYOUT
# The routed layout, its GDS and the hand-off parasitics of the slow and
# fast corners, which the change's base slack tables read. The copy's own
# content stamps decide what it rebuilds.
base: $(BASE_SOURCE)/Makefile
	rm -rf $(BASE_HOME)
	mkdir -p $(BASE_HOME)
	$(BASE_MAKE) $(BASE_TARGETS)

# DIGEST
# base-digest-update writes the committed digest from the rebuilt base.
BASE_COMPARE = $(BASE_DIGEST_TOOL) --top $(DESIGN) --against $(BASE_DIGEST)

base-digest: base
	$(BASE_COMPARE) --def $(BASE_BUILD)/final.def --gds $(BASE_BUILD)/final.gds --out $(BASE_DIR)/base.digest

base-digest-update: base
	$(BASE_DIGEST_TOOL) --top $(DESIGN) --def $(BASE_BUILD)/final.def --gds $(BASE_BUILD)/final.gds --out $(BASE_DIGEST)

# BAD INPUTS
# Copies of the base with one cell moved by a site, two abutting fill cells
# of different widths exchanged, one pin moved by a site, one diffusion
# shape moved by 5 nm, and the DEF cut off inside its components. Each
# must be refused, and the first four must name what changed.
BASE_BAD = $(BASE_DIR)/bad
BASE_BAD_INPUT = python3 scripts/eco/base_bad_inputs.py
BASE_BAD_MASTER = sky130_fd_sc_hd__inv_2

base-digest-bad: base
	rm -rf $(BASE_BAD)
	mkdir -p $(BASE_BAD)
	$(BASE_BAD_INPUT) cell --master $(BASE_BAD_MASTER) --source $(BASE_BUILD)/final.def --out $(BASE_BAD)/cell.def \
	  > $(BASE_BAD)/cell.names
	$(BASE_COMPARE) --def $(BASE_BAD)/cell.def --gds $(BASE_BUILD)/final.gds --out $(BASE_BAD)/cell.digest \
	  > $(BASE_BAD)/cell.log; test $$? -eq 1
	grep -qF "FAIL component $$(cat $(BASE_BAD)/cell.names) differs" $(BASE_BAD)/cell.log
	$(BASE_BAD_INPUT) fill --source $(BASE_BUILD)/final.def --out $(BASE_BAD)/fill.def > $(BASE_BAD)/fill.names
	$(BASE_COMPARE) --def $(BASE_BAD)/fill.def --gds $(BASE_BUILD)/final.gds --out $(BASE_BAD)/fill.digest \
	  > $(BASE_BAD)/fill.log; test $$? -eq 1
	for name in $$(cat $(BASE_BAD)/fill.names); do \
	  grep -qF "FAIL component $$name differs" $(BASE_BAD)/fill.log || exit 1; done
	$(BASE_BAD_INPUT) pin --source $(BASE_BUILD)/final.def --out $(BASE_BAD)/pin.def > $(BASE_BAD)/pin.names
	$(BASE_COMPARE) --def $(BASE_BAD)/pin.def --gds $(BASE_BUILD)/final.gds --out $(BASE_BAD)/pin.digest \
	  > $(BASE_BAD)/pin.log; test $$? -eq 1
	grep -qF "FAIL pin $$(cat $(BASE_BAD)/pin.names): " $(BASE_BAD)/pin.log
	$(BASE_BAD_INPUT) gds --master $(BASE_BAD_MASTER) --layer 65/20 --source $(BASE_BUILD)/final.gds \
	  --out $(BASE_BAD)/shape.gds > $(BASE_BAD)/shape.names
	$(BASE_COMPARE) --def $(BASE_BUILD)/final.def --gds $(BASE_BAD)/shape.gds --out $(BASE_BAD)/shape.digest \
	  > $(BASE_BAD)/shape.log; test $$? -eq 1
	grep -q "^FAIL GDS layer 65/20 diff.drawing differs" $(BASE_BAD)/shape.log
	grep -q "^FAIL GDS cell $(BASE_BAD_MASTER) differs" $(BASE_BAD)/shape.log
	grep -q "^FAIL GDS cell $(DESIGN) differs" $(BASE_BAD)/shape.log
	head -n 300000 $(BASE_BUILD)/final.def > $(BASE_BAD)/cut.def
	$(BASE_COMPARE) --def $(BASE_BAD)/cut.def --gds $(BASE_BUILD)/final.gds --out $(BASE_BAD)/cut.digest \
	  > $(BASE_BAD)/cut.log; test $$? -eq 2
	grep -q "^FAIL base digest can't be made: no END COMPONENTS" $(BASE_BAD)/cut.log
	grep -h "^FAIL" $(BASE_BAD)/*.log
