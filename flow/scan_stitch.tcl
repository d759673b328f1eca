# SCAN CHAINS
# Flops are stitched by location after global placement. Chains hold one
# clock domain each, so shift needs no lockup latch.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scan_masters {}
foreach pair $::env(SCAN_SWAP) {
  lappend scan_masters [lindex [split $pair :] 1]
}
set test_ports {scan_clk test_mode scan_en}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Walks back from a clock net through gates, buffers and the clock muxes
# to the functional clock port. Enable pins of clock gates are not followed.
proc clock_ports {net depth} {
  global test_ports
  if {$depth > 40} {
    error "clock path of [$net getName] is too deep"
  }
  set ports {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT" && [$bterm getName] ni $test_ports} {
      lappend ports [$bterm getName]
    }
  }
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    return $ports
  }
  set inst [$driver getInst]
  if {[$inst findITerm CLK] ne "NULL" && [$inst findITerm GCLK] eq "NULL"} {
    error "clock net [$net getName] is driven by the flop [$inst getName]"
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isInputSignal] && $pin ni {GATE SCE S} && [$iterm getNet] ne "NULL"} {
      lappend ports {*}[clock_ports [$iterm getNet] [expr {$depth + 1}]]
    }
  }
  return [lsort -unique $ports]
}

# A flop whose data cone reaches a reset port or a flop of another domain
# within a few gates is taken for the first stage of a synchronizer, and
# must not end a chain.
proc first_stage {inst domain} {
  global flop_domain
  set nets [list [[$inst findITerm D] getNet]]
  for {set depth 0} {$depth < 6 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL"} {
        continue
      }
      foreach bterm [$net getBTerms] {
        if {[string match rst_* [$bterm getName]]} {
          return 1
        }
      }
      set driver [driver_of $net]
      if {$driver eq "NULL"} {
        continue
      }
      set source [$driver getInst]
      if {[dict exists $flop_domain [$source getName]]} {
        if {[dict get $flop_domain [$source getName]] ne $domain} {
          return 1
        }
        continue
      }
      foreach iterm [$source getITerms] {
        if {[$iterm isInputSignal]} {
          lappend next [$iterm getNet]
        }
      }
    }
    set nets $next
  }
  return 0
}

# DOMAINS
set flop_domain [dict create]
set flops {}
set domain_of_net [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  set key [$net getName]
  if {![dict exists $domain_of_net $key]} {
    set ports [clock_ports $net 0]
    if {[llength $ports] != 1} {
      error "flop [$inst getName] is clocked from {$ports}"
    }
    dict set domain_of_net $key [lindex $ports 0]
  }
  dict set flop_domain [$inst getName] [dict get $domain_of_net $key]
  lappend flops $inst
}

# ORDER
# Each group runs north in its west half and back south in its east half,
# snaking across bands, so both ends lie near the south test pins.
set band [expr {round($::env(SCAN_BAND_HEIGHT) * $dbu)}]

proc snake {insts band direction} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list [expr {$direction * $row}] $along $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

proc by_x {insts} {
  set keyed {}
  foreach inst $insts {
    lappend keyed [list [lindex [$inst getLocation] 0] $inst]
  }
  set sorted {}
  foreach item [lsort -integer -index 0 $keyed] {
    lappend sorted [lindex $item 1]
  }
  return $sorted
}

proc split_even {items parts} {
  set groups {}
  set count [llength $items]
  for {set part 0} {$part < $parts} {incr part} {
    set first [expr {$part * $count / $parts}]
    set last [expr {($part + 1) * $count / $parts - 1}]
    lappend groups [lrange $items $first $last]
  }
  return $groups
}

set groups {}
foreach domain {clk_core clk_cfg clk_rx} parts [list $::env(SCAN_CORE_CHAINS) 1 1] {
  set members {}
  foreach inst $flops {
    if {[dict get $flop_domain [$inst getName]] eq $domain} {
      lappend members $inst
    }
  }
  if {[llength $members] == 0} {
    error "no flops in $domain"
  }
  foreach group [split_even [by_x $members] $parts] {
    lassign [split_even $group 2] west east
    lappend groups [list $domain [concat [snake $west $band 1] [snake $east $band -1]]]
  }
}
if {[llength $groups] != $::env(SCAN_CHAINS)} {
  error "[llength $groups] chains built, $::env(SCAN_CHAINS) planned"
}

# STITCH
set db [ord::get_db]
set buffer_master [$db findMaster $::env(SCAN_OUT_BUFFER)]
set report [open $::env(CHAINS_FILE) w]
set index 0
foreach group $groups {
  lassign $group domain chain

  # Move a synchronizer's first stage off the end of the chain.
  set last [expr {[llength $chain] - 1}]
  while {[first_stage [lindex $chain $last] $domain]} {
    incr last -1
    if {$last < 0} {
      error "chain $index holds only first synchronizer stages"
    }
  }
  if {$last != [llength $chain] - 1} {
    set keeper [lindex $chain $last]
    set chain [concat [lreplace $chain $last $last] [list $keeper]]
  }

  set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
  foreach inst $chain {
    set data [$inst findITerm SCD]
    $data disconnect
    $data connect $previous
    set output [$inst findITerm Q]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
      $output connect $previous
    }
  }

  # What drives scan_out in the synthesized netlist (a tie, or a buffer on a
  # tie) gives way to a buffer on the last flop, and cells left driving
  # nothing go with it.
  set port_net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set driver [driver_of $port_net]
  if {$driver ne "NULL"} {
    set pending [list [$driver getInst]]
    $driver disconnect
    while {[llength $pending]} {
      set inst [lindex $pending 0]
      set pending [lrange $pending 1 end]
      set idle 1
      set inputs {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL"} continue
        if {[$iterm isOutputSignal]} {
          set idle 0
        } else {
          lappend inputs $net
        }
      }
      if {!$idle} continue
      odb::dbInst_destroy $inst
      foreach net $inputs {
        set loads [llength [lsearch -all -inline -not [lmap iterm [$net getITerms] {$iterm isOutputSignal}] 1]]
        set source [driver_of $net]
        if {$loads == 0 && [llength [$net getBTerms]] == 0} {
          if {$source ne "NULL"} {
            $source disconnect
            lappend pending [$source getInst]
          }
          odb::dbNet_destroy $net
        }
      }
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_driver_$index"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm X] connect $port_net
  $buffer setLocation {*}[[lindex $chain end] getLocation]
  $buffer setPlacementStatus PLACED

  puts $report "chain $index $domain [llength $chain]"
  foreach inst $chain {
    puts $report "flop [$inst getName]"
  }
  puts "scan chain $index: $domain, [llength $chain] flops, ends on [[lindex $chain end] getName]"
  incr index
}
close $report
global_connect
