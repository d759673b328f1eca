# MEASUREMENT
# Latency at the slow corner, midway between early and late arrival
proc latency {pin} {
  with_output_to_variable text {report_arrival -scene $::slow_scene -digits 4 $pin}
  if {![regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    error "no rising clock arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2}
}

# Large groups are measured on a sample of their sinks, about 200 by default,
# which keeps each balancing step to a second.
proc mean_latency {pins {samples 200}} {
  set step [expr {max(1, [llength $pins] / $samples)}]
  set sum 0.0
  set count 0
  for {set i 0} {$i < [llength $pins]} {incr i $step} {
    set sum [expr {$sum + [latency [lindex $pins $i]]}]
    incr count
  }
  expr {$sum / $count}
}
