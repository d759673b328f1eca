foreach lib $::env(ARRIVAL_LIBS) {
  read_liberty $lib
}
read_verilog $::env(ARRIVAL_NETLIST)
link_design $::env(DESIGN)
read_spef $::env(ARRIVAL_SPEF)
set ::clock_tree_built 1
read_sdc $::env(ARRIVAL_SDC)

# PORT REGISTER ARRIVALS
# The SDC's own helper picks the port register nearest the mean clock
# arrival, and the port delays count from that register's clock pin: from
# its late arrival for -max and its early arrival for -min.
set corner $::env(ARRIVAL_CORNER)
set file [open $::env(ARRIVAL_OUT) a]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set words [at_mean_arrival $name]
  if {[lsearch -exact $words -reference_pin] < 0} {
    error "$name has no propagated arrival at its registers"
  }
  set pin [lindex $words [lsearch -exact $words -reference_pin]+1]
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  puts $file [format "%s %s %.4f %.4f %s" $name $corner $late $early [get_full_name $pin]]
  puts [format "arrival %s %s late %.4f early %.4f at %s" $name $corner $late $early [get_full_name $pin]]
}
close $file
