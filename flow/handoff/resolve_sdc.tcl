set usage "tclsh resolve_sdc.tcl --sdc MODE.sdc --arrivals FILE --corner NAME --commit SHA --out FILE"
if {[llength $argv] % 2} {
  puts stderr $usage
  exit 2
}
set options [dict create {*}$argv]
foreach key {--sdc --arrivals --corner --commit --out} {
  if {![dict exists $options $key]} {
    puts stderr $usage
    exit 2
  }
}
set sdc [dict get $options --sdc]
set corner [dict get $options --corner]

# PORT REGISTER ARRIVALS
# One line per clock: clock, corner, late and early arrival in ns at the
# clock pin of the port register nearest the mean, and that pin.
set arrivals {}
set file [open [dict get $options --arrivals]]
while {[gets $file line] >= 0} {
  if {![regexp {^(\S+) (\S+) (\S+) (\S+) (\S+)$} $line -> clock measured late early pin]
      || ![string is double -strict $late] || ![string is double -strict $early] || $measured ne $corner} {
    puts stderr "[dict get $options --arrivals]: unparsed line or other corner '$line'"
    exit 2
  }
  dict set arrivals $clock [dict create late $late early $early pin $pin]
}
close $file

# STATEMENTS
# The source is cut into its top-level commands, each with the comment lines
# above it.
set file [open $sdc]
set lines [split [read $file] \n]
close $file

