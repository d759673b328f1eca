# SOURCES
# Kit cells and SRAMs are black boxes from their Liberty views.
foreach lib $::env(DUTY_LIBS) {
  yosys read_liberty -lib $lib
}
yosys read_slang --top $::env(DUTY_TOP) {*}$::env(DUTY_RTL)
yosys hierarchy -top $::env(DUTY_TOP)

# GENERIC REGISTERS
# Arrays become one register per element, and every hold multiplexer in
# front of a register becomes its enable, so each register keeps its load
# condition. Nothing is mapped to cells.
yosys proc
yosys opt_clean
yosys memory_collect
yosys memory_map
yosys opt
yosys opt_dff
yosys opt_clean
yosys rename -enumerate -pattern register_% {t:$*dff*}

# Latches and set-reset flops have no counter, so the run stops on one.
yosys select -assert-none {t:$*ff*} {t:$*latch*} {t:$sr} %u %u {t:$dff} {t:$dffe} {t:$sdff} {t:$sdffe} {t:$sdffce} {t:$adff} {t:$adffe} %u %u %u %u %u %u %d
yosys write_json $::env(DUTY_JSON)

# COUNTED REGISTERS
yosys techmap -map $::env(DUTY_MAP) {t:$*dff*}
yosys bwmuxmap
yosys write_verilog -noattr $::env(DUTY_NETLIST)
