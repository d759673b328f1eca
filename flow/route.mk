# ROUTING SETTINGS
ROUTE_INPUT ?= $(BUILD)/cts.odb
export ROUTE_INPUT
export MIN_CLOCK_LAYER = met3
# met1 keeps a tenth of its tracks for the detailed router. With 0.15 the
# global route overflowed by one track in the dense logic south of the array.
export ROUTE_LAYER_ADJUSTMENTS = met1:0.10 met2:0 met3:0 met4:0
export ROUTE_HOLD_MARGIN = 0.15
export ROUTE_THREADS = 6
export ROUTE_ITERATIONS = 64
export ROUTE_SEED = 1
export EXCLUDED_CELLS = $(PDK_ROOT)/sky130A/libs.tech/openlane/sky130_fd_sc_hd/drc_exclude.cells
export DIODE_CELL = sky130_fd_sc_hd__diode_2
export ANTENNA_MARGIN = 30
export FILL_CELLS = sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 \
  sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1

# ECO SETTINGS
# Repair on the extracted layout keeps a smaller capacitance margin than at
# global route, since its parasitics are the ones that sign-off reads. Slew
# keeps the full margin: sign-off read 1.002 ns on a 620 um scan_en net to
# the sample capture registers, where this repair had seen it under 0.9 ns.
ECO_DIR := $(BUILD)/eco
export ECO_SPEF_SLOW := $(ECO_DIR)/ss_100C_1v60.spef
export ECO_SPEF_FAST := $(ECO_DIR)/ff_n40C_1v95.spef
export ECO_SLEW_MARGIN = 20
export ECO_CAP_MARGIN = 10
export ECO_HOLD_MARGIN = 0.02
# The clock trim chooses among the tree's pad cells and a few more delay
# cells, and sizes the last buffer before each SRAM clock pin. A clkbuf_1 there
# gave the pin 154 ps of slew at typical, over the 150 ps limit.
export CLOCK_TRIM_MASTERS = $(CLOCK_PAD_MASTERS) sky130_fd_sc_hd__clkdlybuf4s18_2 \
  sky130_fd_sc_hd__clkdlybuf4s25_1 sky130_fd_sc_hd__clkdlybuf4s50_1
export CLOCK_END_MASTERS = sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8 \
  sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_2
export CUT_RESISTANCE_LEF = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef

# GDS SETTINGS
KLAYOUT_TECH = $(PLATFORM_DIR)/sky130hd.lyt
CELL_GDS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
MACRO_GDS = $(MACROS:%=$(SRAM_DIR)/gds/%.gds)

MODES = func shift
TIMING_CORNERS = ss_100C_1v60 ff_n40C_1v95
ROUTED_IMAGE := doc/images/routed.png
ROUTED_IMAGE_WIDTH = 800
PROJECT_CHECKS ?= checks

.PHONY: route gds timing-routed sram-reads sram-reads-bad image-routed signoff project-checks

route: $(BUILD)/final.odb
gds: $(BUILD)/final.gds
image-routed: $(ROUTED_IMAGE)
timing-routed: $(foreach mode,$(MODES),$(foreach corner,$(TIMING_CORNERS),$(REPORTS)/final_$(mode)_$(corner).rpt))

