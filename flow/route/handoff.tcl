set_thread_count $::env(VIEW_THREADS)
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(BUILD_DIR)/final.odb
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)

set views $::env(VIEWS_DIR)

# CONSTRAINTS
write_sdc -map_hpins $views/$::env(DESIGN)_$::env(MODE).sdc

# ABSTRACT
if {$::env(MODE) eq "func"} {
  write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN).lef
}
