# VIEWS AND LAYOUT
foreach lef $::env(POWER_LEFS) {
  read_lef $lef
}
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
read_def $::env(POWER_DEF)

# Parasitics are read with the divider that the file declares.
set spef $::env(POWER_SPEF)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

# Drivers and loads of the ports only. No clock is defined, so every pin,
# clock pins included, takes the activity that the simulation counted.
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $::env(POWER_PORTS_SDC)

# ACTIVITY
# Either the sign-off's activity file, which sets every pin, or a table of
# nets from a simulation of our own, whose value each pin of the net takes.
set activity $::env(POWER_ACTIVITY)
if {[string match *.tsv $activity]} {
  set by_name [dict create]
  foreach net [get_nets *] {
    dict set by_name [string map {\\ {}} [get_full_name $net]] $net
  }
  set matched 0
  set missing 0
  set file [open $activity]
  while {[gets $file line] >= 0} {
    lassign [split $line \t] name density duty
    if {![dict exists $by_name $name]} {
      incr missing
      continue
    }
    incr matched
    foreach pin [get_pins -quiet -of_objects [dict get $by_name $name]] {
      sta::set_power_pin_activity $pin $density $duty
    }
  }
  close $file
  puts "activity: $matched nets of the layout set, $missing simulated nets not in it"
} else {
  # The sign-off's activity file keeps its table in a namespace of its own.
  namespace eval ::so {}
  source $activity
}

set out $::env(POWER_OUT)
file mkdir $out
set scene [sta::cmd_scene]

# Pins whose activity was set, against all signal pins of library cells.
# The connections go to a file for the breakdown by unit.
set annotated 0
set pins 0
set cells {}
set connections [open [file join $out connections.tsv] w]
puts $connections [join {instance direction net} \t]
set left [open [file join $out unannotated.txt] w]
foreach inst [sta::network_leaf_instances] {
  if {[$inst liberty_cell] eq "NULL"} continue
  lappend cells $inst
  set name [string map {\\ {}} [get_full_name $inst]]
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
    incr pins
    set origin [lindex [get_property $pin activity] 2]
    if {$origin in {user vcd saif}} {
      incr annotated
    } else {
      puts $left "[get_full_name $pin] $origin"
    }
    puts $connections [join [list $name [get_property $pin direction] [get_full_name [$pin net]]] \t]
  }
}
close $connections
close $left
puts "annotated pins: $annotated of $pins"

# CLOCK SOURCE OF EVERY SINK
# The walk goes back from a clock pin through single-input cells (tree
# buffers, inverters and pads) to the first cell that is not one: a clock
# gate, a clock multiplexer, or a port.
proc single_input {inst} {
  set inputs 0
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [get_property $pin direction] ne "input"} continue
    incr inputs
    set input $pin
  }
  if {$inputs == 1} {
    return $input
  }
  return ""
}

proc clock_source {pin} {
  set net [$pin net]
  if {$net eq "NULL"} {
    return "open"
  }
  set key [get_full_name $net]
  if {[info exists ::source_of($key)]} {
    return $::source_of($key)
  }
  set found "none"
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    set inst [$driver instance]
    set input [single_input $inst]
    if {$input ne ""} {
      set found [clock_source $input]
    } else {
      set found [get_full_name $inst]
    }
  }
  if {$found eq "none"} {
    foreach port [get_ports -quiet -of_objects $net] {
      set found "port:[get_full_name $port]"
    }
  }
  set ::source_of($key) $found
  return $found
}

# PASS 1: AS ANNOTATED
set power1 [dict create]
foreach inst $cells {
  dict set power1 $inst [sta::instance_power $inst $scene]
}
puts "pass 1: [llength $cells] instances"

# PASS 2: CLOCK PINS ALONE
# Every other pin of the registers and SRAMs gets no transitions and keeps
# its duty, so the states in the Liberty conditions stay as annotated. The
# SRAMs keep port 0's clock pin here, and port 1's in pass 3.
set registers {}
set macros {}
foreach inst $cells {
  if {[string match sky130_sram_* [get_property $inst ref_name]]} {
    lappend macros $inst
  } elseif {[llength [get_pins -quiet -of_objects $inst -filter "is_register_clock"]] > 0} {
    lappend registers $inst
  }
}
# Activities are read before any is set, since each read after a change
# propagates them through the whole design again.
proc quiet_pins {inst keep} {
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {![dict exists $::saved $pin]} continue
    if {[get_property $pin lib_pin_name] in $keep} continue
    sta::set_power_pin_activity $pin 0.0 [lindex [dict get $::saved $pin] 1]
  }
}
proc clock_pin_names {inst} {
  set names {}
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[get_property $pin is_register_clock]} {
      lappend names [get_property $pin lib_pin_name]
    }
  }
  return $names
}

set saved [dict create]
foreach inst [concat $registers $macros] {
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
    dict set saved $pin [lrange [get_property $pin activity] 0 1]
  }
}
foreach inst $registers {
  quiet_pins $inst [clock_pin_names $inst]
}
foreach inst $macros {
  quiet_pins $inst {clk0}
}
set power2 [dict create]
foreach inst [concat $registers $macros] {
  dict set power2 $inst [sta::instance_power $inst $scene]
}
puts "pass 2: [llength $registers] registers, [llength $macros] SRAMs"

