source flow/common.tcl
read_db $::env(BUILD_DIR)/place.odb
read_constraints
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source_hook cts

set block [ord::get_db_block]
set slow_scene [lindex $::env(CORNERS) 0]
set base_latency 2.7
set tolerance 0.1
set repeater_master sky130_fd_sc_hd__clkbuf_16
set repeater_span 600.0
set delay_master sky130_fd_sc_hd__clkdlybuf4s25_1
set fine_master sky130_fd_sc_hd__clkbuf_2

# The SDC holds the schedule as ideal pin latencies before the tree, which the
# tree builder would keep. Reading it as after the tree removes them.
set ::clock_tree_built 1
read_constraints

# MEASUREMENT
# Latency at the slow corner, midway between early and late arrival
proc latency {pin} {
  with_output_to_variable text {report_arrival -scene $::slow_scene -digits 4 $pin}
  if {![regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    error "no rising clock arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2}
}

proc mean_latency {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [latency $pin]}]
  }
  expr {$sum / [llength $pins]}
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "[$net getName] has no driver"
}

proc centre {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# SCHEDULE
set schedule [file join [file dirname [lindex $::env(SDC) 0]] clock_schedule.csv]
set file [open $schedule]
gets $file
set groups {}
while {[gets $file line] > 0} {
  lassign [split $line ,] group pattern planned
  set pins [get_pins -of_objects [get_cells $pattern] -filter "is_register_clock"]
  dict set groups $group [list $planned $pins]
}
close $file

set scheduled {}
dict for {group entry} $groups {
  foreach pin [lindex $entry 1] {
    dict set scheduled [get_full_name $pin] $group
  }
}

# EARLY GROUPS
# The tree builder would balance these sinks with the registers. They are
# taken off the tree and given their own branches from the clock root. An
# SRAM has its two clock pins on opposite edges, so each pin gets a branch.
set detached {}
dict for {group entry} $groups {
  lassign $entry planned pins
  if {$planned >= $base_latency - $tolerance} {
    continue
  }
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin $pin]
    set source [driver_of [$iterm getNet]]
    set key [list $group [get_full_name $pin]]
    dict set detached $key source [list [[$source getInst] getName] [[$source getMTerm] getName]]
    dict set detached $key planned $planned
    dict set detached $key sink [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    $iterm disconnect
  }
}

# TREES
set cts_args {}
if {[info exists ::env(CTS_ARGS)]} {
  set cts_args $::env(CTS_ARGS)
}
clock_tree_synthesis \
  -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
  -root_buf sky130_fd_sc_hd__clkbuf_16 \
  -sink_clustering_enable -balance_levels {*}$cts_args
estimate_parasitics -placement

proc root_net {clock} {
  set mux [lindex [get_cells u_clkmux_[string map {clk_ ""} $clock].*] 0]
  [[sta::sta_to_db_inst $mux] findITerm X] getNet
}

proc unscheduled {clock} {
  lmap pin [all_registers -clock $clock -clock_pins] {
    if {[dict exists $::scheduled [get_full_name $pin]]} continue
    set pin
  }
}

# ROOT DELAY
# Delay cells right after the clock mux bring the register mean up to the
# planned base, since the chip balances its own trees to this block's.
proc delay_root {clock target} {
  set pins [unscheduled $clock]
  set mean [mean_latency $pins]
  set count 0
  while {$mean < $target - $::tolerance && $count < 8} {
    set cell [insert_buffer -net [[root_net $clock] getName] -buffer_cell $::delay_master \
      -buffer_name ${clock}_root_delay -net_name ${clock}_root_delay]
    estimate_parasitics -placement
    set mean [mean_latency $pins]
    if {$mean > $target + $::tolerance} {
      $cell swapMaster [[ord::get_db] findMaster $::fine_master]
      estimate_parasitics -placement
      set mean [mean_latency $pins]
    }
    incr count
  }
  puts [format "%s: %d root delay cells, register mean %.3f ns" $clock $count $mean]
  return $mean
}

set core_mean [delay_root clk_core $base_latency]

# clk_cfg paths to clk_core are timed as synchronous, so its mean follows.
delay_root clk_cfg $core_mean

