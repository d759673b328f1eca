read_db $::env(BUILD_DIR)/droute.odb
source flow/route/cut_resistance.tcl
set_cut_resistance $::env(CUT_RESISTANCE_LEF)

# PARASITICS
define_process_corner -ext_model_index 0 $::env(EXTRACT_CORNER)
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF)
