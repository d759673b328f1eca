source flow/common.tcl
read_db $::env(BUILD_DIR)/groute.odb
set ::clock_tree_built 1
read_constraints
source_hook droute

set reports $::env(REPORTS)
set_thread_count $::env(ROUTE_THREADS)

# DETAILED ROUTE
detailed_route -output_drc $reports/droute_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -droute_end_iter $::env(ROUTE_ITERATIONS) -or_seed $::env(ROUTE_SEED) -verbose 1

# ANTENNAS
# Diodes placed at global route do not cover every net once the wires are
# final, so what is left gets one more repair and route.
set violations [check_antennas -report_file $reports/droute_antenna.rpt]
if {$violations > 0} {
  repair_antennas $::env(DIODE_CELL) -iterations 5 -ratio_margin $::env(ANTENNA_MARGIN)
  detailed_route -output_drc $reports/droute_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -droute_end_iter $::env(ROUTE_ITERATIONS) -or_seed $::env(ROUTE_SEED) -verbose 1
  check_antennas -report_file $reports/droute_antenna.rpt
}

write_db $::env(BUILD_DIR)/droute.odb
