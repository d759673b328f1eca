# COMMANDS
PNR_THREADS ?= 6
TOOL_THREADS ?= 2
export FLOW_HOOKS := tools/hooks
PNR := laypnr -no_init -no_splash -threads $(PNR_THREADS) -exit
FOUR_STATE_SIM = poppy sim -f $(1) --top $(2) --seed 1 --threads $(TOOL_THREADS)
ACTIVITY_SIM = poppy sim -f $(1) --top $(2) --seed 1 --threads $(TOOL_THREADS) --finish-step verilator --messages verilator --activity $(3) --activity-scope $(4) --activity-from $(5)
VIEWER := openroad -no_init -no_splash -threads $(TOOL_THREADS) -exit

# The collision check ends the bench with $finish and then raises $error in
# the same time step, so the rest of that step must still run for the error
# and the SRAM model's warning to be printed. Errors are reported in
# Verilator's wording (%Error), which the collision targets search for.
BENCH_SIM = poppy sim -f $(1) --top $(2) --seed 1 --threads $(TOOL_THREADS) \
  --finish-step verilator --messages verilator

# SYNTHESIS
export SYNTH_THREADS := $(TOOL_THREADS)
export SYNTH_NETLIST := $(NETLIST)
export SYNTH_STAGES := $(BUILD)/synth_stages
export SYNTH_REPORTS := $(BUILD)/reports/synth

$(STAMPS)/synth: $(RTL) $(SDC) tools/synth.tcl flow/settings.mk $(BUILD)/views/done FORCE
	$(stamp)

$(NETLIST): $(STAMPS)/synth
	test -n "$(RTL)" && test -n "$(SDC)"
	mkdir -p $(LOGS) $(SYNTH_REPORTS)
	rm -rf $(SYNTH_STAGES)
	gatesyn tools/synth.tcl | tee $(LOGS)/synth.log

# EQUIVALENCE
# eqcheck refuses a path through a symbolic link and inputs in its working
# folder, so it runs in the real build folder with its inputs one below.
# Scan is held off, and the scan outputs come off both sides.
EQ_NETLIST ?= $(BUILD)/place.v
EQ_DIR = $(realpath build)/$(DESIGN)/eqcheck
EQ_BUDGET_S ?= 3600

equivalence: $(EQ_NETLIST) $(NETLIST)
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in $(LOGS)
	gatesyn ref --top $(DESIGN) --lib $(SLOW_SC_LIB) $(foreach lib,$(MACRO_LIBS),--lib $(lib)) \
	  --unit-per-file --remove-port scan_out --findings $(EQ_DIR)/in/ref.found -o $(EQ_DIR)/in/ref.v -I rtl $(RTL)
	python3 flow/strip_ports.py --ports scan_out --in $(EQ_NETLIST) --out $(EQ_DIR)/in/net.v
	cp -r $(SYNTH_STAGES) $(EQ_DIR)/in/stages
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: '$(DESIGN)'" \
	  "verilog_design2_top: '$(DESIGN)'" \
	  "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(SLOW_SC_LIB) $(MACRO_LIBS),'$(realpath $(lib))'))]" \
	  "mode: replace" \
	  "golden_x: dont_care" \
	  "coarse_cells: true" \
	  "clock: [clk_core, clk_cfg, clk_rx, scan_clk]" \
	  "constants: {scan_en: 0}" \
	  "control_rule: off" \
	  "hints: ['in/stages']" \
	  "threads: $(TOOL_THREADS)" \
	  "budget_wall_s: $(EQ_BUDGET_S)" \
	  "report_json: report.json" > $(EQ_DIR)/job.yaml
	cd $(EQ_DIR) && eqcheck --config job.yaml | tee $(abspath $(LOGS))/eqcheck.log

.PHONY: eqcheck
eqcheck: equivalence
