foreach lib $::env(SLACK_LIBS) {
  read_liberty $lib
}
read_verilog $::env(SLACK_NETLIST)
link_design $::env(DESIGN)
read_spef $::env(SLACK_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SLACK_SDC)

# PORT SLACK
# Worst slack of the paths from the inputs and to the outputs, per clock.
set file [open $::env(SLACK_OUT) w]
foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach {kind side delay} {input_setup -from max input_hold -from min output_setup -to max output_hold -to min} {
    set ports [expr {$side eq "-from" ? [all_inputs] : [all_outputs]}]
    set end [lindex [find_timing_paths $side $ports -path_delay $delay -path_group $name \
      -group_path_count 1 -endpoint_path_count 1] 0]
    if {$end ne ""} {
      puts $file [format "%s %s %.4f" $name $kind [expr {[$end slack] * 1e9}]]
    }
  }
}
close $file
