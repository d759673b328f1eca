source flow/common.tcl
read_db $::env(BUILD_DIR)/eco.odb
source_hook finish

set reports $::env(REPORTS)

# FILL
filler_placement $::env(FILL_CELLS)
check_placement

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net VSS -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect

# CHECKS
source_hook wiring
check_antennas -report_file $reports/final_antenna.rpt
report_design_area > $reports/final_area.rpt

# RESULTS
# Extraction drops the router's patches, so the layout is written before any
# parasitics are taken from it.
write_db $::env(BUILD_DIR)/final.odb
write_def $::env(BUILD_DIR)/final.def
write_verilog -remove_cells [concat $::env(FILL_CELLS) $::env(TAP_CELL_NAME)] $::env(BUILD_DIR)/final.v
