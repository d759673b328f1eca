# The routed layout must connect every net by metal alone.
set faults [check_wiring -verbose]
if {$faults > 0} {
  error "wiring check: $faults opens, dead ends, rings or joints"
}
