source flow/common.tcl
read_db $::env(ROUTE_INPUT)
set ::clock_tree_built 1
read_constraints
source_hook groute
source_hook clock_nets

set reports $::env(REPORTS)

# Overflow is read from the router's final congestion table. Its report file
# may also list gcells at their adjusted capacity where real tracks are free.
# Detailed routing goes ahead only from a route without overflow.
proc route_without_overflow {report} {
  file delete $report
  utl::redirectStringBegin
  set failed [catch {global_route -congestion_report_file $report -verbose} message]
  set log [utl::redirectStringEnd]
  puts -nonewline $log
  if {$failed} {
    error $message
  }
  if {![regexp -line {^Total\s+\d+\s+\d+\s+[0-9.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$} $log -> overflow]} {
    error "global route printed no congestion table"
  }
  if {$overflow > 0} {
    error "global route overflows by $overflow tracks, see $report"
  }
}

# KIT EXCLUSIONS
# The kit lists cells whose layout breaks its rules beside some neighbours.
# For example and2_0 keeps its npc 0.16 um inside its edge, closer than the
# 0.27 um spacing to the npc of an abutting cell. Repair may not use them, and
# each instance becomes a drive of the same function and width where the
# library has one, so the placement stays legal.
set file [open $::env(EXCLUDED_CELLS)]
set excluded [split [string trim [read $file]] \n]
close $file
set_dont_use $excluded

proc find_twin {master excluded} {
  set base [regsub {_[0-9]+$} [$master getName] {}]
  foreach library [[ord::get_db] getLibs] {
    foreach candidate [$library getMasters] {
      set name [$candidate getName]
      if {[regsub {_[0-9]+$} $name {}] eq $base && $name ni $excluded
          && [$candidate getWidth] == [$master getWidth]} {
        return $candidate
      }
    }
  }
  return NULL
}

set twins [dict create]
set kept [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {$name ni $excluded} {
    continue
  }
  if {![dict exists $twins $name]} {
    dict set twins $name [find_twin $master $excluded]
  }
  set twin [dict get $twins $name]
  if {$twin eq "NULL"} {
    dict incr kept $name
  } else {
    $inst swapMaster $twin
  }
}
dict for {name count} $kept {
  puts "excluded cell $name kept $count times, the library has no twin of its width"
}

# LAYERS
# Signals stay on met1 to met4, since met5 carries only the supply straps.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

# Capacity is cut most on met1 and met2, which the cell pins, rails and the
# SRAM channel mouths crowd, so the detailed router finds free tracks there.
foreach adjustment $::env(ROUTE_LAYER_ADJUSTMENTS) {
  lassign [split $adjustment :] layer share
  set_global_routing_layer_adjustment $layer $share
}

# GLOBAL ROUTE
# This route only gives repair its wire estimate, and every net is routed
# again after repair, so a few tracks of overflow are allowed here.
global_route -congestion_report_file $reports/groute_congestion.rpt -verbose

estimate_parasitics -global_routing
report_worst_slack -max -digits 3 > $reports/groute_slack.rpt
report_tns -max -digits 3 >> $reports/groute_slack.rpt
report_worst_slack -min -digits 3 >> $reports/groute_slack.rpt

# REPAIR
# The placement padding is not kept in the database.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN)
detailed_placement
global_route -end_incremental

# Repair adds and moves cells, so every net is routed again and the overflow
# is judged on the whole route.
route_without_overflow $reports/groute_repair_congestion.rpt

# ANTENNAS
repair_antennas $::env(DIODE_CELL) -iterations 5 -ratio_margin $::env(ANTENNA_MARGIN)
check_placement
check_antennas -report_file $reports/groute_antenna.rpt

# REPORTS
estimate_parasitics -global_routing
report_worst_slack -max -digits 3 > $reports/groute_repaired_slack.rpt
report_tns -max -digits 3 >> $reports/groute_repaired_slack.rpt
report_worst_slack -min -digits 3 >> $reports/groute_repaired_slack.rpt
report_tns -min -digits 3 >> $reports/groute_repaired_slack.rpt
report_checks -path_delay max -corner slow -group_path_count 5 > $reports/groute_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 > $reports/groute_hold.rpt
report_design_area > $reports/groute_area.rpt

# GCELL USAGE
# Capacity and usage of every GCell on the signal layers as the global router
# left them, which the spare-cell check reads. A missing grid leaves no file,
# so that the check fails rather than this stage.
set block [ord::get_db_block]
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  puts "no GCell grid in the database, $reports/groute_gcells.txt not written"
} else {
  set tech [ord::get_db_tech]
  set low [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
  set high [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
  set layers {}
  foreach layer [$tech getLayers] {
    set level [$layer getRoutingLevel]
    if {$level >= $low && $level <= $high} {
      lappend layers $layer
    }
  }
  set grid_x [$grid getGridX]
  set grid_y [$grid getGridY]
  set die [$block getDieArea]
  set file [open $reports/groute_gcells.txt w]
  puts $file "units [$block getDefUnits]"
  puts $file "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
  puts $file "layers [lmap layer $layers {$layer getName}]"
  puts $file "grid_x $grid_x"
  puts $file "grid_y $grid_y"
  for {set i 0} {$i < [llength $grid_x]} {incr i} {
    for {set j 0} {$j < [llength $grid_y]} {incr j} {
      set line "gcell $i $j"
      foreach layer $layers {
        append line [format " %d %d" [expr {int([$grid getCapacity $layer $i $j])}] [expr {int([$grid getUsage $layer $i $j])}]]
      }
      puts $file $line
    }
  }
  puts $file "end [expr {[llength $grid_x] * [llength $grid_y]}]"
  close $file
}

write_db $::env(BUILD_DIR)/groute.odb