# EARLY GROUP BRANCHES
# Each sink gets a chain of repeaters from its old source, which is the
# clock mux or a clock gate, and then delay cells up to its planned latency.
# The first repeater stands at the source, so that the source drives no long
# wire.
set repeater [[ord::get_db] findMaster $repeater_master]
set index 0
dict for {key entry} $detached {
  lassign [dict get $entry source] source_name source_pin
  set source [[$block findInst $source_name] findITerm $source_pin]
  lassign [dict get $entry sink] sink_name sink_pin
  set sink [[$block findInst $sink_name] findITerm $sink_pin]
  lassign [centre $source] x0 y0
  lassign [centre $sink] x1 y1
  set span [expr {hypot($x1 - $x0, $y1 - $y0) / [$block getDbUnitsPerMicron]}]
  set stages [expr {max(1, int(ceil($span / $repeater_span)))}]

  set net [$source getNet]
  set branch {}
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set buffer [odb::dbInst_create $block $repeater branch_${index}_$stage]
    set x [expr {int($x0 + ($x1 - $x0) * ($stage - 1.0) / $stages)}]
    set y [expr {int($y0 + ($y1 - $y0) * ($stage - 1.0) / $stages)}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block branch_${index}_$stage]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
    lappend branch $buffer
  }
  $sink connect $net
  estimate_parasitics -placement

  set planned [dict get $entry planned]
  set pin [sta::db_to_sta_pin $sink]
  set loads [list $pin]
  set count 0
  while {[latency $pin] < $planned - $tolerance && $count < 8} {
    set cell [insert_buffer -load_pins $loads -buffer_cell $delay_master \
      -buffer_name branch_${index}_delay -net_name branch_${index}_delay]
    estimate_parasitics -placement
    if {[latency $pin] > $planned + $tolerance} {
      $cell swapMaster [[ord::get_db] findMaster $fine_master]
      estimate_parasitics -placement
    }
    incr count
  }
  puts [format "%s %s: %d repeaters, %d delay cells, %.3f ns" [lindex $key 0] [lindex $key 1] \
    $stages $count [latency $pin]]
  incr index
}

# SHIFT CLOCK
# scan_clk is no clock in func, so placement buffered its port as data. The
# buffers between the port and the clock muxes are sized as a clock root.
set root [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
set net [[$block findBTerm scan_clk] getNet]
while {1} {
  set buffers [lmap iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock] && [string match *buf* [[$inst getMaster] getName]]} { set inst } else continue
  }]
  if {[llength $buffers] != 1} {
    break
  }
  set buffer [lindex $buffers 0]
  $buffer swapMaster $root
  set net [[$buffer findITerm X] getNet]
}
estimate_parasitics -placement

# LATE GROUPS
# Delay cells ahead of the group's sinks on each leaf net, after the tree
dict for {group entry} $groups {
  lassign $entry planned pins
  if {$planned <= $base_latency + $tolerance} {
    continue
  }
  set leaves {}
  foreach pin $pins {
    dict lappend leaves [[[sta::sta_to_db_pin $pin] getNet] getName] $pin
  }
  dict for {leaf loads} $leaves {
    set count 0
    while {[mean_latency $loads] < $planned - $tolerance && $count < 8} {
      insert_buffer -load_pins $loads -buffer_cell $delay_master \
        -buffer_name ${group}_delay -net_name ${group}_delay
      estimate_parasitics -placement
      incr count
    }
  }
}

# Later repairs would resize or rebuild the hand-made branches.
set_dont_touch [get_cells -quiet branch_*]
set_dont_touch [get_nets -quiet branch_*]

# LEGALIZATION
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
global_connect
estimate_parasitics -placement

# The SDC is sourced again so that port budgets follow the new tree.
read_constraints

# REPORTS
set reports $::env(REPORTS)
report_cts -out_file $reports/cts.rpt
report_clock_skew -digits 3 > $reports/cts_skew.rpt
report_worst_slack -max -digits 3 > $reports/cts_slack.rpt
report_worst_slack -min -digits 3 >> $reports/cts_slack.rpt

write_db $::env(BUILD_DIR)/cts.odb
write_def $::env(BUILD_DIR)/cts.def
