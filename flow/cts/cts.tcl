source flow/common.tcl
read_db $::env(BUILD_DIR)/place.odb
read_constraints
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# The SDC holds the schedule as ideal pin latencies before the tree, which the
# tree builder would keep. Reading it as after the tree removes them.
set ::clock_tree_built 1
read_constraints
source_hook cts

set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
set slow_scene [lindex $::env(CORNERS) 0]
set base_latency $::env(CLOCK_BASE_LATENCY)
set routing_allowance 0.08
set tolerance 0.05
set pad_margin 0.25
set capture_margin $::env(CLOCK_CAPTURE_MARGIN)
set gate_capture_margin $::env(CLOCK_GATE_CAPTURE_MARGIN)
set trunk_master sky130_fd_sc_hd__clkbuf_16
set trunk_span 2200.0
set sinks_per_tap 400
set leaf_fanout 20
set leaf_span 200.0
set bank_span 300.0
set node_span 500.0
set node_fanout 12
set root_fanout 16
set pad_masters $::env(CLOCK_PAD_MASTERS)

source flow/cts/latency.tcl

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "[$net getName] has no driver"
}

proc centre {iterm} {
  lassign [$iterm getAvgXY] found x y
  list $x $y
}

proc centroid {iterms} {
  set sx 0.0
  set sy 0.0
  foreach iterm $iterms {
    lassign [centre $iterm] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  list [expr {int($sx / [llength $iterms])}] [expr {int($sy / [llength $iterms])}]
}

proc sink_iterms {net} {
  lmap iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set iterm
  }
}

proc is_gate {inst} {
  string match *dlclkp* [[$inst getMaster] getName]
}

proc place_cell {inst x y} {
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

# Repeaters from the driver of a net towards a point, one per trunk span of
# Manhattan length. The first stands at the driver, so that the driver sees
# no long wire. Returns the net that reaches the point.
proc trunk {net x1 y1 name {final 0}} {
  lassign [centre [driver_of $net]] x0 y0
  set span [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / $::microns}]
  set stages [expr {max(1, int(ceil($span / $::trunk_span)))}]
  set master [[ord::get_db] findMaster $::trunk_master]
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set buffer [odb::dbInst_create $::block $master ${name}_$stage]
    set fraction [expr {($stage - 1.0) / $stages}]
    place_cell $buffer [expr {$x0 + ($x1 - $x0) * $fraction}] [expr {$y0 + ($y1 - $y0) * $fraction}]
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $::block ${name}_${stage}_net]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
  }
  if {$final} {
    set buffer [odb::dbInst_create $::block $master ${name}_end]
    place_cell $buffer $x1 $y1
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $::block ${name}_end_net]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
  }
  return $net
}

# Sinks split into compact regions by a few rounds of k-means, started from
# equal slices in x so that the result repeats.
proc regions {iterms count} {
  set points [lsort -integer -index 1 [lmap iterm $iterms {concat [list $iterm] [centre $iterm]}]]
  set size [expr {int(ceil([llength $points] / double($count)))}]
  set centres {}
  for {set k 0} {$k < $count} {incr k} {
    lappend centres [centroid [lmap p [lrange $points [expr {$k * $size}] [expr {($k + 1) * $size - 1}]] {lindex $p 0}]]
  }
  for {set round 0} {$round < 12} {incr round} {
    set members [lrepeat $count {}]
    foreach point $points {
      lassign $point iterm x y
      set best 0
      set best_distance Inf
      set k 0
      foreach c $centres {
        set distance [expr {abs($x - [lindex $c 0]) + abs($y - [lindex $c 1])}]
        if {$distance < $best_distance} {
          set best $k
          set best_distance $distance
        }
        incr k
      }
      lset members $best [concat [lindex $members $best] [list $iterm]]
    }
    set members [lmap m $members {if {![llength $m]} continue; set m}]
    set centres [lmap m $members {centroid $m}]
    set count [llength $members]
  }
  return $members
}

