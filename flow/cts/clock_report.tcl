# VIEWS
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}

# One corner a session, so every arrival belongs to that corner. The typical
# corner has no list of its own: its cell library stands beside the slow one,
# and the SRAM views serve every corner.
set corner $::env(CLOCK_CORNER)
if {$corner eq "typical"} {
  set slow_libs $::env(SLOW_LIBS)
  set libs [concat [file join [file dirname [lindex $slow_libs 0]] sky130_fd_sc_hd__tt_025C_1v80.lib] [lrange $slow_libs 1 end]]
} else {
  set libs $::env([string toupper $corner]_LIBS)
}
foreach lib $libs {
  read_liberty $lib
}

read_def $::env(CLOCK_DEF)
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
} else {
  estimate_parasitics -placement
}

# LIMITS
set insertion_min 2.0
set insertion_max 3.2
set other_max 3.2
set spread_max 0.6
set schedule_error_max 0.2
set cfg_offset_max 0.3
set sink_slew_max 0.150

# SINKS
# The latency of a sink is taken midway between its early and late arrival.
proc latency {pin} {
  expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}
}

proc slew {pin} {
  expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}
}

proc clock_pins {cells} {
  get_pins -quiet -of_objects $cells -filter "is_register_clock"
}

set file [open $::env(CLOCK_SCHEDULE)]
gets $file
set groups {}
while {[gets $file line] > 0} {
  if {[string match #* $line]} continue
  lassign [split $line ,] group pattern planned
  dict set groups $group [list $planned [clock_pins [get_cells -quiet $pattern]]]
}
close $file

# Scheduled sinks belong to clk_core. In shift every sink is on scan_clk.
set clocks [lmap clock [all_clocks] {get_property $clock name}]
set scheduled {}
if {"clk_core" in $clocks} {
  dict for {group entry} $groups {
    foreach pin [lindex $entry 1] {
      dict set scheduled [get_full_name $pin] $group
    }
  }
}

set latencies {}
set slews {}
foreach clock $clocks {
  dict set latencies $clock {}
  dict set slews $clock {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {![dict exists $scheduled [get_full_name $pin]]} {
      dict lappend latencies $clock [latency $pin]
      dict lappend slews $clock [list [slew $pin] [get_full_name $pin]]
    }
  }
}
if {"clk_core" in $clocks} {
  dict for {group entry} $groups {
    dict set latencies $group [lmap pin [lindex $entry 1] {latency $pin}]
    dict set slews $group [lmap pin [lindex $entry 1] {list [slew $pin] [get_full_name $pin]}]
  }
}

# REPORT
set failures {}
proc check {ok text} {
  if {!$ok} {
    lappend ::failures $text
  }
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

set means {}
puts [format "%-12s %6s %8s %8s %8s %8s %8s %8s %8s" group sinks planned min mean max spread error slew]
dict for {name values} $latencies {
  if {![llength $values]} {
    check 0 "$name has no sinks"
    continue
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set spread [expr {$high - $low}]
  dict set means $name [mean $values]
  set planned -
  set error -
  if {[dict exists $groups $name]} {
    set planned [lindex [dict get $groups $name] 0]
    set error [format %.3f [expr {max(abs($high - $planned), abs($low - $planned))}]]
  }
  lassign [lindex [lsort -real -decreasing -index 0 [dict get $slews $name]] 0] worst_slew worst_pin
  puts [format "%-12s %6d %8s %8.3f %8.3f %8.3f %8.3f %8s %8.3f" \
    $name [llength $values] $planned $low [dict get $means $name] $high $spread $error $worst_slew]

  # Clock-pin slew is held at the typical corner only.
  if {$corner eq "typical"} {
    set over [lmap item [dict get $slews $name] {
      if {[lindex $item 0] <= $sink_slew_max} continue
      set item
    }]
    check [expr {![llength $over]}] \
      "$name has [llength $over] clock pins over [format %.0f [expr {$sink_slew_max * 1000}]] ps, worst [format %.0f [expr {$worst_slew * 1000}]] ps at $worst_pin"
  }

  # The insertion window and the schedule are specified at ss.
  set core [expr {$name eq "clk_core" || [dict exists $groups $name]}]
  if {$corner eq "slow" && $core} {
    check [expr {$low >= $insertion_min && $high <= $insertion_max}] \
      "$name insertion [format %.3f $low] to [format %.3f $high] ns outside $insertion_min to $insertion_max"
  }
  if {$corner eq "slow" && !$core} {
    check [expr {$high <= $other_max}] "$name insertion [format %.3f $high] ns over $other_max"
  }
  if {$corner eq "slow" && $error ne "-"} {
    check [expr {$error <= $schedule_error_max}] "$name lies $error ns from its planned $planned"
  }

  # Spread counts within each functional domain, scheduled sinks aside.
  if {$name in {clk_core clk_cfg clk_rx}} {
    check [expr {$spread <= $spread_max}] "$name unscheduled sinks spread over [format %.3f $spread] ns"
  }
}

# clk_cfg paths to and from clk_core are timed as synchronous, so its mean
# follows the clk_core mean at both corners.
if {[dict exists $means clk_cfg] && [dict exists $means clk_core]} {
  set offset [expr {[dict get $means clk_cfg] - [dict get $means clk_core]}]
  puts [format "clk_cfg mean lies %.3f ns from the clk_core mean" $offset]
  check [expr {abs($offset) <= $cfg_offset_max}] "clk_cfg mean [format %.3f $offset] ns from the clk_core mean"
}

# TYPICAL CORNER
# The make target runs the slow and fast corners, so the slow session runs
# the typical one for the clock-pin slew, in a session of its own.
if {$corner eq "slow"} {
  set ::env(CLOCK_CORNER) typical
  if {[catch {exec [info nameofexecutable] -no_init -no_splash -threads [thread_count] -exit [info script] >@ stdout 2>@ stderr}]} {
    lappend failures "typical corner failed"
  }
  set ::env(CLOCK_CORNER) slow
}

foreach failure $failures {
  puts "FAIL $corner: $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "PASS $corner: insertion, spread, schedule and clock-pin slew within limits"
