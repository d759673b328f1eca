foreach lib $::env(SLACK_LIBS) {
  read_liberty $lib
}
read_verilog $::env(SLACK_NETLIST)
link_design $::env(DESIGN)
read_spef $::env(SLACK_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SLACK_SDC)

# PORT SLACK
# Worst setup and hold slack of the paths through each port.
set file [open $::env(SLACK_OUT) w]
foreach port [concat [all_inputs] [all_outputs]] {
  puts $file "[get_name $port] [get_property $port slack_max] [get_property $port slack_min]"
}
close $file