# Sinks split into clusters of at most a given size and, where a span is
# given, of at most that width plus height in um, by halving along the longer
# side, so that clusters are compact and even.
proc bisect {iterms size {span Inf}} {
  set points [lmap iterm $iterms {concat [list $iterm] [centre $iterm]}]
  set xs [lmap p $points {lindex $p 1}]
  set ys [lmap p $points {lindex $p 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $iterms] <= $size && ($width + $height) <= $span * $::microns || [llength $iterms] < 2} {
    return [list $iterms]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lmap p [lsort -integer -index $axis $points] {lindex $p 0}]
  set half [expr {[llength $sorted] / 2}]
  concat [bisect [lrange $sorted 0 [expr {$half - 1}]] $size $span] [bisect [lrange $sorted $half end] $size $span]
}

# Tree below a net: leaf buffers over clusters of sinks, then levels of
# buffers over clusters of the level below until the net drives no more than
# a few cells. The stock builder puts an H-tree of fanout two to four above
# its leaves, which costs two or three stages more at ss. The top level
# stands together at the end of the trunk, so that the trunk sees no long
# wire beyond it and the region's wire is shared by the top-level buffers.
# A tree without a top point, such as a bank's, keeps every node amid its
# sinks. A bank gate's clock pin is left on the net for a later step.
proc build_tree {net name {top_point {}}} {
  set master [[ord::get_db] findMaster $::trunk_master]
  set loads [lmap iterm [sink_iterms $net] {
    if {[is_gate [$iterm getInst]]} continue
    set iterm
  }]
  set fanout $::leaf_fanout
  set span $::leaf_span
  set level 0
  while {$level == 0 || ([llength $top_point] && $level == 1 && [llength $loads] > 1) || [llength $loads] > $::root_fanout} {
    set clusters [bisect $loads $fanout $span]
    set top [expr {[llength $top_point] && $level > 0 && [llength $clusters] <= $::root_fanout}]
    if {$top} {
      set clusters [bisect $loads [expr {int(ceil([llength $loads] / double($::root_fanout)))}]]
    }
    set inputs {}
    set index 0
    foreach cluster $clusters {
      if {$top} {
        lassign $top_point x y
      } else {
        lassign [centroid $cluster] x y
      }
      set buffer [odb::dbInst_create $::block $master ${name}_L${level}_$index]
      place_cell $buffer $x $y
      set output [odb::dbNet_create $::block ${name}_L${level}_${index}_net]
      $output setSigType CLOCK
      [$buffer findITerm X] connect $output
      foreach iterm $cluster {
        $iterm disconnect
        $iterm connect $output
      }
      [$buffer findITerm A] connect $net
      lappend inputs [$buffer findITerm A]
      incr index
    }
    set loads $inputs
    set fanout $::node_fanout
    set span [expr {$level == 0 ? $::node_span : "Inf"}]
    incr level
  }
  return $level
}

