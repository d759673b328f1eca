set_thread_count $::env(VIEW_THREADS)
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(BUILD_DIR)/final.odb
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
source flow/cts/capture.tcl
set block [ord::get_db_block]

# PARASITICS
# The bad input moves one capture register of the named port to the corner
# of the core farthest from it. Its wires then no longer match the SPEF, so
# that case is timed on placement estimates.
if {[info exists ::env(SRAM_READS_BAD)] && $::env(SRAM_READS_BAD) ne ""} {
  lassign [split $::env(SRAM_READS_BAD) /] bad_macro bad_port
  set flops [capture_flops [$block findInst $bad_macro] [string index $bad_port end]]
  if {![llength $flops] || $flops eq "unused"} {
    error "bad input: $::env(SRAM_READS_BAD) has no capture register"
  }
  set flop [$block findInst [lindex $flops 0]]
  set core [$block getCoreArea]
  lassign [$flop getLocation] x y
  set far_x [expr {$x - [$core xMin] > [$core xMax] - $x ? [$core xMin] : [$core xMax] - [[$flop getMaster] getWidth]}]
  set far_y [expr {$y - [$core yMin] > [$core yMax] - $y ? [$core yMin] : [$core yMax] - [[$flop getMaster] getHeight]}]
  $flop setLocation $far_x $far_y
  puts [format "bad input: %s moved from (%.1f, %.1f) to (%.1f, %.1f) um" [string map {\\ {}} [$flop getName]] \
    {*}[lmap value [list $x $y $far_x $far_y] {expr {double($value) / [$block getDbUnitsPerMicron]}}]]
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
} else {
  read_spef $::env(VIEW_SPEF)
}

# READ PORTS
# The clock-to-dout delay of a path is its arrival at the macro output less
# the falling edge at the port's clock pin.
proc dout_delay {end macro clock_pin} {
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    if {[string match $macro/dout* [get_full_name $pin]]} {
      return [list $pin [expr {[get_property $point arrival] - [get_property $clock_pin arrival_max_fall]}]]
    }
  }
  error "no SRAM output on the path to [get_full_name [get_property $end endpoint]]"
}

set slack_min 3.0

# The register port's read-back reaches cfg_rdata through the multiplexer
# that also returns the other registers. A register without logic in front
# would add a clk_cfg cycle to every coefficient read over AXI, so this port
# is held to positive slack only, and listed.
set excepted {u_coef_store.u_table.u_macro/dout0}
set failures {}
set ports {}
set macros [get_cells -quiet *.u_macro]
if {![llength $macros]} {
  lappend failures "no SRAM instance matches *.u_macro"
}
foreach macro $macros {
  set name [get_full_name $macro]
  foreach port {0 1} {
    set flops [capture_flops [$block findInst $name] $port]
    if {$flops eq "unused"} {
      puts [format "%-42s dout%s unused" $name $port]
      continue
    }
    set ends [find_timing_paths -through [get_pins $name/dout$port*] -path_delay max \
      -group_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
      lappend failures "$name/dout$port has loads but no timed path"
      continue
    }
    set end [lindex $ends 0]
    set clock_pin [get_pins $name/clk$port]
    lassign [dout_delay $end $name $clock_pin] dout delay
    lappend ports [dict create name $name port $port flops [llength $flops] slack [get_property $end slack] \
      dout [get_full_name $dout] endpoint [get_full_name [get_property $end endpoint]] derated $delay clock_pin $clock_pin]
  }
}

# VIEW DELAY
# The same paths again without the SRAM derate give the view's own
# clock-to-dout delay. The clock paths hold no SRAM cell, so they are unchanged.
set_timing_derate -late 1.0 -cell_delay [get_lib_cells */sky130_sram_*]
set measured {}
foreach item $ports {
  dict with item {
    set end [lindex [find_timing_paths -through [get_pins $dout] -to [get_pins $endpoint] -path_delay max] 0]
    set view [lindex [dout_delay $end $name $clock_pin] 1]
  }
  dict set item view $view
  if {$view <= 0.0 || $derated < $view} {
    lappend failures [format "%s/dout%s: clock-to-dout of %.3f ns, %.3f derated, cannot be right" $name $port $view $derated]
    continue
  }
  lappend measured $item
}

# TABLE
# A later clock-to-output moves the read data by the SRAM derate times the
# change, so the slack reaches zero at
#   d_max = d_view + slack / derate
# where derate = d_derated / d_view is the SDC's 1.10 on the SRAM cells.
set csv [open $::env(REPORTS)/sram_reads.csv w]
puts $csv sram,port,capture_registers,slack_ns,endpoint,clock_to_dout_ns,clock_to_dout_derated_ns,clock_to_dout_max_ns
puts [format "%-42s %5s %5s %8s %8s %8s %9s  %s" sram port flops slack view derated tolerated endpoint]
foreach item $measured {
  dict with item {
    set tolerated [expr {$view + $slack / ($derated / $view)}]
    puts [format "%-42s dout%s %5d %8.3f %8.3f %8.3f %9.3f  %s" $name $port $flops $slack $view $derated $tolerated $endpoint]
    puts $csv [join [list $name dout$port $flops [format %.3f $slack] $endpoint \
      [format %.3f $view] [format %.3f $derated] [format %.3f $tolerated]] ,]
    set required [expr {"$name/dout$port" in $excepted ? 0.0 : $slack_min}]
    if {$required < $slack_min} {
      puts [format "excepted: %s/dout%s is held to %.1f ns, not %.1f" $name $port $required $slack_min]
    }
    if {$slack < $required} {
      lappend failures [format "%s/dout%s: slack %.3f ns under %.1f at %s" $name $port $slack $required $endpoint]
    }
  }
}
close $csv

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "PASS every SRAM read port keeps $slack_min ns of setup slack at $::env(VIEW_CORNER), but the [llength $excepted] excepted"
