# CLOCK TRIM
# The tree's pad cells were chosen on the placement's wire estimate. On the
# routed layout's parasitics at ss, the last pad cell of each chain takes the
# master that brings its sinks closest to their target.
# Register trees aim at the planned register latency. An SRAM clock pin aims
# at its planned latency, and never earlier than the latest register that
# captures its read data plus a margin that holds at every corner. Behind a
# port gate that margin is wider, and the capture registers aim earlier by
# the difference, since the gate shrinks more from ss to ff than the pads.
source flow/cts/capture.tcl

source flow/cts/latency.tcl
set slow_scene [lindex $::env(CORNERS) 0]
set trim_masters $::env(CLOCK_TRIM_MASTERS)
set trim_base $::env(CLOCK_BASE_LATENCY)
set trim_capture_margin $::env(CLOCK_CAPTURE_MARGIN)
set trim_gate_margin $::env(CLOCK_GATE_CAPTURE_MARGIN)

proc trim_mean {pins} {
  mean_latency $pins 60
}

proc is_clock_buffer {inst} {
  string match -nocase *clk*buf* [[$inst getMaster] getName]
}

proc is_gate {inst} {
  string match *dlclkp* [[$inst getMaster] getName]
}

# Clock pins below a cell, through clock buffers and clock gates
proc clock_sinks {inst} {
  set pins {}
  set front [list [[$inst findITerm X] getNet]]
  while {[llength $front]} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        if {![$load isBlock] && [is_clock_buffer $load]} {
          lappend next [[$load findITerm X] getNet]
        } elseif {![$load isBlock] && [is_gate $load] && [[$iterm getMTerm] getName] eq "CLK"} {
          lappend next [[$load findITerm GCLK] getNet]
        } else {
          lappend pins [sta::db_to_sta_pin $iterm]
        }
      }
    }
    set front $next
  }
  return $pins
}

