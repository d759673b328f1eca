set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]

# CLOCKS
create_clock -name scan_clk -period 40.0 -waveform {0.0 20.0} [get_ports scan_clk]
set_clock_uncertainty -setup 1.2 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# MODE
# Shift mode selects scan_clk at every clock mux, holds the SRAM selects and
# synchronised resets inactive, and moves every chain by one flop a cycle.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# CLOCK SCHEDULE
# The shift clock runs through the functional trees, so the same planned
# insertion delays apply before the tree.
set schedule [file join [file dirname [info script]] clock_schedule.csv]
set scheduled {}
set file [open $schedule]
gets $file
while {[gets $file line] > 0} {
  if {[string match #* $line]} continue
  lassign [split $line ,] group pattern latency
  lappend scheduled $latency [get_pins -of_objects [get_cells $pattern] -filter "is_register_clock"]
}
close $file

# A pin latency overrides the propagated one, so it is removed again when
# this file is sourced after the tree.
if {$tree_built} {
  set_propagated_clock [all_clocks]
  foreach {latency sinks} $scheduled {
    unset_clock_latency $sinks
  }
} else {
  set_clock_latency 2.55 [get_clocks scan_clk]
  foreach {latency sinks} $scheduled {
    set_clock_latency $latency $sinks
  }
}

# DERATES
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# The SRAMs have only a typical view, so their own delays get 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_*]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# The SRAM address and mask pins carry a 0.04 ns limit that no cell meets.
# The flow reads their view without it, and this limit holds them instead.
set_max_transition 1.0 [current_design]

# Clock edges are held sharper than data, at every pin of the trees, where
# a slow edge costs short-circuit power in every cell that it reaches.
set_max_transition -clock_path 0.9 [all_clocks]

source /opt/signoff/sdc.tcl

# PORTS (scan_clk)
# Every port is timed on the shift clock with half its period outside the
# block. The tester holds the functional inputs steady and ignores the
# functional outputs during shift, so only the scan ports carry data.
set inputs [get_ports -filter "direction == input" {scan_in* rx_* sb_* cfg_*}]
set outputs [get_ports -filter "direction == output" {scan_out* sb_* cfg_*}]
set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -max 20.0 $inputs
set_input_delay {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -max 20.0 $outputs
set_output_delay {*}$outside -min 0.0 $outputs

# RESETS
# The reset ports stay asynchronous in shift. One shift period bounds the
# wire to each synchroniser, and hold is meaningless for them.
set resets [get_ports {rst_core_n rst_cfg_n rst_rx_n}]
set_input_delay -clock scan_clk 0.0 $resets
set_max_delay -ignore_clock_latency 40.0 -from $resets
set_false_path -hold -from $resets

# FUNCTIONAL CROSSINGS
# In shift every register runs on scan_clk, and scan_en (held at 1 above)
# makes each scan flop take its scan input, so the D input of a synchroniser
# or FIFO reader captures nothing. The clk_rx crossings keep the bound they
# have in func, and their hold to D pins is no shift path. Hold into the
# scan inputs, which carry the chains, stays timed. The project's shift
# capture check proves on the final netlist that every register is a scan
# flop whose scan enable is scan_en through buffers and inverter pairs.
set functional_d [get_pins -of_objects [all_registers -cells] -filter "lib_pin_name == D"]

# Gray write pointer into the core side synchronisers, its D input unused in shift
set_max_delay -ignore_clock_latency 12.0 -from [get_cells u_rx_front.write_gray*] -to $functional_d
set_false_path -hold -from [get_cells u_rx_front.write_gray*] -to $functional_d

# Gray read pointer into the receive side synchronisers, its D input unused in shift
set_max_delay -ignore_clock_latency 12.0 -from [get_cells u_rx_front.read_gray*] -to $functional_d
set_false_path -hold -from [get_cells u_rx_front.read_gray*] -to $functional_d

# FIFO storage read by the core side, its D input unused in shift
set_max_delay -ignore_clock_latency 12.0 -from [get_cells u_rx_front.storage*] -to $functional_d
set_false_path -hold -from [get_cells u_rx_front.storage*] -to $functional_d

