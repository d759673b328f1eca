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

# PARASITICS
# A routed layout is extracted with the corner's rules, a placed one estimated.
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  source flow/route/cut_resistance.tcl
  set_cut_resistance $::env(CUT_RESISTANCE_LEF)
  define_process_corner -ext_model_index 0 $corner
  extract_parasitics -ext_model_file $::env(CLOCK_RULES_[string toupper $corner])
  set spef [file join $::env(REPORTS) clock_$corner.spef]
  write_spef $spef
  read_spef $spef
  file delete $spef
} else {
  # A placed layout is judged on the estimate that the tree was balanced on,
  # with the corner's own extraction rules.
  set ::env(CTS_EXTRACTION_RULES) $::env(CLOCK_RULES_[string toupper $corner])
  foreach hook {cts clock_nets} {
    set file [file join $::env(FLOW_HOOKS) $hook.tcl]
    if {[file exists $file]} {
      source $file
    }
  }
  estimate_parasitics -placement
}
puts "parasitics: [expr {$routed ? "extracted" : "placement estimate"}]"

# LIMITS
set insertion_min 2.0
set insertion_max 3.2
set other_max 3.2
set spread_max 0.6
set schedule_error_max 0.2
set cfg_offset_max 0.3
set sram_input_slew_max 0.3
set sink_slew_max 0.150

set failures {}
proc check {ok text} {
  if {!$ok} {
    lappend ::failures $text
  }
}

# The SDC limits the slew on clock paths once, and every pin of the tree is
# held to that limit in each corner and mode.
set file [open $::env(CLOCK_SDC)]
set matches [regexp -all -inline -line {^\s*set_max_transition\s+-clock_path\s+([0-9.]+)\s} [read $file]]
close $file
set tree_slew_max [lindex $matches 1]
check [expr {[llength $matches] == 2}] "$::env(CLOCK_SDC) sets no single clock path slew limit"

# BAD INPUT
# Faults that the checks below must name: a capture register clocked through
# a delay cell from its SRAM's own clock pin, a node of the clk_core tree
# that drives its wire with the weakest buffer, a bank gate moved below the
# estimator's gate, and the trellis gate's enable left untimed.
source flow/cts/capture.tcl
if {[info exists ::env(CLOCK_REPORT_BAD_CAPTURE)] && [llength [get_clocks -quiet clk_core]]} {
  set block [ord::get_db_block]
  set macro [$block findInst u_residual_store.u_ram.u_macro]
  set flop [lindex [capture_flops $macro 1] 0]
  set clock_pin [[$block findInst $flop] findITerm CLK]
  set sram_net [[$macro findITerm clk1] getNet]
  set delay [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkdlybuf4s50_1] bad_capture_delay]
  lassign [$clock_pin getAvgXY] found x y
  $delay setLocation $x $y
  $delay setPlacementStatus PLACED
  [$delay findITerm A] connect $sram_net
  set delay_net [odb::dbNet_create $block bad_capture_net]
  [$delay findITerm X] connect $delay_net
  $clock_pin disconnect
  $clock_pin connect $delay_net
  puts "bad input: $flop clocked from [$macro getName]/clk1 through a delay cell"

  set node [lindex [lsort [lmap inst [$block getInsts] {
    if {![string match clk_core_tree*_L1_* [$inst getName]]} continue
    $inst getName
  }]] 0]
  [$block findInst $node] swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_1]
  puts "bad input: $node is a clkbuf_1"

  set root_net [[[$block findInst u_cg_estimator.u_cell] findITerm GCLK] getNet]
  foreach inst [$block getInsts] {
    if {![string match *dlclkp* [[$inst getMaster] getName]] || [regexp {^[^.]+\.u_cell$} [$inst getName]]} continue
    if {[string match *.u_cg_port?.u_cell [$inst getName]]} continue
    set gate_pin [$inst findITerm CLK]
    $gate_pin disconnect
    $gate_pin connect $root_net
    puts "bad input: [$inst getName] clocked from u_cg_estimator"
    break
  }

  set_false_path -to [get_pins u_cg_trellis.u_cell/GATE]
  puts "bad input: u_cg_trellis.u_cell enable untimed"
}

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
proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

set means {}
set rows {}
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
  lappend rows [join [list $name [llength $values] $planned [format %.4f $low] \
    [format %.4f [dict get $means $name]] [format %.4f $high]] ,]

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

