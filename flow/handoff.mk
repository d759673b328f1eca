# VIEW SETTINGS
# One session per corner, each with its own libraries and extraction rules.
export VIEWS_DIR := $(BUILD)/handoff
export VIEW_THREADS = 2
MODEL_DIR := $(BUILD)/model_sdc
RCX_DIR = $(PDK_ROOT)/sky130A/libs.tech/openlane
TYPICAL_SC_LIB = $(SC_LIB_DIR)/sky130_fd_sc_hd__tt_025C_1v80.lib
VIEW_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
libs_ss_100C_1v60 = $(SLOW_SC_LIB) $(MACRO_LIBS)
libs_tt_025C_1v80 = $(TYPICAL_SC_LIB) $(MACRO_LIBS)
libs_ff_n40C_1v95 = $(FAST_SC_LIB) $(MACRO_LIBS)
rules_ss_100C_1v60 = $(RCX_DIR)/rules.openrcx.sky130A.max.calibre
rules_tt_025C_1v80 = $(RCX_DIR)/rules.openrcx.sky130A.nom.calibre
rules_ff_n40C_1v95 = $(RCX_DIR)/rules.openrcx.sky130A.min.calibre
.PHONY: views
views: $(VIEWS_DIR)/done

# HAND-OFF VIEWS
# The timing models are written from a copy of the SDC without its driving
# cells. The clock schedule goes beside it, where the SDC looks for it.
$(MODEL_DIR)/func.sdc: constraints/func.sdc constraints/clock_schedule.csv
	mkdir -p $(@D)
	sed '/^set_driving_cell/d' $< > $@
	cp constraints/clock_schedule.csv $(@D)
	! grep -q set_driving_cell $@

$(VIEWS_DIR)/$(DESIGN)_%.lib: $(BUILD)/final.odb $(MODEL_DIR)/func.sdc flow/route/views.tcl flow/route/cut_resistance.tcl
	mkdir -p $(@D)
	VIEW_CORNER=$* VIEW_LIBS="$(libs_$*)" VIEW_RULES=$(rules_$*) VIEW_SDC=$(MODEL_DIR)/func.sdc \
	  $(PNR) flow/route/views.tcl | tee $(LOGS)/views_$*.log

$(VIEWS_DIR)/$(DESIGN)_%.sdc: $(BUILD)/final.odb constraints/%.sdc flow/route/handoff.tcl
	mkdir -p $(@D)
	MODE=$* MODE_SDC=constraints/$*.sdc VIEW_LIBS="$(libs_tt_025C_1v80)" \
	  $(PNR) flow/route/handoff.tcl | tee $(LOGS)/handoff_$*.log

$(VIEWS_DIR)/$(DESIGN).v: $(BUILD)/final.v
	mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/done: $(VIEW_CORNERS:%=$(VIEWS_DIR)/$(DESIGN)_%.lib) \
  $(MODES:%=$(VIEWS_DIR)/$(DESIGN)_%.sdc) $(VIEWS_DIR)/$(DESIGN).v $(BUILD)/final.gds
	test -s $(VIEWS_DIR)/$(DESIGN).lef
	$(foreach corner,$(VIEW_CORNERS),test -s $(VIEWS_DIR)/$(DESIGN)_$(corner).spef &&) true
	ln -f $(BUILD)/final.gds $(VIEWS_DIR)/$(DESIGN).gds
	touch $@