# SCHEDULE
set file [open $::env(CLOCK_SCHEDULE)]
gets $file
set groups {}
while {[gets $file line] > 0} {
  if {[string match #* $line]} continue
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

# SRAM CLOCK PINS
# These sinks come off the nets that the tree builder sees and get their own
# branches once the trees are balanced. An SRAM has its two clock pins on
# opposite edges, so each pin gets a branch.
# The registers that capture a port's read data stand at the macro edge and
# hang from the same branch, where they share the clock, so only the end of
# the branch lies between them and the SRAM pin.
# A port's clock gate stands at the end of its branch, after the capture
# taps, and its output drives the SRAM pin alone. The branch then ends at
# the gate's clock pin, and the gate keeps its output net to the pin.
source flow/cts/capture.tcl
set detached {}
set other_captures {}
set port_gates {}
dict for {group entry} $groups {
  lassign $entry planned pins
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin $pin]
    set macro [$iterm getInst]
    if {![$macro isBlock]} continue
    set net [$iterm getNet]
    set source [driver_of $net]
    set gate {}
    set end $iterm
    if {[is_gate [$source getInst]]} {
      set gate [$source getInst]
      set end [$gate findITerm CLK]
      set net [$end getNet]
      set source [driver_of $net]
      dict set port_gates [$gate getName] 1
    }
    set key [list $group [get_full_name $pin]]
    dict set detached $key source [list [[$source getInst] getName] [[$source getMTerm] getName]]
    dict set detached $key planned $planned
    dict set detached $key sink [list [$macro getName] [[$iterm getMTerm] getName]]
    dict set detached $key gate [expr {$gate eq "" ? "" : [$gate getName]}]
    set captures {}
    set flops [capture_flops $macro [string index [[$iterm getMTerm] getName] end]]
    if {$flops ne "unused"} {
      foreach flop $flops {
        set clock_pin [[$block findInst $flop] findITerm CLK]
        if {[$clock_pin getNet] ne $net} {
          lappend other_captures $clock_pin
          continue
        }
        $clock_pin disconnect
        lappend captures $flop
      }
    }
    dict set detached $key captures $captures
    $end disconnect
  }
}

# CLOCK ROOTS
# Every functional clock leaves its multiplexer at the south clock ports,
# which is sized up because it drives several trunks.
set roots {}
foreach clock {clk_core clk_cfg clk_rx} {
  set mux [lindex [get_cells u_clkmux_[string map {clk_ ""} $clock].*] 0]
  set inst [sta::sta_to_db_inst $mux]
  $inst swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__mux2_8]
  dict set roots $clock [[$inst findITerm X] getNet]
}

# Each tree hangs from a trunk that runs from its root to the centre of its
# sinks, where the tree's top level stands. Bank gates among the sinks stay
# on the trunk's end for now, and count for no latency.
set leaves {}
proc hang_tree {clock root sinks name {final 0}} {
  lassign [centroid $sinks] x y
  foreach iterm $sinks {
    $iterm disconnect
  }
  set net [trunk $root $x $y $name $final]
  foreach iterm $sinks {
    $iterm connect $net
  }
  set last [[[driver_of $net] getInst] findITerm A]
  set pins [lmap iterm $sinks {
    if {[is_gate [$iterm getInst]]} continue
    sta::db_to_sta_pin $iterm
  }]
  dict set ::leaves [$net getName] [list $clock $x $y $pins $last]
}

