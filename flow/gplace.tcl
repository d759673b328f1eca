source flow/common.tcl
read_db $::env(BUILD_DIR)/floorplan.odb
read_constraints
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source_hook gplace

# GLOBAL PLACEMENT
set options {}
if {$::env(GPL_TIMING_DRIVEN)} {
  lappend options -timing_driven
}
if {$::env(GPL_ROUTABILITY_DRIVEN)} {
  lappend options -routability_driven
}
global_placement -density $::env(PLACE_DENSITY) {*}$options

# READ CAPTURE
# The registers that capture an SRAM's read data, and any logic in front of
# them, stand at the macro edge beside the data pins, since the view's read
# timing is typical only. They move before the chains are stitched, so that
# the chains follow them.
source flow/cts/capture.tcl
set block [ord::get_db_block]
# They stand 10 um clear of the halo, since the rows at the halo carry the
# SRAM input drivers and the wires into the pins (an offset of 2 um
# overflowed global routing by a track at a macro corner).
set offset [expr {int(($::env(MACRO_HALO) + 10.0) * [$block getDbUnitsPerMicron])}]
set moved 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set box [$macro getBBox]
  foreach port {0 1} {
    dict for {name pin} [capture_cells $macro $port] {
      lassign [$pin getAvgXY] found x y
      set distances [list [expr {$x - [$box xMin]}] [expr {[$box xMax] - $x}] [expr {$y - [$box yMin]}] [expr {[$box yMax] - $y}]]
      set inst [$block findInst $name]
      switch [lsearch $distances [tcl::mathfunc::min {*}$distances]] {
        0 {set x [expr {[$box xMin] - $offset - [[$inst getMaster] getWidth]}]}
        1 {set x [expr {[$box xMax] + $offset}]}
        2 {set y [expr {[$box yMin] - $offset - [[$inst getMaster] getHeight]}]}
        3 {set y [expr {[$box yMax] + $offset}]}
      }
      $inst setLocation $x $y
      incr moved
    }
  }
}
puts "read capture cells placed at their SRAM: $moved"

# SCAN
source flow/scan_stitch.tcl

# RESULTS
write_db $::env(BUILD_DIR)/gplace.odb
write_def $::env(BUILD_DIR)/gplace.def
write_verilog -remove_cells $::env(TAP_CELL_NAME) $::env(BUILD_DIR)/gplace.v
