set_thread_count $::env(VIEW_THREADS)
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(BUILD_DIR)/final.odb
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
read_spef $::env(VIEWS_DIR)/$::env(DESIGN)_$::env(VIEW_CORNER).spef

# REPORTS
set name $::env(MODE)_$::env(VIEW_CORNER)
set summary $::env(REPORTS)/final_$name.rpt
report_worst_slack -max -digits 3 > $summary
report_tns -max -digits 3 >> $summary
report_worst_slack -min -digits 3 >> $summary
report_tns -min -digits 3 >> $summary
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $summary
report_checks -path_delay max -group_path_count 5 > $::env(REPORTS)/final_${name}_setup.rpt
report_checks -path_delay min -group_path_count 5 > $::env(REPORTS)/final_${name}_hold.rpt
