# COMMANDS
PNR_THREADS ?= 6
TOOL_THREADS ?= 2
export FLOW_HOOKS := tools/hooks
PNR := laypnr -no_init -no_splash -threads $(PNR_THREADS) -exit
VIEWER := openroad -no_init -no_splash -threads $(TOOL_THREADS) -exit

# SYNTHESIS
export SYNTH_THREADS := $(TOOL_THREADS)
export SYNTH_NETLIST := $(NETLIST)
export SYNTH_STAGES := $(BUILD)/synth_stages
export SYNTH_REPORTS := $(BUILD)/reports/synth

$(NETLIST): $(RTL) $(SDC) tools/synth.tcl flow/settings.mk $(BUILD)/views/done
	test -n "$(RTL)" && test -n "$(SDC)"
	mkdir -p $(LOGS) $(SYNTH_REPORTS)
	rm -rf $(SYNTH_STAGES)
	gatesyn tools/synth.tcl | tee $(LOGS)/synth.log
