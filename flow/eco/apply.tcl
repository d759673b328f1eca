source flow/common.tcl
source flow/eco/cells.tcl
read_db $::env(ECO_BASE_DB)
set ::clock_tree_built 1
read_constraints

set start [clock seconds]
set block [ord::get_db_block]
set reports $::env(ECO_REPORTS)
set_thread_count $::env(ROUTE_THREADS)
set before [cell_table $block]

# LAYERS
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach adjustment $::env(ROUTE_LAYER_ADJUSTMENTS) {
  lassign [split $adjustment :] layer share
  set_global_routing_layer_adjustment $layer $share
}

# PATCH
# Spares, their tie nets and the clock nets are dont_touch, which the
# database enforces on every connection. The flag is lifted for the edit and
# set again after it. A dont_touch cell other than a spare keeps its pins,
# and a dont_touch net other than a tie net loses none. A net that the
# target no longer has goes with its wire once the moves leave it no pin.
proc release {object {gains 0}} {
  if {![$object isDoNotTouch]} {
    return
  }
  if {!$gains && ![regexp {^spare_[0-9]+_} [$object getName]]} {
    error "patch changes [$object getName], which is dont_touch"
  }
  $object setDoNotTouch 0
  lappend ::held $object
}

proc find_net {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "patch names net $name, which the layout does not have"
  }
  return $net
}

set held {}
set touched [dict create]
set deleted 0
set edited {}
set file [open $::env(ECO_PATCH)]
foreach line [split [read $file] \n] {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set words [split $line " "]
  switch [lindex $words 0] {
    net {
      set name [lindex $words 1]
      if {[$block findNet $name] ne "NULL"} {
        error "patch creates net $name, which the layout already has"
      }
      odb::dbNet_create $block $name
    }
    move {
      lassign $words - inst_name pin from to
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        error "patch names cell $inst_name, which the layout does not have"
      }
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} {
        error "patch names pin $pin, which $inst_name does not have"
      }
      set net [$iterm getNet]
      set current [expr {$net eq "NULL" ? "-" : [$net getName]}]
      if {$current ne $from} {
        error "patch expects $inst_name/$pin on $from, the layout has it on $current"
      }
      release $inst
      lappend edited $inst
      if {$net ne "NULL"} {
        release $net
        dict set touched $from $net
      }
      $iterm disconnect
      if {$to ne "-"} {
        set net [find_net $block $to]
        release $net 1
        $iterm connect $net
        dict set touched $to $net
      }
    }
    delete {
      set name [lindex $words 1]
      set net [find_net $block $name]
      set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
      if {$pins > 0} {
        error "patch deletes net $name, which still has $pins pins"
      }
      if {[$net isDoNotTouch] || $net in $held} {
        error "patch deletes net $name, which is dont_touch"
      }
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      dict unset touched $name
      odb::dbNet_destroy $net
      incr deleted
    }
    default {
      error "patch line not understood: $line"
    }
  }
}
close $file
set floating [open_inputs $edited]
if {$floating ne ""} {
  error "patch leaves inputs open: [join $floating {, }]"
}

# TOUCHED NETS
set wires 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr wires
  }
}
foreach object $held {
  $object setDoNotTouch 1
}
puts "eco: [dict size $touched] nets to route, $wires wires removed"
if {$deleted > 0} {
  puts "eco: $deleted nets deleted with their wires"
}

# HELD NETS
# The detailed router moves sound wires to make way, dont_touch or not. For
# the route, every net that the patch leaves alone becomes special, with a
# copy of its wire as special shapes that the routers take as fixed, and its
# own wire set aside. The copies go afterwards, and the net is a signal net
# again with its own wire.
set itr [odb::dbWireShapeItr]
set shape [odb::dbShape]
set held_nets {}
set shapes 0
foreach net [$block getNets] {
  if {[dict exists $touched [$net getName]] || [$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  $itr begin $wire
  while {[$itr next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      set box [$shape getBox]
      odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
    }
    incr shapes
  }
  $wire detach
  $net setSpecial
  lappend held_nets $net $wire
}
puts "eco: [expr {[llength $held_nets] / 2}] nets held with $shapes shapes"

# ROUTE
global_route -congestion_report_file $reports/eco_congestion.rpt
detailed_route -output_drc $reports/eco_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -droute_end_iter $::env(ROUTE_ITERATIONS) -or_seed $::env(ROUTE_SEED) -verbose 1
foreach {net wire} $held_nets {
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
  $wire attach $net
}

# A diode would be a new cell, so an antenna fault stops the change here.
set violations [check_antennas -report_file $reports/eco_antenna.rpt]
if {$violations > 0} {
  error "$violations antenna violations after rerouting, see $reports/eco_antenna.rpt"
}
source_hook wiring
write_db $::env(ECO_BUILD)/droute.odb

# FILL
# The fill stands where it stood, since no cell moved. Filling again must find
# no free site.
filler_placement $::env(FILL_CELLS)
add_global_connection -net VDD -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net VSS -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect

# CELLS
set faults [compare_cells $before [cell_table $block]]
if {$faults > 0} {
  error "$faults cells differ from the base layout"
}
puts "eco: every one of [dict size $before] cells keeps its master, place and orientation"

# RESULTS
write_db $::env(ECO_BUILD)/final.odb
write_def $::env(ECO_BUILD)/final.def
write_verilog -remove_cells [concat $::env(FILL_CELLS) $::env(TAP_CELL_NAME)] $::env(ECO_BUILD)/final.v
puts "eco: rerouted [join [lsort [dict keys $touched]] {, }]"
puts "eco: took [expr {[clock seconds] - $start}] s after reading the layout"
