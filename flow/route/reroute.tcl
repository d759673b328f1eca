source flow/common.tcl
read_db $::env(BUILD_DIR)/final.odb
set reports $::env(REPORTS)
set_thread_count $::env(ROUTE_THREADS)

# LAYERS
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach adjustment $::env(ROUTE_LAYER_ADJUSTMENTS) {
  lassign [split $adjustment :] layer share
  set_global_routing_layer_adjustment $layer $share
}

# SPLIT NETS
# Their wires are taken out and routed again.
set block [ord::get_db_block]
global_route -start_incremental
set file [open $::env(SPLIT_NETS)]
foreach name [split [string trim [read $file]] \n] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "split net $name is not in the layout"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts "reroute: $name"
}
close $file
global_route -end_incremental -congestion_report_file $reports/reroute_congestion.rpt
detailed_route -output_drc $reports/reroute_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -droute_end_iter $::env(ROUTE_ITERATIONS) -or_seed $::env(ROUTE_SEED) -verbose 1
check_antennas -report_file $reports/reroute_antenna.rpt
source_hook wiring

# RESULTS
write_db $::env(BUILD_DIR)/final.odb
write_def $::env(BUILD_DIR)/final.def
write_verilog -remove_cells [concat $::env(FILL_CELLS) $::env(TAP_CELL_NAME)] $::env(BUILD_DIR)/final.v
