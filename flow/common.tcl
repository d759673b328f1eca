# VIEWS
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}

define_corners {*}$::env(CORNERS)
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}

proc source_hook {stage} {
  set hook [file join $::env(FLOW_HOOKS) $stage.tcl]
  if {[file exists $hook]} {
    uplevel #0 [list source $hook]
  }
}

proc read_constraints {} {
  foreach sdc $::env(SDC) {
    read_sdc $sdc
  }
  source $::env(PLATFORM_DIR)/setRC.tcl
}