proc pin_driver {pin} {
  foreach iterm [[[sta::sta_to_db_pin $pin] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# SRAM targets from the schedule
set file [open $::env(CLOCK_SCHEDULE)]
gets $file
set planned_sram {}
while {[gets $file line] > 0} {
  if {[string match #* $line]} continue
  lassign [split $line ,] group pattern planned
  foreach pin [get_pins -quiet -of_objects [get_cells -quiet $pattern] -filter "is_register_clock"] {
    if {[[[sta::sta_to_db_pin $pin] getInst] isBlock]} {
      dict set planned_sram [get_full_name $pin] $planned
    }
  }
}
close $file

# The choice of masters for a pad cell and an SRAM branch's end buffer that
# brings the sinks closest to the target, never below the lower bound while
# any choice reaches it.
proc trim_search {cell end end_masters sinks target low best} {
  foreach master $::trim_masters {
    foreach end_master $end_masters {
      $cell swapMaster [[ord::get_db] findMaster $master]
      set choice [list $master]
      if {$end_master ne ""} {
        $end swapMaster [[ord::get_db] findMaster $end_master]
        lappend choice $end_master
      }
      set value [trim_mean $sinks]
      set reached [expr {$value >= $low}]
      set best_reached [expr {[lindex $best 1] >= $low}]
      set closer [expr {abs($value - $target) < abs([lindex $best 1] - $target)}]
      if {($reached && (!$best_reached || $closer)) || (!$reached && !$best_reached && $value > [lindex $best 1])} {
        set best [list $choice $value]
      }
    }
  }
  return $best
}

proc trim_apply {insts masters} {
  foreach inst $insts master $masters {
    $inst swapMaster [[ord::get_db] findMaster $master]
  }
}

# CHAINS
# The last pad of a chain drives a cell that is not a pad.
set chains {}
foreach inst [$block getInsts] {
  if {![string match *_pad* [$inst getName]]} continue
  set last 1
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal] && [string match *_pad* [[$iterm getInst] getName]]} {
      set last 0
    }
  }
  if {$last} {
    lappend chains $inst
  }
}

# Register chains go first, so that an SRAM pin is trimmed against the final
# latency of the registers that capture its read data. A bank gate's pads
# come after the trunks' pads, since a gate may hang below them.
set register_chains {}
set sram_chains {}
foreach cell $chains {
  set sinks [clock_sinks $cell]
  if {[llength $sinks] == 1 && [dict exists $planned_sram [get_full_name [lindex $sinks 0]]]} {
    lappend sram_chains $cell
  } else {
    lappend register_chains $cell
  }
}
set bank_chains [lmap cell $register_chains {
  if {![string match bank_gate_* [$cell getName]]} continue
  set cell
}]
set register_chains [lmap cell $register_chains {
  if {[string match bank_gate_* [$cell getName]]} continue
  set cell
}]
set chains [concat $register_chains $bank_chains $sram_chains]

# An SRAM branch without a port gate also trims its end buffer, which drives
# only the SRAM pin, in smaller steps than the pad cells give.
set trim_log {}
foreach cell $chains {
  set sinks [clock_sinks $cell]
  set sink_names [lmap pin $sinks {get_full_name $pin}]
  set low -Inf
  set sram 0
  set end {}
  set ends [list $cell]
  set end_masters {{}}
  if {[llength $sinks] == 1 && [dict exists $planned_sram [lindex $sink_names 0]]} {
    set sram 1
    set target [dict get $planned_sram [lindex $sink_names 0]]
    set iterm [sta::sta_to_db_pin [lindex $sinks 0]]
    set driver [pin_driver [lindex $sinks 0]]
    set margin [expr {[is_gate $driver] ? $trim_capture_margin + $trim_gate_margin : $trim_capture_margin}]
    set flops [capture_flops [$iterm getInst] [string index [[$iterm getMTerm] getName] end]]
    if {$flops ne "unused" && [llength $flops]} {
      set latest [tcl::mathfunc::max {*}[lmap flop $flops {latency [get_pins $flop/CLK]}]]
      set low [expr {$latest + $margin}]
      set target [expr {max($target, $low)}]
    }

    # A port gate stays as it is, and its pads alone are trimmed.
    if {![is_gate $driver]} {
      set end $driver
      lappend ends $end
      set end_masters $::env(CLOCK_END_MASTERS)
    }
  } else {
    set gated 0
    set sinks [lmap pin $sinks {
      if {[dict exists $planned_sram [get_full_name $pin]]} {
        set gated [expr {$gated || [is_gate [pin_driver $pin]]}]
        continue
      }
      set pin
    }]
    set target $trim_base
    if {[string match capture_trunk_* [$cell getName]]} {
      set target [expr {$trim_base - $::env(CLOCK_OTHER_CAPTURE_LEAD)}]
    } elseif {$gated} {
      set target [expr {$trim_base - $trim_gate_margin}]
    }
  }
  foreach inst $ends {
    $inst setDoNotTouch 0
  }
  set original [lmap inst $ends {[$inst getMaster] getName}]
  set before_mean [trim_mean $sinks]

  # Earlier pads of the chain take their masters first, one at a time with
  # the others held, so that a chain of two or more can shrink as a whole.
  set earlier {}
  while {1} {
    set previous {}
    foreach iterm [[[[lindex [concat $earlier $cell] 0] findITerm A] getNet] getITerms] {
      if {[$iterm isOutputSignal] && [string match *_pad* [[$iterm getInst] getName]]} {
        set previous [$iterm getInst]
      }
    }
    if {$previous eq ""} break
    set earlier [concat [list $previous] $earlier]
  }
  foreach pad $earlier {
    $pad setDoNotTouch 0
    set choice [list [[$pad getMaster] getName] [trim_mean $sinks]]
    foreach master $trim_masters {
      $pad swapMaster [[ord::get_db] findMaster $master]
      set value [trim_mean $sinks]
      if {($value >= $low || [lindex $choice 1] < $low) && abs($value - $target) < abs([lindex $choice 1] - $target)} {
        set choice [list $master $value]
      }
    }
    $pad swapMaster [[ord::get_db] findMaster [lindex $choice 0]]
    $pad setDoNotTouch 1
    lappend trim_log [format "%-36s earlier pad %s: %s" [$cell getName] [$pad getName] [lindex $choice 0]]
  }

  set best [trim_search $cell $end $end_masters $sinks $target $low [list $original [trim_mean $sinks]]]

  # A branch that no choice brings to within 0.1 ns of its target, and above
  # its lower bound, gets a second pad cell. The first then takes the latest
  # choice below that floor, and the second and the end buffer close the gap.
  set floor [expr {max($low, $target - 0.1)}]
  set under [list $original -Inf]
  if {$sram && ([lindex $best 1] < $floor || [lindex $best 1] > $target + 0.1)} {
    foreach master $trim_masters {
      $cell swapMaster [[ord::get_db] findMaster $master]
      set value [trim_mean $sinks]
      if {$value < $floor && $value > [lindex $under 1]} {
        set under [list $master $value]
      }
    }
  }
  if {[lindex $under 1] > -Inf} {
    $cell swapMaster [[ord::get_db] findMaster [lindex [lindex $under 0] 0]]
    set net [[$cell findITerm A] getNet]
    $net setDoNotTouch 0
    set added [insert_buffer -load_pins [list [sta::db_to_sta_pin [$cell findITerm A]]] \
      -buffer_cell [lindex $trim_masters 0] -buffer_name [$cell getName]_trim -net_name [$cell getName]_trimnet]
    $net setDoNotTouch 1
    set best [trim_search $added $end $end_masters $sinks $target $low [list {} -Inf]]
    trim_apply [list $added] [lrange [lindex $best 0] 0 0]
    $added setDoNotTouch 1
    set ends [list $cell {*}[lrange $ends 1 end]]
    set best [list [list [lindex [lindex $under 0] 0] {*}[lrange [lindex $best 0] 1 end]] [lindex $best 1]]
    lappend trim_log "[$cell getName]: second pad [$added getName]"
  }
  trim_apply $ends [lindex $best 0]
  foreach inst $ends {
    $inst setDoNotTouch 1
  }
  lappend trim_log [format "%-36s %5d sinks target %.3f: %s %.3f -> %s %.3f" [$cell getName] \
    [llength $sinks] $target [join $original /] $before_mean [join [lindex $best 0] /] [lindex $best 1]]
}
puts [join $trim_log \n]
