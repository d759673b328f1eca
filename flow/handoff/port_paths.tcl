foreach lib $::env(PORT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(PORT_NETLIST)
link_design $::env(DESIGN)
read_spef $::env(PORT_SPEF)
read_sdc $::env(PORT_SDC)

# PORT PATHS
# Each port is timed as the timing model sees it: a zero input delay and no
# driver, or a zero output delay and no external load. Inputs give the setup
# and hold figure of the worst register they reach on their clock, outputs
# their latest and earliest arrival from the clock's registers. The model
# keeps the derates in its checks and writes its delay arcs without them,
# so that the chip's own derates apply to those as to any cell. Outputs are
# therefore timed last, with the derates taken off. Every port is set before
# the first timing query, since a load changed after it was not seen.
proc to_ns {seconds} {
  format %.4f [expr {$seconds * 1e9}]
}

proc ends {clock args} {
  set found {}
  foreach end [find_timing_paths {*}$args -group_path_count 1000 -endpoint_path_count 1] {
    if {![$end is_check] && ![$end is_output_delay]} continue
    if {[get_name [$end target_clk]] ne $clock} continue
    lappend found $end
  }
  if {![llength $found]} {
    error "no timed path for [lrange $args 0 1] on $clock"
  }
  return $found
}

set inputs {}
set outputs {}
foreach item $::env(PORT_PATHS) {
  lassign [split $item :] name clock
  set port [get_ports $name]
  if {$port eq ""} {
    error "no port $name"
  }
  if {[get_property $port direction] eq "input"} {
    set_input_delay 0 -clock $clock $port
    lappend inputs $name $clock $port
  } else {
    set_load 0 $port
    set_output_delay 0 -clock $clock $port
    lappend outputs $name $clock $port
  }
}

set file [open $::env(PORT_OUT) w]
foreach {name clock port} $inputs {
  set setup [tcl::mathfunc::max {*}[lmap end [ends $clock -from $port -path_delay max] {
    expr {[$end data_arrival_time] - [$end target_clk_delay] + [$end margin]}
  }]]
  set hold [tcl::mathfunc::max {*}[lmap end [ends $clock -from $port -path_delay min] {
    expr {[$end target_clk_delay] - [$end data_arrival_time] + [$end margin]}
  }]]
  puts $file "$name $clock setup [to_ns $setup]"
  puts $file "$name $clock hold [to_ns $hold]"
}

# CROSSINGS
# Worst slack of the register paths between clk_core and clk_cfg, which are
# timed as synchronous with both ports rising together.
set crossings [open $::env(PORT_CROSSINGS) w]
foreach {from to} {clk_core clk_cfg clk_cfg clk_core} {
  foreach delay {max min} {
    set end [lindex [find_timing_paths -from [all_registers -clock $from -clock_pins] \
      -to [all_registers -clock $to -data_pins] -path_delay $delay -group_path_count 1 -endpoint_path_count 1] 0]
    if {$end eq ""} {
      error "no $delay path from $from to $to"
    }
    puts $crossings "$from $to [expr {$delay eq "max" ? "setup" : "hold"}] [to_ns [$end slack]]"
  }
}
close $crossings

unset_timing_derate
foreach {name clock port} $outputs {
  set launch [all_registers -clock $clock -clock_pins]
  set latest [tcl::mathfunc::max {*}[lmap end [ends $clock -from $launch -to $port -path_delay max] {
    $end data_arrival_time
  }]]
  set earliest [tcl::mathfunc::min {*}[lmap end [ends $clock -from $launch -to $port -path_delay min] {
    $end data_arrival_time
  }]]
  puts $file "$name $clock max [to_ns $latest]"
  puts $file "$name $clock min [to_ns $earliest]"
}
close $file
