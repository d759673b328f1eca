# SCAN FLOP SWAP
# Every plain flop becomes its scan twin of the same drive. The scan data
# pins stay open until the chains are stitched after global placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "the netlist has no scan_en net"
}

set twins [dict create]
foreach pair $::env(SCAN_SWAP) {
  lassign [split $pair :] plain scan
  dict set twins $plain [$db findMaster $scan]
}

set swapped 0
foreach inst [$block getInsts] {
  set plain [[$inst getMaster] getName]
  if {![dict exists $twins $plain]} {
    continue
  }
  set name [$inst getName]
  set scan [odb::dbInst_create $block [dict get $twins $plain] "${name}_scan"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      [$scan findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  [$scan findITerm SCE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan rename $name
  incr swapped
}

# CLOCK GATES
# A test enable that the RTL ties off takes scan_en, so that shift passes
# every gate.
set gates 0
foreach inst [$block getInsts] {
  if {![string match *sdlclkp* [[$inst getMaster] getName]]} {
    continue
  }
  set enable [$inst findITerm SCE]
  set net [$enable getNet]
  if {$net eq $scan_enable} {
    continue
  }
  set tied [expr {$net eq "NULL"}]
  if {!$tied} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match *conb_1 [[[$iterm getInst] getMaster] getName]]} {
        set tied 1
      }
    }
  }
  if {$tied} {
    $enable disconnect
    $enable connect $scan_enable
    incr gates
  }
}

# UNUSED TIES
foreach inst [$block getInsts] {
  if {[string match *conb_1 [[$inst getMaster] getName]]} {
    set used 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm getSigType] eq "SIGNAL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        set used 1
      }
    }
    if {!$used} {
      odb::dbInst_destroy $inst
    }
  }
}
puts "scan swap: $swapped flops, $gates clock gates given scan_en"