# CLOCK GATES
# A root gate, one of the top level, stands beside its multiplexer, so that
# it gets a sharp edge and drives only the first buffer of its trunk.
# A bank gate stands at its bank and drives its flops through one buffer.
# Its clock pin joins the sinks of its domain, and hangs from a tree of the
# region's gates once the region's tree is padded.
set index 0
set bank_gates {}
foreach inst [$block getInsts] {
  if {![is_gate $inst] || [dict exists $port_gates [$inst getName]]} {
    continue
  }
  set gate_out [[$inst findITerm GCLK] getNet]
  if {[regexp {^[^.]+\.u_cell$} [$inst getName]]} {
    lassign [centre [driver_of [[$inst findITerm CLK] getNet]]] x y
    place_cell $inst $x $y
    hang_tree clk_core $gate_out [sink_iterms $gate_out] gate_trunk_$index
    incr index
    continue
  }
  set sinks [sink_iterms $gate_out]

  # A bank wider than one leaf cluster gets a copy of its gate for every
  # further cluster, on the same clock, enable and test enable. Each gate
  # stands amid its cluster. One gate with a tree of its own over hundreds
  # of microns brought the sample buffer's bank up to 0.7 ns later than its
  # domain. A cluster may span one and a half leaf widths, since a copy for
  # every leaf left a fifth of the copies with one or two flops, and two
  # widths let the clock pins of the estimator's tap banks slew to 168 ps.
  set copy 0
  foreach cluster [bisect $sinks $leaf_fanout $bank_span] {
    if {$copy == 0} {
      set gate $inst
    } else {
      set gate [odb::dbInst_create $block [$inst getMaster] [$inst getName]_copy$copy]
      foreach pin {CLK GATE SCE} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} {
          [$gate findITerm $pin] connect $net
        }
      }
      set output [odb::dbNet_create $block [$gate_out getName]_copy$copy]
      $output setSigType CLOCK
      [$gate findITerm GCLK] connect $output
    }
    lassign [centroid $cluster] x y
    place_cell $gate $x $y

    # The gate drives one strong buffer beside it, since its own drive
    # leaves the flops' clock pins over the slew limit.
    set tree bank_tree[dict size $bank_gates]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $trunk_master] ${tree}_L0_0]
    place_cell $buffer $x $y
    set leaf [odb::dbNet_create $block ${tree}_L0_0_net]
    $leaf setSigType CLOCK
    foreach iterm $cluster {
      $iterm disconnect
      $iterm connect $leaf
    }
    [$buffer findITerm A] connect [[$gate findITerm GCLK] getNet]
    [$buffer findITerm X] connect $leaf
    dict set bank_gates [$gate getName] [lmap iterm $cluster {sta::db_to_sta_pin $iterm}]
    incr copy
  }
}

# CAPTURE OF ANOTHER CLOCK
# Registers of another clock that capture an SRAM's read data (the register
# port's read-back on clk_cfg) share no clock path with the SRAM pin, so no
# common part is credited between them. They get a trunk of their own and
# stand a fixed lead ahead of their domain, so that the SRAM pin can follow
# them closely enough at ss and still trail them by their hold at ff.
set capture_lead $::env(CLOCK_OTHER_CAPTURE_LEAD)
set index 0
dict for {clock root} $roots {
  set sinks [lmap iterm $other_captures {
    if {[$iterm getNet] ne $root} continue
    set iterm
  }]
  if {[llength $sinks]} {
    hang_tree $clock $root $sinks capture_trunk_$index
    incr index
  }
}

# REGIONS
# The other sinks of a domain are split into regions, each with its own trunk.
# A region with bank gates gets a repeater at its trunk's end, so that its
# pad cells stand there and the gates can take the trunk ahead of them.
dict for {clock root} $roots {
  set sinks [lmap iterm [sink_iterms $root] {
    set inst [$iterm getInst]
    if {[$inst isBlock] || [string match capture_trunk_* [$inst getName]]} continue
    if {[is_gate $inst] && ![dict exists $bank_gates [$inst getName]]} continue
    set iterm
  }]
  set count [expr {max(1, int(round([llength $sinks] / double($sinks_per_tap))))}]
  set index 0
  foreach region [regions $sinks $count] {
    set gated [llength [lmap iterm $region {
      if {![is_gate [$iterm getInst]]} continue
      set iterm
    }]]
    hang_tree $clock $root $region ${clock}_trunk_$index [expr {$gated > 0}]
    incr index
  }
}

# Bank gates leave their region's net until the trees are padded, so that
# the copies of a wide bank do not load the trunk's end while it is measured.
set region_gates {}
dict for {net entry} $leaves {
  foreach iterm [sink_iterms [$block findNet $net]] {
    if {![is_gate [$iterm getInst]]} continue
    $iterm disconnect
    dict lappend region_gates $net $iterm
  }
}

# TREES
set index 0
set tree_names {}
dict for {net entry} $leaves {
  lassign $entry clock x y
  build_tree [$block findNet $net] ${clock}_tree$index [list $x $y]
  dict set tree_names $net ${clock}_tree$index
  incr index
}