# LATEST SINKS
# The clock path of the latest sink of each group is listed stage by stage,
# back to its port, with the arrival at each cell's output and input.
# A clock multiplexer passes scan_clk on A1 in shift and the functional
# clock on A0 otherwise.
proc clock_input {inst} {
  set mux_input [expr {"scan_clk" in $::clocks ? "A1" : "A0"}]
  foreach name [list A $mux_input CLK] {
    set pin [get_pins -quiet [get_full_name $inst]/$name]
    if {[llength $pin]} {
      return $pin
    }
  }
  return ""
}

proc clock_stages {pin} {
  set stages {}
  while {1} {
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} break
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {![llength $driver]} {
      set port [get_ports -quiet -of_objects $net]
      lappend stages [list [get_full_name $port] port 0.0]
      break
    }
    set inst [get_cells -of_objects $driver]
    lappend stages [list [get_full_name $driver] [get_property $inst ref_name] [latency $driver]]
    set pin [clock_input $inst]
    if {$pin eq ""} break
  }
  return $stages
}

set sink_pins {}
foreach clock $clocks {
  foreach pin [all_registers -clock $clock -clock_pins] {
    set name [get_full_name $pin]
    set group [expr {[dict exists $scheduled $name] ? [dict get $scheduled $name] : $clock}]
    dict lappend sink_pins $group [list [latency $pin] $name]
  }
}
dict for {group items} $sink_pins {
  set items [lsort -real -decreasing -index 0 $items]
  puts "earliest sinks of $group at $corner:"
  foreach item [lrange $items end-2 end] {
    puts [format "  %8.3f  %s" {*}$item]
  }
  puts "latest sinks of $group at $corner:"
  foreach item [lrange $items 0 4] {
    puts [format "  %8.3f  %s" {*}$item]
  }
  # Where an SRAM pin is latest, the latest register follows it.
  set shown [list [lindex $items 0 1]]
  set register [lsearch -inline -not -glob -index 1 $items *u_macro/*]
  if {[llength $register] && [lindex $register 1] ni $shown} {
    lappend shown [lindex $register 1]
  }
  foreach sink $shown {
    puts "  clock path of $sink, from the sink back to the port:"
    foreach stage [clock_stages [get_pins $sink]] {
      lassign $stage name cell arrival
      puts [format "  %8.3f  %-36s %s" $arrival $cell $name]
    }
  }
}

# CLOCK TREE SLEW
# Every pin that a clock reaches from its port: buffers, delay cells,
# multiplexers, gates and the clock pins at the end. A gate passes the clock
# from CLK to GCLK, and registers and SRAMs end the tree.
proc is_gate {inst} {
  string match *dlclkp* [[$inst getMaster] getName]
}

proc tree_pins {clock} {
  set block [ord::get_db_block]
  set front [lmap source [get_property $clock sources] {[$block findBTerm [get_full_name $source]] getNet}]
  set seen {}
  set pins {}
  while {[llength $front]} {
    set next {}
    foreach net $front {
      if {[dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        set pin [sta::db_to_sta_pin $iterm]
        lappend pins $pin
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [$inst isBlock] || [get_property $pin is_register_clock]} continue
        if {[is_gate $inst]} {
          if {[[$iterm getMTerm] getName] eq "CLK"} {
            lappend next [[$inst findITerm GCLK] getNet]
          }
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set front $next
  }
  return $pins
}

if {$tree_slew_max ne ""} {
  puts [format "%-12s %6s %8s %8s  %s" clock pins limit slew "worst pin"]
  foreach clock $clocks {
    set pins [tree_pins [get_clocks $clock]]
    set worst {0.0 -}
    set over 0
    foreach pin $pins {
      set value [slew $pin]
      if {$value > [lindex $worst 0]} {
        set worst [list $value [get_full_name $pin]]
      }
      if {$value > $tree_slew_max} {
        incr over
      }
    }
    puts [format "%-12s %6d %8.3f %8.3f  %s" $clock [llength $pins] $tree_slew_max {*}$worst]
    check [expr {[llength $pins] > 1}] "$clock reaches no clock tree from its port"
    check [expr {!$over}] \
      "$clock has $over clock tree pins over [format %.3f $tree_slew_max] ns, worst [format %.3f [lindex $worst 0]] ns at [lindex $worst 1]"
  }
}

# CLOCK GATES
# Root gates stand at the top level beside their multiplexer, SRAM port
# gates drive a single SRAM clock pin, and bank gates the registers of one
# bank. A bank gate hangs from the ungated tree, because the root gates'
# trees have no delay left for a gate and its subtree. Each gate's enable
# must be timed by the cell's own clock-gating check.
proc gate_kind {inst} {
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] isBlock]} {
      return port
    }
  }
  if {[regexp {^[^.]+\.u_cell$} [$inst getName]]} {
    return root
  }
  return bank
}

# Clock pins below a gate, through buffers, up to the next gate
proc gate_sinks {inst} {
  set pins {}
  set front [list [[$inst findITerm GCLK] getNet]]
  while {[llength $front]} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        set pin [sta::db_to_sta_pin $iterm]
        if {[$load isBlock] || [get_property $pin is_register_clock]} {
          lappend pins $pin
        } elseif {![is_gate $load]} {
          lappend next {*}[lmap output [$load getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
            $output getNet
          }]
        }
      }
    }
    set front $next
  }
  return $pins
}

proc slack_text {value} {
  expr {abs($value) > 1e20 ? "none" : [format %.3f $value]}
}

set gates [lsort [lmap inst [[ord::get_db_block] getInsts] {
  if {![is_gate $inst]} continue
  $inst getName
}]]
puts [format "%-48s %-5s %6s %6s %6s %6s %6s %6s %7s %7s" gate kind clk gclk sinks min max spread setup hold]
foreach name $gates {
  set inst [[ord::get_db_block] findInst $name]
  set kind [gate_kind $inst]
  set clk [latency [get_pins $name/CLK]]
  set gclk [latency [get_pins $name/GCLK]]
  set sinks [gate_sinks $inst]
  set values [lmap pin $sinks {latency $pin}]
  set setup [get_property [get_pins $name/GATE] slack_max]
  set hold [get_property [get_pins $name/GATE] slack_min]
  if {[llength $values]} {
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    puts [format "%-48s %-5s %6.3f %6.3f %6d %6.3f %6.3f %6.3f %7s %7s" $name $kind $clk $gclk [llength $values] \
      $low $high [expr {$high - $low}] [slack_text $setup] [slack_text $hold]]
  } else {
    puts [format "%-48s %-5s %6.3f %6.3f %6d %6s %6s %6s %7s %7s" $name $kind $clk $gclk 0 - - - \
      [slack_text $setup] [slack_text $hold]]
  }
  check [expr {[llength $values] > 0}] "$name drives no clock pin"
  check [expr {abs($setup) < 1e20 && abs($hold) < 1e20}] "$name enable is not timed by a clock-gating check"
  if {$kind eq "bank"} {
    foreach stage [lrange [clock_stages [get_pins $name/CLK]] 0 end-1] {
      set driver [get_cells -of_objects [get_pins [lindex $stage 0]]]
      check [expr {![string match *dlclkp* [get_property $driver ref_name]]}] \
        "$name hangs below the gate [get_full_name $driver]"
    }
  }
}

# clk_cfg paths to and from clk_core are timed as synchronous, so its mean
# follows the clk_core mean at both corners.
if {[dict exists $means clk_cfg] && [dict exists $means clk_core]} {
  set offset [expr {[dict get $means clk_cfg] - [dict get $means clk_core]}]
  puts [format "clk_cfg mean lies %.3f ns from the clk_core mean" $offset]
  check [expr {abs($offset) <= $cfg_offset_max}] "clk_cfg mean [format %.3f $offset] ns from the clk_core mean"
}

# READ CAPTURE
# The SRAM read data's hold after the rising edge is not measured, so every
# register that captures it must take its edge before the SRAM starts the
# next access, even if the data changed at once. Each capture register's
# latest clock arrival, plus its hold requirement and the hold uncertainty,
# must come no later than its SRAM pin's earliest arrival. Arrivals carry the
# SDC's derates, and the common part of the two clock paths is credited.
# Capture registers are found by walking the read data through logic to the
# first flops. Registers of another clock than the SRAM pin are judged in
# the read-back window below.
set hold_uncertainty 0.05

proc hold_requirement {flop} {
  with_output_to_variable text {report_checks -path_delay min -to [get_pins $flop/D] -format full -digits 4}
  if {![regexp {(-?[0-9.]+)\s+-?[0-9.]+\s+library hold time} $text -> value]} {
    error "no hold requirement found for $flop/D"
  }
  return $value
}

# Credit for the common part of two clock paths, at the last shared cell
proc common_credit {sram_stages flop_stages} {
  set flop_pins [lmap stage $flop_stages {lindex $stage 0}]
  foreach stage $sram_stages {
    set name [lindex $stage 0]
    if {$name in $flop_pins && [lindex $stage 1] ne "port"} {
      set pin [get_pins $name]
      return [list $name [expr {[get_property $pin arrival_max_rise] - [get_property $pin arrival_min_rise]}]]
    }
  }
  return {- 0.0}
}

set captures {}
set readbacks {}
if {"clk_core" in $clocks} {
  puts [format "%-42s %4s %5s %8s %8s %8s %8s %8s %8s %8s  %s" macro port flops sram gate latest lead hold credit slack "worst register"]
  foreach macro [[ord::get_db_block] getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    foreach port {0 1} {
      set name [$macro getName]
      set flops [capture_flops $macro $port]
      if {$flops eq "unused"} {
        puts [format "%-42s %4s unused" $name $port]
        continue
      }
      if {![llength $flops]} {
        check 0 "$name dout$port reaches no register"
        continue
      }
      set sram_pin [get_pins $name/clk$port]
      set sram_clock [get_property [lindex [get_property $sram_pin clocks] 0] name]
      set others {}
      set flops [lmap flop $flops {
        if {$sram_clock in [lmap clock [get_property [get_pins $flop/CLK] clocks] {get_property $clock name}]} {
          set flop
        } else {
          lappend others $flop
          continue
        }
      }]
      if {[llength $others]} {
        lappend readbacks [list $name $port $sram_clock $others]
      }
      if {![llength $flops]} {
        puts [format "%-42s %4s %5d read back on another clock" $name $port [llength $others]]
        continue
      }

      set sram_early [get_property $sram_pin arrival_min_rise]
      set sram_stages [clock_stages $sram_pin]
      set worst {}
      foreach flop $flops {
        set clock_pin [get_pins $flop/CLK]
        set late [get_property $clock_pin arrival_max_rise]
        set hold [hold_requirement $flop]
        lassign [common_credit $sram_stages [clock_stages $clock_pin]] common credit
        set slack [expr {$sram_early - $late - $hold - $hold_uncertainty + $credit}]
        if {![llength $worst] || $slack < [lindex $worst 0]} {
          set worst [list $slack $flop $late $hold $credit]
        }
      }
      set latest [tcl::mathfunc::max {*}[lmap flop $flops {latency [get_pins $flop/CLK]}]]
      lassign $worst slack flop late hold credit
      set lead [expr {[latency $sram_pin] - $latest}]

      # A port gate's delay, from its CLK to the SRAM pin
      set gate -
      set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $sram_pin] -filter "direction==output"]]
      if {[string match *dlclkp* [get_property $driver ref_name]]} {
        set gate [format %.3f [expr {[latency $sram_pin] - [latency [get_pins [get_full_name $driver]/CLK]]}]]
      }
      puts [format "%-42s %4s %5d %8.3f %8s %8.3f %8.3f %8.3f %8.3f %8.3f  %s" $name $port [llength $flops] \
        [latency $sram_pin] $gate $latest $lead $hold $credit $slack $flop]
      check [expr {$slack >= 0.0}] \
        "$name dout$port: $flop takes its edge [format %.3f [expr {-$slack}]] ns too late for a read with no output hold"
    }
  }
}

# READ-BACK WINDOW
# The register port's read-back registers run on clk_cfg, which the chip may
# deliver anywhere from CFG_WINDOW_EARLY before to CFG_WINDOW_LATE after
# clk_core at the ports. The two clocks share no path, so nothing is credited.
# With clk_cfg late, the capture must still come before the SRAM pin's next
# edge, which the register port allows no sooner than READBACK_NEXT_EDGE
# clk_core periods after the capture edge. With clk_cfg early, the read word
# loses that much of its setup slack as the SDC times it.
proc window_setting {name kind} {
  if {![info exists ::env($name)] || ![string is $kind -strict $::env($name)] || $::env($name) < 0} {
    check 0 "$name is not set to a non-negative [expr {$kind eq "integer" ? "integer" : "number"}]"
    return ""
  }
  return $::env($name)
}

set window_late [window_setting CFG_WINDOW_LATE double]
set window_early [window_setting CFG_WINDOW_EARLY double]
set next_edge [window_setting READBACK_NEXT_EDGE integer]
set mode [file rootname [file tail $::env(CLOCK_SDC)]]

if {"clk_cfg" ni $clocks} {
  puts "read-back window: not evaluated in $mode mode, because clk_cfg is not defined there and scan_clk clocks every register"
} elseif {$window_late ne "" && $window_early ne "" && $next_edge ne ""} {
  puts [format "%-42s %4s %-8s %-22s %-16s %8s  %s" macro port corner "window end" relation slack "worst register"]
  foreach readback $readbacks {
    lassign $readback name port sram_clock flops
    set flop_clocks [lsort -unique [concat {*}[lmap flop $flops {
      lmap clock [get_property [get_pins $flop/CLK] clocks] {get_property $clock name}
    }]]]
    if {$sram_clock ne "clk_core" || $flop_clocks ne "clk_cfg"} {
      check 0 "$name dout$port: read back on $flop_clocks from $sram_clock, which has no published window"
      continue
    }

    set sram_early [get_property [get_pins $name/clk$port] arrival_min_rise]
    set period [get_property [get_clocks $sram_clock] period]
    set worst {}
    foreach flop $flops {
      set late [get_property [get_pins $flop/CLK] arrival_max_rise]
      set hold [hold_requirement $flop]
      set slack [expr {$sram_early + $next_edge * $period - ($late + $window_late) - $hold - $hold_uncertainty}]
      if {![llength $worst] || $slack < [lindex $worst 0]} {
        set worst [list $slack [get_full_name [get_cells $flop]]]
      }
    }
    lassign $worst slack flop
    puts [format "%-42s %4s %-8s %-22s %-16s %8.3f  %s" $name $port $corner "clk_cfg $window_late ns late" \
      "hold, next edge $next_edge" $slack $flop]
    check [expr {$slack >= 0.0}] \
      "$name dout$port read-back with clk_cfg $window_late ns late: hold at $flop [format %.3f [expr {-$slack}]] ns short, with the next SRAM edge $next_edge clk_core periods after the capture"

    set paths [find_timing_paths -through [get_pins $name/dout$port*] -to [get_cells $flops] -path_delay max \
      -sort_by_slack -group_path_count 1]
    if {![llength $paths]} {
      check 0 "$name dout$port: no timed path to its read-back registers"
      continue
    }
    set path [lindex $paths 0]
    set slack [expr {[get_property $path slack] - $window_early}]
    set flop [get_full_name [get_cells -of_objects [get_property $path endpoint]]]
    puts [format "%-42s %4s %-8s %-22s %-16s %8.3f  %s" $name $port $corner "clk_cfg $window_early ns early" \
      setup $slack $flop]
    check [expr {$slack >= 0.0}] \
      "$name dout$port read-back with clk_cfg $window_early ns early: setup at $flop [format %.3f [expr {-$slack}]] ns short"
  }
  if {![llength $readbacks]} {
    check 0 "no SRAM port is read back on another clock, so the read-back window has nothing to judge"
  }
}

# SRAM INPUT SLEW
# The SRAM view is characterized up to 0.04 ns of input slew, so its setup
# and hold figures are extrapolated beyond that. The inputs are held to a
# limit that a driver at the macro edge meets at ss.
if {"clk_core" in $clocks} {
  puts [format "%-52s %8s  %s" macro slew pin]
  foreach macro [get_cells -quiet *.u_macro] {
    set worst {0.0 -}
    foreach pin [get_pins -of_objects $macro -filter "direction==input"] {
      if {[string match clk* [get_property $pin lib_pin_name]]} continue
      set value [slew $pin]
      if {$value > [lindex $worst 0]} {
        set worst [list $value [get_full_name $pin]]
      }
    }
    puts [format "%-52s %8.3f  %s" [get_full_name $macro] {*}$worst]
    if {$corner eq "slow"} {
      check [expr {[lindex $worst 0] <= $sram_input_slew_max}] \
        "[lindex $worst 1] slew [format %.3f [lindex $worst 0]] ns over $sram_input_slew_max"
    }
  }
}

# TABLE
if {[info exists ::env(CLOCK_CSV)] && $::env(CLOCK_CSV) ne ""} {
  set file [open $::env(CLOCK_CSV) w]
  puts $file group,sinks,planned_ns,min_ns,mean_ns,max_ns
  puts $file [join $rows \n]
  close $file
}

# TYPICAL CORNER
# The make target runs the slow and fast corners, so the slow session runs
# the typical one for the clock-pin slew, in a session of its own.
if {$corner eq "slow"} {
  set ::env(CLOCK_CORNER) typical
  if {[info exists ::env(CLOCK_CSV)]} {
    set ::env(CLOCK_CSV) [string map {_slow. _typical.} $::env(CLOCK_CSV)]
  }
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
puts "PASS $corner: insertion, spread, schedule, read capture, read-back window, clock slew and gates within limits"
