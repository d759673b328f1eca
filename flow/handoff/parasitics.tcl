set_thread_count $::env(VIEW_THREADS)
read_db $::env(BUILD_DIR)/final.odb
source flow/route/cut_resistance.tcl
set_cut_resistance $::env(CUT_RESISTANCE_LEF)

# PARASITICS
define_process_corner -ext_model_index 0 $::env(VIEW_CORNER)
extract_parasitics -ext_model_file $::env(VIEW_RULES)
write_spef $::env(VIEW_SPEF)