# SRAM BRANCHES
# Each SRAM clock pin gets a trunk from its old source, ending in its port's
# gate, or in a buffer of its own, at the pin. Pins on the multiplexer share
# one root buffer beside it, so that they add a single load there.
set sram_root {}
set branches {}
set index 0
dict for {key entry} $detached {
  lassign [dict get $entry source] source_name source_pin
  set source [[$block findInst $source_name] findITerm $source_pin]
  set net [$source getNet]
  if {[string match u_clkmux_* $source_name]} {
    if {![dict exists $sram_root $source_name]} {
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $trunk_master] sram_root_[dict size $sram_root]]
      lassign [centre $source] x y
      place_cell $buffer $x $y
      [$buffer findITerm A] connect $net
      set output [odb::dbNet_create $block sram_root_[dict size $sram_root]_net]
      $output setSigType CLOCK
      [$buffer findITerm X] connect $output
      dict set sram_root $source_name $output
    }
    set net [dict get $sram_root $source_name]
  }
  lassign [dict get $entry sink] sink_name sink_pin
  set sink [[$block findInst $sink_name] findITerm $sink_pin]
  lassign [centre $sink] x y
  set gate [dict get $entry gate]
  if {$gate eq ""} {
    $sink connect [trunk $net $x $y branch_$index 1]
    set end [[[driver_of [$sink getNet]] getInst] findITerm A]
  } else {
    set gate [$block findInst $gate]
    place_cell $gate $x $y
    set end [$gate findITerm CLK]
    $end connect [trunk $net $x $y branch_$index]
  }
  set captures [lmap flop [dict get $entry captures] {[$block findInst $flop] findITerm CLK}]
  set leaf 0
  foreach cluster [expr {[llength $captures] ? [bisect $captures $leaf_fanout $leaf_span] : {}}] {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $trunk_master] branch_${index}_capture_$leaf]
    place_cell $buffer {*}[centroid $cluster]
    [$buffer findITerm A] connect [$end getNet]
    set output [odb::dbNet_create $block branch_${index}_capture_${leaf}_net]
    $output setSigType CLOCK
    [$buffer findITerm X] connect $output
    foreach iterm $cluster {
      $iterm connect $output
    }
    incr leaf
  }
  lappend branches $index $end $sink [dict get $entry planned] [lindex $key 0] [lindex $key 1] $captures
  incr index
}
source_hook clock_nets
estimate_parasitics -placement

# BALANCING
# Each leaf tree is padded at its input up to the target. For clk_core the
# target is the planned base or the slowest leaf tree, whichever is later.
# clk_cfg then follows the clk_core mean, since their paths are timed as
# synchronous. clk_rx is only held under the limit.
proc unscheduled {pins} {
  lmap pin $pins {
    if {[dict exists $::scheduled [get_full_name $pin]]} continue
    set pin
  }
}

# Delay cells ahead of a tree or pin. Each new cell takes the master that
# lands closest to the target, and is taken out again where even that one
# lands farther off than no cell.
proc unpad {cell} {
  set cell [$::block findInst [$cell getName]]
  set input [[$cell findITerm A] getNet]
  set output [[$cell findITerm X] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $cell} continue
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $output
  estimate_parasitics -placement
}

# The cells go ahead of a trunk's last buffer, so that a strong cell drives
# the wire beyond them.
proc pad {name input pins target {minimum 0}} {
  set count 0
  set mean [mean_latency $pins]
  set built $mean
  while {($mean < $target - $::tolerance || $count < $minimum) && $count < 8} {
    set cell [insert_buffer -load_pins [list [sta::db_to_sta_pin $input]] \
      -buffer_cell [lindex $::pad_masters 0] -buffer_name ${name}_pad -net_name ${name}_padnet]
    set best {}
    foreach master $::pad_masters {
      $cell swapMaster [[ord::get_db] findMaster $master]
      estimate_parasitics -placement
      set value [mean_latency $pins]
      if {![llength $best] || abs($value - $target) < abs([lindex $best 1] - $target)} {
        set best [list $master $value]
      }
    }
    if {$count >= $minimum && abs([lindex $best 1] - $target) >= abs($mean - $target)} {
      unpad $cell
      break
    }
    $cell swapMaster [[ord::get_db] findMaster [lindex $best 0]]
    estimate_parasitics -placement
    set mean [lindex $best 1]
    incr count
  }
  puts [format "%s: %d pad cells, mean %.3f ns, %.3f ns as built" $name $count $mean $built]
  return $mean
}

