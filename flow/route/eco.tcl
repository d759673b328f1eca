source flow/common.tcl
read_db $::env(BUILD_DIR)/droute.odb
set ::clock_tree_built 1
read_constraints
source_hook eco

set reports $::env(REPORTS)
set block [ord::get_db_block]
set_thread_count $::env(ROUTE_THREADS)

# PARASITICS
# Repair at global route judged its own wire estimate. Here every net is
# timed on the routed layout's extracted parasitics at both corners.
read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)

set before_report $reports/eco_before.rpt
report_worst_slack -max -digits 3 > $before_report
report_tns -max -digits 3 >> $before_report
report_worst_slack -min -digits 3 >> $before_report
report_tns -min -digits 3 >> $before_report

# Sign-off judges slew on the scan_en and test_mode nets as if they switch,
# while the SDC holds both constant and so hides them from repair. They are
# set free for repair_design and held again for hold repair.
set mode_ports [get_ports {scan_en test_mode}]
unset_case_analysis $mode_ports
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $before_report

# PLACEMENT BEFORE REPAIR
set before [dict create]
foreach inst [$block getInsts] {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend nets [$net getName]
    }
  }
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
}

source flow/route/clock_trim.tcl

# LAYERS
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach adjustment $::env(ROUTE_LAYER_ADJUSTMENTS) {
  lassign [split $adjustment :] layer share
  set_global_routing_layer_adjustment $layer $share
}

# REPAIR
set_dont_use $::env(DONT_USE)
global_route -start_incremental
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
set_case_analysis 0 $mode_ports
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)

# LEGALIZE
# Only new and resized cells may move. Every other cell is locked for the
# legalizer and set free again afterwards.
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    lappend changed $inst
  } elseif {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# TOUCHED NETS
# A net is routed again where a cell on it is new, resized, moved or removed.
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] master location orient
    if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]
        && $orient eq [$inst getOrient]} {
      continue
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name entry} $before {
  if {[$block findInst $name] eq "NULL"} {
    foreach net_name [lindex $entry 3] {
      set net [$block findNet $net_name]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched $net_name $net
      }
    }
  }
}
set wires 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr wires
  }
}
puts "eco: [llength $changed] new or resized cells, [dict size $touched] nets to route, $wires wires removed"

# GLOBAL ROUTE
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

# DETAILED ROUTE
detailed_route -output_drc $reports/eco_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -droute_end_iter $::env(ROUTE_ITERATIONS) -or_seed $::env(ROUTE_SEED) -verbose 1

# ANTENNAS
set violations [check_antennas -report_file $reports/eco_antenna.rpt]
if {$violations > 0} {
  repair_antennas $::env(DIODE_CELL) -iterations 5 -ratio_margin $::env(ANTENNA_MARGIN)
  detailed_route -output_drc $reports/eco_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -droute_end_iter $::env(ROUTE_ITERATIONS) -or_seed $::env(ROUTE_SEED) -verbose 1
  check_antennas -report_file $reports/eco_antenna.rpt
}

write_db $::env(BUILD_DIR)/eco.odb
