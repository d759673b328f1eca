# LIBRARIES
# The slow corner comes first, so its units hold. Macros go last.
read_liberty -dont_use $env(DONT_USE) $env(SYNTH_LIBS)
read_lef $env(TECH_LEF)
read_lef $env(CELL_LEF)
foreach lef $env(MACRO_LEFS) {
  read_lef $lef
}

# SOURCES
read_rtl -top $env(DESIGN) -include rtl -unit_per_file $env(RTL)

# SETTINGS
set_thread_count $env(SYNTH_THREADS)
set_tie_cells -high {sky130_fd_sc_hd__conb_1 HI} -low {sky130_fd_sc_hd__conb_1 LO}
set_port_buffer sky130_fd_sc_hd__buf_4
set_design_rules -same_polarity -no_loops

# Registers keep the names and polarity of the RTL, so that the sign-off
# check of the RTL against this netlist pairs them.
set_register_policy keep
set_keep_registers

foreach module $env(SYNTH_KEEP) {
  set_keep_hierarchy $module
}

# CONSTRAINTS
foreach sdc $env(SDC) {
  read_sdc -read_dir /opt/signoff $sdc
}

# BUILD
synthesize -effort $env(SYNTH_EFFORT) -stages $env(SYNTH_STAGES)

# RESULTS
set reports $env(SYNTH_REPORTS)
report_results > $reports/results.txt
report_estimate -path_count 4 > $reports/estimate.txt
report_cell_usage -flat > $reports/cells.txt
report_design_area > $reports/area.txt
write_netlist -flat -noattr $env(SYNTH_NETLIST)
