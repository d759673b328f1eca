# POWER ANALYSIS
# The analysis reads a routed layout and the sign-off's run on it: the
# typical parasitics, the workload activity, and the power folder, whose
# total the classes must meet.
POWER_DIR ?= build/power
POWER_LAYOUT ?= $(BUILD)
POWER_SIGNOFF ?= build/signoff/$(notdir $(BUILD))
POWER_SCRIPTS := scripts/power
POWER_CASES := tests/cases/power
POWER_LIMITS := signoff/$(DESIGN).limits.toml
POWER_TOLERANCE_MW ?= 0.01
POWER_STA := openroad -no_init -no_splash -threads $(TOOL_THREADS) -exit

# The SRAM views of the sign-off's power run, whose read arcs are
# combinational. With the kit's falling-edge arcs the analysis loses the
# annotated activity of the SRAM outputs and of the pins behind them.
POWER_MACRO_LIBS = $(wildcard $(POWER_SIGNOFF)/power/*.lib)
POWER_LIBS = $(TYPICAL_SC_LIB) $(POWER_MACRO_LIBS)
POWER_LEFS = $(TECH_LEF) $(CELL_LEF) $(MACROS:%=$(POWER_LAYOUT)/views/%.lef)

.PHONY: power-breakdown power-breakdown-bad power-ingest power-ingest-bad power-duty power-duty-bad

# Analysis of the layout with activity $(1) into folder $(2)
define power_analysis
	test -n "$(POWER_MACRO_LIBS)" || { echo "no SRAM Liberty in $(POWER_SIGNOFF)/power"; exit 2; }
	mkdir -p $(2)
	rm -f $(2)/analysis.txt
	POWER_LEFS="$(POWER_LEFS)" POWER_LIBS="$(POWER_LIBS)" POWER_DEF=$(POWER_LAYOUT)/final.def \
	  POWER_SPEF=$(POWER_SIGNOFF)/parasitics/tt_025C_1v80.spef POWER_PORTS_SDC=$(POWER_SIGNOFF)/power/ports.sdc \
	  POWER_ACTIVITY=$(1) POWER_OUT=$(2) $(POWER_STA) $(POWER_SCRIPTS)/analysis.tcl > $(2)/analysis.log 2>&1; \
	  rc=$$?; grep -v '^\[INFO\|^\[WARNING ODB' $(2)/analysis.log | tail -n 8; \
	  test $$rc -eq 0 && grep -q '^ANALYSIS DONE' $(2)/analysis.log
endef

# BREAKDOWN
power-breakdown:
	$(call power_analysis,$(POWER_SIGNOFF)/activity/activity.tcl,$(POWER_DIR)/workload)
	python3 $(POWER_SCRIPTS)/breakdown.py --analysis $(POWER_DIR)/workload --limits $(POWER_LIMITS) \
	  --signoff-power $(POWER_SIGNOFF)/power --tolerance-mw $(POWER_TOLERANCE_MW) --label workload \
	  --out $(POWER_DIR)/workload/tables

# A sign-off total that the classes miss by 1 mW, and an activity that
# leaves a tenth of the pins unannotated, must each fail.
power-breakdown-bad:
	mkdir -p $(POWER_DIR)/bad
	for case in breakdown_total breakdown_activity; do \
	  python3 $(POWER_SCRIPTS)/breakdown.py --analysis $(POWER_CASES)/$$case/analysis --limits $(POWER_CASES)/limits.toml \
	    --signoff-power $(POWER_CASES)/$$case/signoff/power --tolerance-mw $(POWER_TOLERANCE_MW) --label $$case \
	    --out $(POWER_DIR)/bad/$$case > $(POWER_DIR)/bad/$$case.log; \
	  rc=$$?; cat $(POWER_DIR)/bad/$$case.log; test $$rc -eq 1 || exit 1; \
	done
	grep -q '^classes .* against sign-off total .* FAIL$$' $(POWER_DIR)/bad/breakdown_total.log
	grep -q '^annotated pins 0.9.* FAIL$$' $(POWER_DIR)/bad/breakdown_activity.log

# INGEST-ONLY ACTIVITY
# The stimulus runs on the routed netlist with the kit's cell models and the
# bench's SRAM models. Activity is taken after the warm-up, once windows
# complete and are dropped in every slot. The simulator command with
# activity comes from the tools include as a function of the file list, the
# top, the activity file, the scope and the start in ps.
POWER_INGEST_DIR = $(POWER_DIR)/ingest
POWER_INGEST_WARMUP_US := 600
POWER_INGEST_MEASURE_US := 2308
POWER_INGEST_TB := tests/power/ingest_tb.sv

define ingest_sources
	mkdir -p $(1)
	printf '`timescale 1ns/1ps\n`define FUNCTIONAL\n`define UNIT_DELAY\n' > $(1)/defines.v
	printf '%s\n' $(1)/defines.v $(SRAM_MODELS) $(BENCH_CELLS) $(POWER_LAYOUT)/final.v $(POWER_INGEST_TB) > $(1)/sources.f
endef

power-ingest: $(SRAM_MODELS) $(POWER_INGEST_TB)
	test -n "$(call ACTIVITY_SIM,list,top,file,scope,0)" || { echo "ACTIVITY_SIM is not defined"; exit 2; }
	$(call ingest_sources,$(POWER_INGEST_DIR))
	rm -f $(POWER_INGEST_DIR)/ingest.saif
	$(call ACTIVITY_SIM,$(POWER_INGEST_DIR)/sources.f,ingest_tb,$(POWER_INGEST_DIR)/ingest.saif,ingest_tb.dut,$(POWER_INGEST_WARMUP_US)000000) \
	  +warmup_us=$(POWER_INGEST_WARMUP_US) +measure_us=$(POWER_INGEST_MEASURE_US) > $(POWER_INGEST_DIR)/run.log 2>&1; \
	  rc=$$?; grep -v 'warning' $(POWER_INGEST_DIR)/run.log | tail -n 6; test $$rc -eq 0 && grep -q '^INGEST PASS' $(POWER_INGEST_DIR)/run.log
	python3 $(POWER_SCRIPTS)/saif_activity.py --saif $(POWER_INGEST_DIR)/ingest.saif --scope ingest_tb/dut \
	  --out $(POWER_INGEST_DIR)/activity.tsv
	$(call power_analysis,$(POWER_INGEST_DIR)/activity.tsv,$(POWER_INGEST_DIR))
	python3 $(POWER_SCRIPTS)/breakdown.py --analysis $(POWER_INGEST_DIR) --limits $(POWER_LIMITS) \
	  --tolerance-mw $(POWER_TOLERANCE_MW) --label ingest-only --out $(POWER_INGEST_DIR)/tables

# The stimulus must fail with table 0 enabled, which admits bursts, and with
# carrier 7 disabled, which stores no sample of it. A SAIF file without the
# design's scope must be refused.
POWER_INGEST_BAD := table_enable=1 carriers=7F

power-ingest-bad: $(SRAM_MODELS) $(POWER_INGEST_TB)
	test -n "$(call BENCH_SIM,list,top)" || { echo "BENCH_SIM is not defined"; exit 2; }
	$(call ingest_sources,$(POWER_DIR)/bad/ingest)
	for case in $(POWER_INGEST_BAD); do \
	  $(call BENCH_SIM,$(POWER_DIR)/bad/ingest/sources.f,ingest_tb) +warmup_us=600 +measure_us=300 +$$case \
	    > $(POWER_DIR)/bad/ingest/$$case.log 2>&1; grep -v 'warning' $(POWER_DIR)/bad/ingest/$$case.log | tail -n 4; \
	  grep -q '^INGEST FAIL' $(POWER_DIR)/bad/ingest/$$case.log || exit 1; \
	done
	grep -q '^ERROR: carrier 0 RECORD_COUNT' $(POWER_DIR)/bad/ingest/table_enable=1.log
	grep -q '^ERROR: carrier 7 DROP_COUNT 0x00000000' $(POWER_DIR)/bad/ingest/carriers=7F.log
	! grep -q '^ERROR: carrier [0-6] DROP_COUNT' $(POWER_DIR)/bad/ingest/carriers=7F.log
	python3 $(POWER_SCRIPTS)/saif_activity.py --saif $(POWER_CASES)/saif_scope/activity.saif --scope ingest_tb/dut \
	  --out $(POWER_DIR)/bad/saif_scope.tsv; test $$? -eq 2

# DUTY TABLES
# The RTL becomes a generic netlist whose registers keep their enables, and
# each register counts the edges at which it loads in the bench's workload
# run. The four-state simulator spreads unknowns through the generic
# multiplexers where the RTL's if statements do not, and the workload run
# failed on an unknown sb_valid, so this run is two-state, in Verilator, as
# the sign-off's bench runs.
POWER_DUTY_DIR = $(POWER_DIR)/duty
POWER_RTL ?= $(RTL)
POWER_DUTY_TOOLS := $(POWER_SCRIPTS)/duty_netlist.tcl $(POWER_SCRIPTS)/duty_map.v $(POWER_SCRIPTS)/duty_register.sv \
  $(POWER_SCRIPTS)/sram_duty.sv $(POWER_SCRIPTS)/duty_table.py

power-duty: $(POWER_RTL) $(BENCH_FILES) $(SRAM_MODELS) $(POWER_DUTY_TOOLS)
	mkdir -p $(POWER_DUTY_DIR)
	rm -f $(POWER_DUTY_DIR)/counted.v $(POWER_DUTY_DIR)/run.log
	DUTY_LIBS="$(TYPICAL_SC_LIB) $(MACROS:%=$(POWER_LAYOUT)/views/%.lib)" DUTY_TOP=$(DESIGN) DUTY_RTL="$(POWER_RTL)" \
	  DUTY_JSON=$(POWER_DUTY_DIR)/generic.json DUTY_MAP=$(POWER_SCRIPTS)/duty_map.v DUTY_NETLIST=$(POWER_DUTY_DIR)/counted.v \
	  yosys -q -l $(POWER_DUTY_DIR)/netlist.log -c $(POWER_SCRIPTS)/duty_netlist.tcl > /dev/null
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	  -DFUNCTIONAL -DUNIT_DELAY= --top-module $(BENCH_TOP) --Mdir $(POWER_DUTY_DIR)/obj -o bench -j $(TOOL_THREADS) \
	  $(SRAM_MODELS) $(BENCH_CELLS) $(POWER_DUTY_DIR)/counted.v $(POWER_SCRIPTS)/duty_register.sv \
	  $(POWER_SCRIPTS)/sram_duty.sv $(BENCH_FILES) > $(POWER_DUTY_DIR)/build.log 2>&1
	$(POWER_DUTY_DIR)/obj/bench +test=workload +period_ns=$(BENCH_PERIOD) > $(POWER_DUTY_DIR)/run.log 2>&1
	python3 $(POWER_SCRIPTS)/duty_table.py --json $(POWER_DUTY_DIR)/generic.json --log $(POWER_DUTY_DIR)/run.log \
	  --rtl $(POWER_RTL) --top $(DESIGN) --banks $(POWER_DUTY_DIR)/banks.csv --srams $(POWER_DUTY_DIR)/srams.csv

# A run that failed, and a run in which one register printed no counts,
# must each be refused.
power-duty-bad:
	mkdir -p $(POWER_DIR)/bad
	for case in duty_failed duty_missing; do \
	  python3 $(POWER_SCRIPTS)/duty_table.py --json $(POWER_CASES)/$$case/generic.json --log $(POWER_CASES)/$$case/run.txt \
	    --rtl $(POWER_CASES)/$$case/top.sv --top top --banks $(POWER_DIR)/bad/$$case.csv --srams $(POWER_DIR)/bad/$$case.srams.csv \
	    > $(POWER_DIR)/bad/$$case.log; rc=$$?; cat $(POWER_DIR)/bad/$$case.log; test $$rc -eq 2 || exit 1; \
	done
	grep -q 'did not end with BENCH PASS' $(POWER_DIR)/bad/duty_failed.log
	grep -q 'registers without counts' $(POWER_DIR)/bad/duty_missing.log
