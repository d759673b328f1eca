set_thread_count $::env(VIEW_THREADS)
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(BUILD_DIR)/final.odb
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)

set name $::env(VIEW_CORNER)
set views $::env(VIEWS_DIR)

# PARASITICS
source flow/route/cut_resistance.tcl
set_cut_resistance $::env(CUT_RESISTANCE_LEF)
define_process_corner -ext_model_index 0 $name
extract_parasitics -ext_model_file $::env(VIEW_RULES)
write_spef $views/$::env(DESIGN)_$name.spef
read_spef $views/$::env(DESIGN)_$name.spef

# TIMING MODEL
# Written from the SDC without its input driving cells, since the model
# would otherwise count the slow driver into every arc at every corner.
write_timing_model -library_name $::env(DESIGN)_$name -cell_name $::env(DESIGN) $views/$::env(DESIGN)_$name.lib
