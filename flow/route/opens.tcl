# The layout as the sign-off reads it: back from the DEF, each corner's
# extraction taken at the slow corner's rules.
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(OPENS_DEF)
source flow/route/cut_resistance.tcl
set_cut_resistance $::env(CUT_RESISTANCE_LEF)
define_process_corner -ext_model_index 0 slow
extract_parasitics -ext_model_file $::env(OPENS_RULES)
write_spef $::env(OPENS_SPEF)