# GLOBAL ROUTE
$(STAMPS)/groute: $(ROUTE_INPUT) flow/route/groute.tcl flow/route.mk $(wildcard $(FLOW_HOOKS)/*.tcl) FORCE
	$(stamp)

$(BUILD)/groute.odb: $(STAMPS)/groute
	mkdir -p $(LOGS) $(REPORTS)
	$(PNR) flow/route/groute.tcl | tee $(LOGS)/groute.log

# DETAILED ROUTE
$(STAMPS)/droute: $(BUILD)/groute.odb flow/route/droute.tcl FORCE
	$(stamp)

$(BUILD)/droute.odb: $(STAMPS)/droute
	$(PNR) flow/route/droute.tcl | tee $(LOGS)/droute.log

# ECO
# Parasitics of the routed layout, each corner in a session of its own.
$(STAMPS)/extract: $(BUILD)/droute.odb flow/route/extract.tcl flow/route/cut_resistance.tcl FORCE
	$(stamp)

$(ECO_DIR)/%.spef: $(STAMPS)/extract
	mkdir -p $(@D)
	EXTRACT_CORNER=$* EXTRACT_RULES=$(rules_$*) EXTRACT_SPEF=$@ \
	  $(PNR) flow/route/extract.tcl | tee $(LOGS)/extract_$*.log

$(STAMPS)/eco: $(BUILD)/droute.odb $(ECO_SPEF_SLOW) $(ECO_SPEF_FAST) flow/route/eco.tcl flow/route/clock_trim.tcl \
  flow/cts/capture.tcl flow/cts/latency.tcl $(CLOCK_SCHEDULE) flow/settings.mk flow/route.mk FORCE
	$(stamp)

$(BUILD)/eco.odb: $(STAMPS)/eco
	$(PNR) flow/route/eco.tcl | tee $(LOGS)/eco.log

# FILL AND RESULTS
$(STAMPS)/finish: $(BUILD)/eco.odb flow/route/finish.tcl flow/route/opens.tcl flow/route/split_nets.py \
  flow/route/reroute.tcl $(wildcard $(FLOW_HOOKS)/*.tcl) FORCE
	$(stamp)

# The open extractor, as the sign-off uses it, reads the layout back from the
# DEF and has left a net that is whole by metal in two parts. Such nets are
# routed again once, and those that stay split are listed in
# reports/split_nets.txt for the pending list.
OPENS = OPENS_DEF=$(BUILD)/final.def OPENS_RULES=$(rules_ss_100C_1v60) OPENS_SPEF=$(BUILD)/opens.spef \
  $(VIEWER) flow/route/opens.tcl > $(LOGS)/opens.log && python3 flow/route/split_nets.py $(BUILD)/opens.spef

$(BUILD)/final.odb: $(STAMPS)/finish
	$(PNR) flow/route/finish.tcl | tee $(LOGS)/finish.log
	$(OPENS) > $(REPORTS)/split_nets.txt
	if [ -s $(REPORTS)/split_nets.txt ]; then \
	  SPLIT_NETS=$(REPORTS)/split_nets.txt $(PNR) flow/route/reroute.tcl | tee $(LOGS)/reroute.log && \
	  $(OPENS) > $(REPORTS)/split_nets.txt; fi
	if [ -s $(REPORTS)/split_nets.txt ]; then echo "split for the open extractor:" $$(cat $(REPORTS)/split_nets.txt); fi
	rm -f $(BUILD)/opens.spef

$(BUILD)/final.def $(BUILD)/final.v: $(BUILD)/final.odb

# GDS
$(STAMPS)/gds: $(BUILD)/final.def flow/route/gds.py $(MACRO_LEFS) FORCE
	$(stamp)

$(BUILD)/final.gds: $(STAMPS)/gds
	python3 flow/route/gds.py --def $(BUILD)/final.def --top $(DESIGN) --technology $(KLAYOUT_TECH) \
	  --lef $(abspath $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)) \
	  --gds $(CELL_GDS) $(MACRO_GDS) --out $@ | tee $(LOGS)/gds.log


# ROUTED TIMING
# Each mode and corner in a session of its own, on the full SDC and the
# corner's own parasitics. The hand-off folder is set in flow/handoff.mk,
# which make reads after this file, so these prerequisites are expanded a
# second time. Expanded once, they named a library at the file system root.
.SECONDEXPANSION:
$(REPORTS)/final_func_%.rpt: $$(VIEWS_DIR)/$(DESIGN)_%.spef $(BUILD)/final.odb constraints/func.sdc flow/route/timing.tcl
	MODE=func MODE_SDC=constraints/func.sdc VIEW_CORNER=$* VIEW_LIBS="$(libs_$*)" \
	  $(PNR) flow/route/timing.tcl | tee $(LOGS)/timing_func_$*.log

$(REPORTS)/final_shift_%.rpt: $$(VIEWS_DIR)/$(DESIGN)_%.spef $(BUILD)/final.odb constraints/shift.sdc flow/route/timing.tcl
	MODE=shift MODE_SDC=constraints/shift.sdc VIEW_CORNER=$* VIEW_LIBS="$(libs_$*)" \
	  $(PNR) flow/route/timing.tcl | tee $(LOGS)/timing_shift_$*.log

# SRAM READS
# Setup slack of every SRAM read port in func at ss, on the hand-off
# parasitics of the slow corner. Fails where a port keeps under 3.0 ns.
SRAM_READS_SPEF = $(BUILD)/handoff/$(DESIGN)_ss_100C_1v60.spef
SRAM_READS = VIEW_SPEF=$(SRAM_READS_SPEF) VIEW_CORNER=ss_100C_1v60 MODE_SDC=constraints/func.sdc \
  $(PNR) flow/route/sram_reads.tcl

sram-reads: $(BUILD)/final.odb $(SRAM_READS_SPEF) $(SLOW_LIBS) flow/route/sram_reads.tcl flow/cts/capture.tcl
	mkdir -p $(LOGS) $(REPORTS)
	$(SRAM_READS) | tee $(LOGS)/sram_reads.log

# The same table with one capture register of the first sample SRAM moved to
# the far corner of the core, on placement estimates, must fail on that port.
SRAM_READS_BAD_PORT = u_sample_store.u_bank0.u_macro/dout1
sram-reads-bad: $(BUILD)/final.odb $(SLOW_LIBS) flow/route/sram_reads.tcl flow/cts/capture.tcl
	mkdir -p $(LOGS) $(REPORTS)/bad
	SRAM_READS_BAD=$(SRAM_READS_BAD_PORT) REPORTS=$(REPORTS)/bad $(SRAM_READS) > $(LOGS)/sram_reads_bad.log 2>&1; \
	  status=$$?; grep "^FAIL\|^bad input" $(LOGS)/sram_reads_bad.log; \
	  test $$status -ne 0 && grep -q "^bad input: " $(LOGS)/sram_reads_bad.log && \
	  grep -q "^FAIL $(SRAM_READS_BAD_PORT):" $(LOGS)/sram_reads_bad.log

# PICTURE
$(ROUTED_IMAGE): $(BUILD)/final.def flow/route/image.tcl
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen IMAGE=$@ IMAGE_WIDTH=$(ROUTED_IMAGE_WIDTH) DEF=$< $(VIEWER) flow/route/image.tcl | tee $(LOGS)/image_routed.log

# SIGN-OFF
# Every stage is rebuilt from the sources, so nothing from an earlier run
# reaches the verdict. The default goal holds the layout to the base digest
# where a release has committed one. The project's checks run beside the
# sign-off command, and even when its verdict fails.
SIGNOFF_ARGS ?=
SIGNOFF_LOGS = build/signoff_logs

signoff:
	rm -rf $(BUILD) $(ECO_SOURCE_DIR) $(SIGNOFF_LOGS)
	$(MAKE) synth all views
	mkdir -p $(SIGNOFF_LOGS)
	status=0; \
	  signoff run signoff/$(DESIGN).toml $(SIGNOFF_ARGS) > $(SIGNOFF_LOGS)/$(DESIGN).log 2>&1 & run=$$!; \
	  $(MAKE) project-checks > $(SIGNOFF_LOGS)/checks.log 2>&1 || status=1; \
	  wait $$run || status=1; \
	  cat $(SIGNOFF_LOGS)/$(DESIGN).log $(SIGNOFF_LOGS)/checks.log; exit $$status

# The project's own checks after the sign-off command, on this layout
project-checks:
	$(MAKE) -k $(PROJECT_CHECKS)

# The split net finder must list the one split net of its bad input.
.PHONY: split-nets-bad
split-nets-bad:
	mkdir -p $(LOGS)
	python3 flow/route/split_nets.py tests/cases/checks/split_net/final.spef --fail > $(LOGS)/split_nets_bad.log; test $$? -eq 1
	test "$$(cat $(LOGS)/split_nets_bad.log)" = n2
