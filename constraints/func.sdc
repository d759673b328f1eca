set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]

# CLOCKS
create_clock -name clk_core -period 12.0 -waveform {0.0 6.0} [get_ports clk_core]
create_clock -name clk_rx -period 19.23 -waveform {0.0 9.615} [get_ports clk_rx]

# clk_cfg is clk_core halved at the chip clock generator with rising edges
# aligned, so it is defined at its own port from time 0 and every path
# between the two is timed as synchronous.
create_clock -name clk_cfg -period 24.0 -waveform {0.0 12.0} [get_ports clk_cfg]

set_clock_uncertainty -setup 0.36 [get_clocks clk_core]
set_clock_uncertainty -setup 0.72 [get_clocks clk_cfg]
set_clock_uncertainty -setup 0.577 [get_clocks clk_rx]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_core clk_cfg clk_rx}]

# MODE
# Functional mode selects the port clocks at u_clkmux_core, u_clkmux_cfg and
# u_clkmux_rx, and keeps the scan multiplexers on functional data.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# CLOCK SCHEDULE
# Before the tree every sink is given its planned insertion delay at ss. The
# tree builder ignores these values, so the tree scripts realise them.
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
  set_clock_latency 2.55 [get_clocks {clk_core clk_cfg clk_rx}]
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

# Port budgets count from the mean clock arrival at the port registers.
source /opt/signoff/sdc.tcl

# SAMPLE PORT (clk_rx)
set rx_inputs [get_ports {rx_data* rx_carrier* rx_burst_start rx_valid}]
set outside [at_mean_arrival clk_rx]
set_input_delay {*}$outside -max 8.7 $rx_inputs
set_input_delay {*}$outside -min 0.0 $rx_inputs

# SOFT BIT PORT (clk_core)
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max 5.4 [get_ports sb_ready]
set_input_delay {*}$outside -min 0.0 [get_ports sb_ready]
set_output_delay {*}$outside -max 5.4 [get_ports {sb_data* sb_valid}]
set_output_delay {*}$outside -min 0.0 [get_ports {sb_data* sb_valid}]

# REGISTER PORT (clk_cfg)
set cfg_inputs [get_ports {
  cfg_awaddr* cfg_awvalid cfg_wdata* cfg_wstrb* cfg_wvalid cfg_bready
  cfg_araddr* cfg_arvalid cfg_rready
}]
set cfg_outputs [get_ports {
  cfg_awready cfg_wready cfg_bresp* cfg_bvalid cfg_arready
  cfg_rdata* cfg_rresp* cfg_rvalid cfg_irq
}]
set outside [at_mean_arrival clk_cfg]
set_input_delay {*}$outside -max 12.0 $cfg_inputs
set_input_delay {*}$outside -min 0.0 $cfg_inputs
set_output_delay {*}$outside -max 12.0 $cfg_outputs
set_output_delay {*}$outside -min 0.0 $cfg_outputs

# SCAN PORTS
# The chains carry no data in this mode, but their first and last flops stay
# timed. Chains 0 to 5 hold clk_core registers, chain 6 clk_cfg and chain 7
# clk_rx, and each pair of scan ports gets half its chain's period outside.
set chains {
  clk_core {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}
  clk_cfg  {scan_in[6]}
  clk_rx   {scan_in[7]}
}
foreach {clock inputs} $chains {
  set outside [at_mean_arrival $clock]
  set budget [expr {[get_property [get_clocks $clock] period] / 2}]
  set outputs [string map {scan_in scan_out} $inputs]
  set_input_delay {*}$outside -max $budget [get_ports $inputs]
  set_input_delay {*}$outside -min 0.0 [get_ports $inputs]
  set_output_delay {*}$outside -max $budget [get_ports $outputs]
  set_output_delay {*}$outside -min 0.0 [get_ports $outputs]
}

# RESETS
# Each reset port may change at any time and enters the first stage of its
# own two-flop synchroniser. One period of that domain bounds the wire, and
# hold is meaningless for an asynchronous input.
set_input_delay -clock clk_core 0.0 [get_ports rst_core_n]
set_input_delay -clock clk_cfg 0.0 [get_ports rst_cfg_n]
set_input_delay -clock clk_rx 0.0 [get_ports rst_rx_n]
set_max_delay -ignore_clock_latency 12.0 -from [get_ports rst_core_n]
set_max_delay -ignore_clock_latency 24.0 -from [get_ports rst_cfg_n]
set_max_delay -ignore_clock_latency 19.23 -from [get_ports rst_rx_n]
set_false_path -hold -from [get_ports {rst_core_n rst_cfg_n rst_rx_n}]

# CROSSINGS OF clk_rx
# clk_rx is asynchronous to the other clocks. Every path between them goes
# into a synchroniser or is the FIFO storage read. Each is bounded by one
# clk_core period, the shortest of the three, so that Gray pointer bits and
# storage words settle within one capture cycle. Hold across an asynchronous
# boundary is meaningless.
set core_registers [all_registers -clock clk_core]
set cfg_registers [all_registers -clock clk_cfg]
set rx_registers [all_registers -clock clk_rx]

# Gray write pointer into the core side synchronisers
set_max_delay -ignore_clock_latency 12.0 -from [get_cells u_rx_front.write_gray*] -to $core_registers
set_false_path -hold -from [get_cells u_rx_front.write_gray*] -to $core_registers

# Gray read pointer into the receive side synchronisers
set_max_delay -ignore_clock_latency 12.0 -from [get_cells u_rx_front.read_gray*] -to $rx_registers
set_false_path -hold -from [get_cells u_rx_front.read_gray*] -to $rx_registers

# FIFO storage read, qualified by the synchronised write pointer (a word is
# written at least two core edges before it can be taken)
set_max_delay -ignore_clock_latency 12.0 -from [get_cells u_rx_front.storage*] -to $core_registers
set_false_path -hold -from [get_cells u_rx_front.storage*] -to $core_registers

# Receive reset seen by the core and register domains through their own synchronisers
set_max_delay -ignore_clock_latency 12.0 -from [get_cells u_rstsync_rx.u_sync.q*] -to $core_registers
set_false_path -hold -from [get_cells u_rstsync_rx.u_sync.q*] -to $core_registers
set_max_delay -ignore_clock_latency 12.0 -from [get_cells u_rstsync_rx.u_sync.q*] -to $cfg_registers
set_false_path -hold -from [get_cells u_rstsync_rx.u_sync.q*] -to $cfg_registers

# Core reset seen by the receive domain through its own synchroniser
set_max_delay -ignore_clock_latency 12.0 -from [get_cells u_rstsync_core.u_sync.q*] -to $rx_registers
set_false_path -hold -from [get_cells u_rstsync_core.u_sync.q*] -to $rx_registers