set means {}
dict for {net entry} $leaves {
  lassign $entry clock x y pins input
  dict set means $net [mean_latency [unscheduled $pins]]
}

# Trees are padded to a little below the slowest one, which is left as
# built, so the domain mean is not lifted to the slowest tree. Pad cells come
# out about 0.15 ns slower on the routed layout than on the placement
# estimate, so the margin is wide, and the post-route trim sizes them again.
set slowest 0.0
dict for {net entry} $leaves {
  if {[lindex $entry 0] eq "clk_core"} {
    set slowest [expr {max($slowest, [dict get $means $net])}]
  }
}
set core_target [expr {max($base_latency - $routing_allowance, $slowest - $pad_margin)}]

set core_means {}
dict for {net entry} $leaves {
  lassign $entry clock x y pins input
  if {$clock eq "clk_core"} {
    set pins [unscheduled $pins]
    lappend core_means [llength $pins] [pad $net $input $pins $core_target]
  }
}

# BANK GATES
# The gates of a region get a tree of their own, from a buffer at the trunk's
# end fed ahead of the region's pads, so that their banks arrive with the
# region's registers. Pad cells ahead of that buffer close the rest.
set gate_index 0
dict for {net entry} $leaves {
  if {![dict exists $region_gates $net]} continue
  lassign $entry clock x y
  set gates [dict get $region_gates $net]

  # The trunk ahead of the region's pads
  set trunk_net [[lindex $entry 4] getNet]
  while {[string match *_pad* [[set driver [[driver_of $trunk_net] getInst]] getName]]} {
    set trunk_net [[$driver findITerm A] getNet]
  }

  # One level of buffers, all at the trunk's end, each over gates of up to
  # a node's span, keeps the gates as far ahead of their banks as the gate
  # and its buffer take.
  set tree [dict get $tree_names $net]_gates
  set master [[ord::get_db] findMaster $trunk_master]
  set root [odb::dbInst_create $block $master ${tree}_root]
  place_cell $root $x $y
  [$root findITerm A] connect $trunk_net
  set output [odb::dbNet_create $block ${tree}_root_net]
  $output setSigType CLOCK
  [$root findITerm X] connect $output
  set index 0
  foreach cluster [bisect $gates $node_fanout $node_span] {
    set buffer [odb::dbInst_create $block $master ${tree}_L1_$index]
    place_cell $buffer $x $y
    set node [odb::dbNet_create $block ${tree}_L1_${index}_net]
    $node setSigType CLOCK
    [$buffer findITerm A] connect $output
    [$buffer findITerm X] connect $node
    foreach gate_pin $cluster {
      $gate_pin connect $node
    }
    incr index
  }

  set banks {}
  foreach gate_pin $gates {
    lappend banks {*}[dict get $bank_gates [[$gate_pin getInst] getName]]
  }
  estimate_parasitics -placement
  lappend core_means [llength $banks] [pad bank_gate_$gate_index [$root findITerm A] $banks $core_target]
  incr gate_index
}

# The region's pads bring its banks' mean to the target, but a bank far
# from its region's gate tree still comes early: the sample buffer's copies
# reached the routed layout 0.4 ns ahead of the slowest trees. Each copy
# whose own flops stay early gets pads of its own ahead of its clock pin.
set copy_index 0
dict for {name pins} $bank_gates {
  if {[mean_latency $pins] < $core_target - $tolerance} {
    set clock_pin [[$block findInst $name] findITerm CLK]
    pad bank_gate_copy_$copy_index $clock_pin $pins $core_target
  }
  incr copy_index
}

