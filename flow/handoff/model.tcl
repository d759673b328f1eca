set_thread_count $::env(VIEW_THREADS)
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(BUILD_DIR)/final.odb
read_sdc $::env(VIEW_SDC)
read_spef $::env(VIEW_SPEF)

# TIMING MODEL
# One corner is loaded in this session, since with several loaded the fast
# model can take the slow corner's delays.
write_timing_model -library_name $::env(DESIGN)_$::env(VIEW_CORNER) -cell_name $::env(DESIGN) $::env(VIEW_LIB)
