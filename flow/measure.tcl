source flow/common.tcl
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

# SCAN TWINS
set twin [dict create]
foreach pair $::env(SCAN_SWAP) {
  lassign [split $pair :] plain scan
  dict set twin $plain [$db findMaster $scan]
}

proc master_area {master dbu} {
  expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

# AREAS
set cell_area 0.0
set scan_area 0.0
set flops 0
set records {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [master_area $master $dbu]
  if {[$master isBlock]} {
    lappend records [join [list macro [$inst getName] [$master getName] \
      [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[dict exists $twin [$master getName]]} {
    set scan [dict get $twin [$master getName]]
    set scan_area [expr {$scan_area + [master_area $scan $dbu] - $area}]
    incr flops
  }
}

# PORTS
foreach bterm [$block getBTerms] {
  lappend records [join [list port [$bterm getName] [string tolower [$bterm getIoType]]]]
}

# RECORDS
set out [open $::env(MEASURE_FILE) w]
puts $out "cells [llength [$block getInsts]]"
puts $out "cell_area $cell_area"
puts $out "scan_area $scan_area"
puts $out "flops $flops"
puts $out [join $records \n]
close $out
puts "cells [llength [$block getInsts]], cell area [format %.0f $cell_area] um2, scan adds [format %.0f $scan_area] um2 on $flops flops"