set statements {}
set comments {}
set buffer ""
set start 0
set number 0
foreach line $lines {
  incr number
  if {$buffer eq ""} {
    if {[regexp {^\s*#} $line]} {
      lappend comments [string trimright $line]
      continue
    }
    if {[string trim $line] eq ""} {
      lappend comments ""
      continue
    }
    set start $number
  }
  append buffer $line \n
  if {[info complete $buffer]} {
    lappend statements [list $start $comments $buffer]
    set comments {}
    set buffer ""
  }
}
if {$buffer ne ""} {
  puts stderr "$sdc:$start: command does not end"
  exit 2
}

# QUERIES
# A query returns a token that stands for its own text, so the written
# commands keep [get_ports ...] and the like as they were given.
set queries {}
set clocks {}

proc token {text} {
  set index [dict size $::queries]
  dict set ::queries $index $text
  return "@@Q$index@@"
}

proc render {argument} {
  if {[regexp {^@@Q(\d+)@@$} $argument -> index]} {
    return "\[[dict get $::queries $index]\]"
  }
  if {[string first @@Q $argument] >= 0} {
    error "an argument mixes query results with other words: $argument"
  }
  if {[string first \n $argument] >= 0} {
    set argument [regsub -all {\s+} [string trim $argument] " "]
  }
  return [list $argument]
}

proc command_text {name arguments} {
  set words [list $name]
  foreach argument $arguments {
    lappend words [render $argument]
  }
  join $words " "
}

proc query {name args} {
  token [command_text $name $args]
}

proc get_property {object property} {
  if {$property ne "period" || ![regexp {^@@Q(\d+)@@$} $object -> index]} {
    error "get_property $property is not resolved"
  }
  set text [dict get $::queries $index]
  if {![regexp {^get_clocks (\S+)$} $text -> clock] || ![dict exists $::clocks $clock]} {
    error "get_property on $text is not resolved"
  }
  dict get $::clocks $clock
}

# COMMANDS
# Each constraint is written as it is given, with its arguments resolved.
set written {}

proc record {name args} {
  switch -- $name {
    create_clock {
      set period [lindex $args [lsearch -exact $args -period]+1]
      set clock [lindex $args [lsearch -exact $args -name]+1]
      if {![string is double -strict $period] || $clock eq ""} {
        error "create_clock needs -name and -period here"
      }
      dict set ::clocks $clock $period
    }
    unset_clock_latency {
      return
    }
    set_input_delay - set_output_delay {
      set args [resolve_reference $name $args]
    }
  }
  lappend ::written [command_text $name $args]
  lappend ::written_names $name
  return
}

# A port delay given from the mean clock arrival at the port registers gets
# the arrival at the register nearest the mean as a number: the late one for
# -max, the early one for -min. It is added to an input delay and taken from
# an output delay.
proc resolve_reference {name arguments} {
  set at [lsearch -exact $arguments -reference_pin]
  if {$at < 0} {
    return $arguments
  }
  set marker [lindex $arguments $at+1]
  if {![regexp {^@@MEAN (\S+)@@$} $marker -> clock]} {
    error "$name: a reference pin other than the mean arrival is not resolved"
  }
  set arguments [lreplace $arguments $at $at+1]
  if {"-max" in $arguments && "-min" ni $arguments} {
    set side late
  } elseif {"-min" in $arguments && "-max" ni $arguments} {
    set side early
  } else {
    error "$name from the mean arrival of $clock needs -max or -min"
  }
  if {![dict exists $::arrivals $clock]} {
    error "no arrival of $clock at its port registers"
  }
  set arrival [dict get $::arrivals $clock $side]
  set resolved {}
  set done 0
  foreach argument $arguments {
    if {!$done && [string is double -strict $argument]} {
      set argument [expr {$name eq "set_input_delay" ? $argument + $arrival : $argument - $arrival}]
      set argument [format %.3f $argument]
      set done 1
    }
    lappend resolved $argument
  }
  if {!$done} {
    error "$name: no delay value in $arguments"
  }
  return $resolved
}

# SIGN-OFF HELPER
# The helper measures the mean arrival when the SDC is read. Here its two
# procedures give markers that the port delays above resolve.
proc source_file {path} {
  if {[file tail $path] ne "sdc.tcl" || [file tail [file dirname $path]] ne "signoff"} {
    error "source $path: only the sign-off helper is resolved"
  }
  interp alias child at_mean_arrival {} mean_marker
  interp alias child mean_clock_arrival {} refuse_mean
}

proc mean_marker {clock} {
  list -clock $clock -reference_pin "@@MEAN $clock@@"
}

proc refuse_mean {args} {
  error "mean_clock_arrival is not resolved, only at_mean_arrival"
}

# INTERPRETER
# The SDC runs in an interpreter of its own, where every constraint is
# recorded and every query gives a token.
interp create child
child eval [list set ::clock_tree_built 1]
child eval [list info script $sdc]
interp alias child source {} source_file
foreach name {
  create_clock create_generated_clock set_clock_uncertainty set_clock_latency
  set_clock_transition set_clock_groups set_clock_sense set_propagated_clock
  unset_clock_latency set_case_analysis set_timing_derate set_driving_cell
  set_input_transition set_load set_max_transition set_max_capacitance
  set_max_fanout set_input_delay set_output_delay set_max_delay set_min_delay
  set_false_path set_multicycle_path set_disable_timing group_path
} {
  interp alias child $name {} record $name
}
foreach name {
  get_ports get_pins get_cells get_nets get_clocks get_lib_cells
  all_inputs all_outputs all_clocks all_registers current_design
} {
  interp alias child $name {} query $name
}
interp alias child get_property {} get_property

# OUTPUT
# A section heading is written before the first constraint of its section.
# Comments above commands that write nothing (variables, queries) are kept
# for the next constraint of the same section, since they often give the
# reason for it.
proc heading {line} {
  if {![regexp {^#\s+(.*)$} $line -> text]} {
    return 0
  }
  regsub -all {\([^)]*\)} $text "" text
  if {[string trim $text] eq ""} {
    return 0
  }
  foreach word [split [string trim $text]] {
    if {$word eq ""} continue
    if {![regexp {^[A-Z0-9]{2,}$} $word] && [string first _ $word] < 0} {
      return 0
    }
  }
  return 1
}

proc blocks {lines} {
  set result {}
  set block {}
  foreach line $lines {
    if {$line eq ""} {
      if {[llength $block]} {
        lappend result $block
      }
      set block {}
    } else {
      lappend block $line
    }
  }
  if {[llength $block]} {
    lappend result $block
  }
  return $result
}

set out {}
set section ""
set section_written 0
set pending {}
foreach statement $statements {
  lassign $statement start comments text
  set own {}
  foreach block [blocks $comments] {
    set kept {}
    foreach line $block {
      if {[heading $line]} {
        set section $line
        set section_written 0
        set pending {}
        set own {}
      } else {
        lappend kept $line
      }
    }
    if {[llength $kept]} {
      lappend own $kept
    }
  }

  set written {}
  set written_names {}
  if {[catch {child eval $text} message]} {
    puts stderr "$sdc:$start: $message"
    exit 2
  }
  if {![llength $written]} {
    lappend pending {*}$own
    continue
  }

  # The clock trees are built, so the schedule section of the source comes
  # down to propagated clocks.
  if {[lsort -unique $written_names] eq "set_propagated_clock"} {
    lappend out "" "# CLOCK TREE" "# The block's clock trees are built, so every clock is propagated."
    lappend out {*}$written
    set section_written 1
    set pending {}
    continue
  }

  if {!$section_written && $section ne ""} {
    lappend out "" $section
    set section_written 1
    set first 1
  } else {
    set first 0
  }
  foreach block [concat $pending $own] {
    if {!$first} {
      lappend out ""
    }
    lappend out {*}$block
    set first 0
  }
  lappend out {*}$written
  set pending {}
}

# HEADER
# The resolved arrivals stand at the top, so every port delay can be traced
# back to its budget.
set mode [file rootname [file tail $sdc]]
set header [list \
  "# Constraints of camas_mud in $mode mode at $corner, for the final layout of" \
  "# commit [dict get $options --commit]. Written by flow/handoff/resolve_sdc.tcl from" \
  "# constraints/$mode.sdc and the clock arrivals at the port registers measured" \
  "# on that layout at this corner." \
  "#" \
  "# PORT BUDGETS" \
  "# Port budgets count from the clock arrival at the port register nearest the" \
  "# mean. That arrival is added to each budgeted input delay and taken from each" \
  "# budgeted output delay, the late arrival for -max and the early one for -min." \
  "# The arrivals belong to $corner, so this file holds at that corner only." \
  "#"]
foreach clock [lsort [dict keys $arrivals]] {
  set entry [dict get $arrivals $clock]
  lappend header [format "#   %-9s late %6.3f ns, early %6.3f ns at %s" $clock \
    [dict get $entry late] [dict get $entry early] [dict get $entry pin]]
}

set file [open [dict get $options --out] w]
puts $file [join [concat $header $out] \n]
close $file
puts "[dict get $options --out]: [llength [lsearch -all -regexp $out {^[a-z]}]] constraints from $sdc"
