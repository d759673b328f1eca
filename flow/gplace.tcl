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

# SCAN
source flow/scan_stitch.tcl

# RESULTS
write_db $::env(BUILD_DIR)/gplace.odb
write_def $::env(BUILD_DIR)/gplace.def
write_verilog -remove_cells $::env(TAP_CELL_NAME) $::env(BUILD_DIR)/gplace.v