# PASS 3: SRAM PORT 1 CLOCK ALONE
foreach inst $macros {
  set pin [get_pins -of_objects $inst -filter "lib_pin_name == clk1"]
  sta::set_power_pin_activity $pin {*}[dict get $saved $pin]
  set pin [get_pins -of_objects $inst -filter "lib_pin_name == clk0"]
  sta::set_power_pin_activity $pin 0.0 [lindex [dict get $saved $pin] 1]
}
set power3 [dict create]
foreach inst $macros {
  dict set power3 $inst [sta::instance_power $inst $scene]
}

# Restore the annotated activity for the clock report below
dict for {pin values} $saved {
  sta::set_power_pin_activity $pin {*}$values
}

# CLOCK NETWORK
# The tree is followed forward from the clock ports through single-input
# cells, clock multiplexers and clock gates, and ends at register and SRAM
# clock pins. Logic behind an SRAM output is not part of it, although the
# read arcs would carry a defined clock there.
set tree [dict create]
set nets {}
foreach port {clk_core clk_cfg clk_rx scan_clk} {
  lappend nets [get_nets $port]
}
while {[llength $nets] > 0} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set inst [$pin instance]
    if {[dict exists $tree $inst] || $inst in $macros || [dict exists $power2 $inst]} continue
    set cell [get_property $inst ref_name]
    set lib_pin [get_property $pin lib_pin_name]
    set outputs [get_pins -quiet -of_objects $inst -filter "direction == output"]
    if {[llength $outputs] == 0} continue
    if {[single_input $inst] ne ""
        || ([string match *dlclkp* $cell] && $lib_pin eq "CLK")
        || ([string match u_clkmux_* [get_full_name $inst]] && $lib_pin in {A0 A1})} {
      dict set tree $inst [clock_source $pin]
      foreach output $outputs {
        if {[$output net] ne "NULL"} {
          lappend nets [$output net]
        }
      }
    }
  }
}
puts "clock network: [dict size $tree] cells"

set table [open [file join $out instances.tsv] w]
puts $table [join {instance cell kind clock_source internal_w switching_w leakage_w clock_pin_w port1_clock_w} \t]
foreach inst $cells {
  set name [string map {\\ {}} [get_full_name $inst]]
  set cell [get_property $inst ref_name]
  set kind logic
  set source ""
  set clock_pin ""
  set port1 ""
  if {$inst in $macros} {
    set kind sram
    set source [clock_source [get_pins -of_objects $inst -filter "lib_pin_name == clk0"]]
    set clock_pin [lindex [dict get $power2 $inst] 0]
    set port1 [lindex [dict get $power3 $inst] 0]
  } elseif {[dict exists $power2 $inst]} {
    set kind register
    set pin [lindex [get_pins -quiet -of_objects $inst -filter "is_register_clock"] 0]
    if {$pin ne ""} {
      set source [clock_source $pin]
    }
    set clock_pin [lindex [dict get $power2 $inst] 0]
  } elseif {[dict exists $tree $inst]} {
    set kind clock
    set source [dict get $tree $inst]
  }
  puts $table [join [list $name $cell $kind $source {*}[lrange [dict get $power1 $inst] 0 2] $clock_pin $port1] \t]
}
close $table

# CLOCK PIN ACTIVITY
# Pins of the clock gates, the clock multiplexers and the SRAMs as annotated:
# transitions per second, duty and where the value came from.
set table [open [file join $out clock_pins.tsv] w]
puts $table [join {pin transitions_per_s duty origin} \t]
foreach inst $cells {
  set name [get_full_name $inst]
  if {![string match u_cg_* $name] && ![string match u_clkmux_* $name] && $inst ni $macros} continue
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
    puts $table [join [list [string map {\\ {}} [get_full_name $pin]] {*}[get_property $pin activity]] \t]
  }
}
close $table

# WITH CLOCKS DEFINED
# The clocks are defined only now, after every figure above, to show whether
# the analysis keeps the annotated activity at gated sinks once they exist.
create_clock -name clk_core -period 12.0 [get_ports clk_core]
create_clock -name clk_cfg -period 24.0 [get_ports clk_cfg]
create_clock -name clk_rx -period 19.23 [get_ports clk_rx]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

set table [open [file join $out with_clocks.tsv] w]
puts $table [join {instance internal_w switching_w leakage_w} \t]
foreach inst $cells {
  set name [get_full_name $inst]
  if {[string match u_cg_* $name] || $inst in $macros || [dict exists $power2 $inst]} {
    puts $table [join [list [string map {\\ {}} $name] {*}[lrange [sta::instance_power $inst $scene] 0 2]] \t]
  }
}
close $table

set summary [open [file join $out analysis.txt] w]
puts $summary "annotated_pins $annotated"
puts $summary "signal_pins $pins"
puts $summary "registers [llength $registers]"
puts $summary "macros [llength $macros]"
close $summary
puts "ANALYSIS DONE"
