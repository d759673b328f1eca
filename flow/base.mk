# BASE LAYOUT
# The layout that this checkout builds is the base of any later revision in
# metal. Once a release has committed its digest of cells, pins, outline and
# base layers, the default goal holds every rebuild to it.
FROZEN_BUILD := $(BUILD)
BASE_RELEASE := 2.0
BASE_DIGEST := eco/base_$(BASE_RELEASE).digest
BASE_DIGEST_TOOL = python3 scripts/eco/base_digest.py
BASE_WORK = $(FROZEN_BUILD)/digest

# Files of the base layout that a revision reads
BASE_CORNERS = ss_100C_1v60 ff_n40C_1v95
BASE_FILES = $(FROZEN_BUILD)/final.odb $(FROZEN_BUILD)/final.def $(FROZEN_BUILD)/final.v $(FROZEN_BUILD)/final.gds \
  $(BASE_CORNERS:%=$(FROZEN_BUILD)/handoff/$(DESIGN)_%.spef) $(FROZEN_BUILD)/handoff/$(DESIGN).lef

.PHONY: all base base-digest base-digest-update base-digest-bad

all: $(if $(wildcard $(BASE_DIGEST)),base-digest,base)

base: $(BASE_FILES)

# DIGEST
# base-digest-update writes the committed digest from the recorded run's layout.
BASE_COMPARE = $(BASE_DIGEST_TOOL) --top $(DESIGN) --against $(BASE_DIGEST)

base-digest: base
	test -f $(BASE_DIGEST) || { echo "FAIL $(BASE_DIGEST) is missing"; exit 1; }
	mkdir -p $(BASE_WORK)
	$(BASE_COMPARE) --def $(FROZEN_BUILD)/final.def --gds $(FROZEN_BUILD)/final.gds --out $(BASE_WORK)/base.digest

base-digest-update: base
	$(BASE_DIGEST_TOOL) --top $(DESIGN) --def $(FROZEN_BUILD)/final.def --gds $(FROZEN_BUILD)/final.gds --out $(BASE_DIGEST)

# BAD INPUTS
# Copies of the base with one cell moved by a site, two abutting fill cells
# of different widths exchanged, one pin moved by a site, one diffusion
# shape moved by 5 nm, and the DEF cut off inside its components. Each
# must be refused, and the first four must name what changed.
BASE_BAD = $(BASE_WORK)/bad
BASE_BAD_INPUT = python3 scripts/eco/base_bad_inputs.py
BASE_BAD_MASTER = sky130_fd_sc_hd__inv_2

base-digest-bad: base
	test -f $(BASE_DIGEST) || { echo "FAIL $(BASE_DIGEST) is missing"; exit 1; }
	rm -rf $(BASE_BAD)
	mkdir -p $(BASE_BAD)
	$(BASE_BAD_INPUT) cell --master $(BASE_BAD_MASTER) --source $(FROZEN_BUILD)/final.def --out $(BASE_BAD)/cell.def \
	  > $(BASE_BAD)/cell.names
	$(BASE_COMPARE) --def $(BASE_BAD)/cell.def --gds $(FROZEN_BUILD)/final.gds --out $(BASE_BAD)/cell.digest \
	  > $(BASE_BAD)/cell.log; test $$? -eq 1
	grep -qF "FAIL component $$(cat $(BASE_BAD)/cell.names) differs" $(BASE_BAD)/cell.log
	$(BASE_BAD_INPUT) fill --source $(FROZEN_BUILD)/final.def --out $(BASE_BAD)/fill.def > $(BASE_BAD)/fill.names
	$(BASE_COMPARE) --def $(BASE_BAD)/fill.def --gds $(FROZEN_BUILD)/final.gds --out $(BASE_BAD)/fill.digest \
	  > $(BASE_BAD)/fill.log; test $$? -eq 1
	for name in $$(cat $(BASE_BAD)/fill.names); do \
	  grep -qF "FAIL component $$name differs" $(BASE_BAD)/fill.log || exit 1; done
	$(BASE_BAD_INPUT) pin --source $(FROZEN_BUILD)/final.def --out $(BASE_BAD)/pin.def > $(BASE_BAD)/pin.names
	$(BASE_COMPARE) --def $(BASE_BAD)/pin.def --gds $(FROZEN_BUILD)/final.gds --out $(BASE_BAD)/pin.digest \
	  > $(BASE_BAD)/pin.log; test $$? -eq 1
	grep -qF "FAIL pin $$(cat $(BASE_BAD)/pin.names): " $(BASE_BAD)/pin.log
	$(BASE_BAD_INPUT) gds --master $(BASE_BAD_MASTER) --layer 65/20 --source $(FROZEN_BUILD)/final.gds \
	  --out $(BASE_BAD)/shape.gds > $(BASE_BAD)/shape.names
	$(BASE_COMPARE) --def $(FROZEN_BUILD)/final.def --gds $(BASE_BAD)/shape.gds --out $(BASE_BAD)/shape.digest \
	  > $(BASE_BAD)/shape.log; test $$? -eq 1
	grep -q "^FAIL GDS layer 65/20 diff.drawing differs" $(BASE_BAD)/shape.log
	grep -q "^FAIL GDS cell $(BASE_BAD_MASTER) differs" $(BASE_BAD)/shape.log
	grep -q "^FAIL GDS cell $(DESIGN) differs" $(BASE_BAD)/shape.log
	head -n 300000 $(FROZEN_BUILD)/final.def > $(BASE_BAD)/cut.def
	$(BASE_COMPARE) --def $(BASE_BAD)/cut.def --gds $(FROZEN_BUILD)/final.gds --out $(BASE_BAD)/cut.digest \
	  > $(BASE_BAD)/cut.log; test $$? -eq 2
	grep -q "^FAIL base digest can't be made: no END COMPONENTS" $(BASE_BAD)/cut.log
	grep -h "^FAIL" $(BASE_BAD)/*.log
