source flow/common.tcl
read_db $::env(BUILD_DIR)/gplace.odb
read_constraints
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source_hook place
estimate_parasitics -placement

# PORT BUFFERS
buffer_ports

# DESIGN REPAIR
# This also builds the scan_en tree, which the stitch left unbuffered.
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_tie_fanout -separation 5 sky130_fd_sc_hd__conb_1/LO
repair_tie_fanout -separation 5 sky130_fd_sc_hd__conb_1/HI

# LEGALIZATION
# A tie cell that abuts some cells breaks the kit's npc.2 rule.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
optimize_mirroring

# TIMING REPAIR
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
set reports $::env(REPORTS)
report_worst_slack -max -digits 3 > $reports/place_slack.rpt
report_tns -max -digits 3 >> $reports/place_slack.rpt
report_checks -path_delay max -corner slow -group_path_count 5 > $reports/place_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_drv.rpt
report_design_area > $reports/place_area.rpt

write_db $::env(BUILD_DIR)/place.odb
write_def $::env(BUILD_DIR)/place.def
write_verilog -remove_cells $::env(TAP_CELL_NAME) $::env(BUILD_DIR)/place.v
