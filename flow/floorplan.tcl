source flow/common.tcl
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_constraints
source_hook floorplan

set file [open [file rootname $::env(FLOORPLAN_JSON)].dict]
set plan [read $file]
close $file
set file [open [file rootname $::env(PINS_JSON)].dict]
set pins [dict get [read $file] pins]
close $file

# OUTLINE
initialize_floorplan -die_area [dict get $plan die] -core_area [dict get $plan core] -site $::env(PLACE_SITE)
source $::env(PLATFORM_DIR)/make_tracks.tcl

# MACROS
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set planned {}
foreach macro [dict get $plan macros] {
  set name [dict get $macro name]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "macro $name of the floorplan is not in the netlist"
  }
  $inst setOrient [dict get $macro orient]
  $inst setLocation [expr {round([dict get $macro x] * $dbu)}] [expr {round([dict get $macro y] * $dbu)}]
  $inst setPlacementStatus FIRM
  lappend planned $name
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [lsearch -exact $planned [$inst getName]] < 0} {
    error "macro [$inst getName] has no place in the floorplan"
  }
}

# CHANNELS
foreach area [dict get $plan soft_blockages] {
  lassign $area x1 y1 x2 y2
  set blockage [odb::dbBlockage_create $block \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
  $blockage setSoft
}

# TAPS
tapcell -distance $::env(TAPCELL_DISTANCE) -tapcell_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

# POWER GRID
source flow/pdn.tcl

# PINS
foreach pin $pins {
  set x [expr {[dict get $pin x] + [dict get $pin width] / 2.0}]
  set y [expr {[dict get $pin y] + [dict get $pin height] / 2.0}]
  place_pin -pin_name [dict get $pin name] -layer [dict get $pin layer] \
    -location [list $x $y] -pin_size [list [dict get $pin width] [dict get $pin height]] \
    -force_to_die_boundary
}

# SCAN
source flow/scan_swap.tcl

# REPORTS
report_design_area
write_db $::env(BUILD_DIR)/floorplan.odb
write_def $::env(BUILD_DIR)/floorplan.def