set weighted 0.0
set total 0
foreach {count mean} $core_means {
  set weighted [expr {$weighted + $count * $mean}]
  incr total $count
}
set core_mean [expr {$weighted / $total}]

# clk_rx follows as well, so that in shift, where scan_clk drives every
# tree, its port registers do not arrive early at the scan ports.
dict for {net entry} $leaves {
  lassign $entry clock x y pins input
  if {$clock in {clk_cfg clk_rx} && [string match capture_trunk_* $net]} {
    pad $net $input $pins [expr {$core_mean - $capture_lead}]
  } elseif {$clock in {clk_cfg clk_rx}} {
    pad $net $input $pins $core_mean
  }
}

# SRAM BRANCH DELAYS
# Capture registers on a branch are padded to the register target ahead of
# the branch's last repeater, which delays the SRAM pin with them. The read
# data's hold after the rising edge is not measured, so the SRAM pin then
# comes no earlier than the latest register that captures its data, with a
# margin for routing and hold. A port gate shrinks more from ss to ff than
# the pad cells, so behind a gate the margin is wider, and the capture
# registers aim earlier by the difference to keep the pin on its schedule.
# Branches and their capture registers aim low here, since the post-route
# trim can add delay to a branch but not take a pad cell out, and every
# branch keeps one pad cell for the trim to size.
set branch_allowance 0.2
set capture_allowance 0.05
foreach {index end sink planned group name captures} $branches {
  set gated [is_gate [$end getInst]]
  set margin [expr {$gated ? $capture_margin + $gate_capture_margin : $capture_margin}]
  if {[llength $captures]} {
    set repeater [[driver_of [$end getNet]] getInst]
    set target [expr {$core_target - $capture_allowance - ($gated ? $gate_capture_margin : 0.0)}]
    pad branch_${index}_capture [$repeater findITerm A] [lmap iterm $captures {sta::db_to_sta_pin $iterm}] $target
  }
  set target $planned
  set port [string index [[$sink getMTerm] getName] end]
  set flops [capture_flops [$sink getInst] $port]
  if {$flops ne "unused" && [llength $flops]} {
    set latest [tcl::mathfunc::max {*}[lmap flop $flops {latency [get_pins $flop/CLK]}]]
    set target [expr {max($target, $latest + $margin)}]
  }
  set target [expr {$target - $branch_allowance}]
  puts [format "branch_%d: %s %s target %.3f" $index $group $name $target]
  pad branch_$index $end [list [sta::db_to_sta_pin $sink]] $target 1
}

# SHIFT CLOCK
# scan_clk is no clock in func, so placement buffered its port as data. The
# buffers between the port and the clock muxes are sized for the earliest
# arrival at the muxes, which in shift adds to every sink. Of the kit's
# buffers, buf_12 gives it (0.04 ns before clkbuf_16 at ss).
set root [[ord::get_db] findMaster sky130_fd_sc_hd__buf_12]
set net [[$block findBTerm scan_clk] getNet]
while {1} {
  set buffers [lmap iterm [sink_iterms $net] {
    set inst [$iterm getInst]
    if {![string match *buf* [[$inst getMaster] getName]]} continue
    set inst
  }]
  if {[llength $buffers] != 1} {
    break
  }
  set buffer [lindex $buffers 0]
  $buffer swapMaster $root
  set net [[$buffer findITerm X] getNet]
}
estimate_parasitics -placement

# Later repairs would resize or rebuild the hand-made cells.
# The leaf nets stay free for repair.
set_dont_touch [get_cells -quiet {*_trunk_* *_tree* *_pad* branch_* sram_root_*}]
set_dont_touch [get_nets -quiet {*_trunk_* *_pad* branch_* sram_root_*}]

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
