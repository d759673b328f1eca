# Master, origin, orientation and placement status of every instance
proc cell_table {block} {
  set table [dict create]
  foreach inst [$block getInsts] {
    dict set table [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $table
}

# Prints a FAIL line for each cell added, removed, resized, moved or turned,
# and returns their number.
proc compare_cells {before after} {
  set faults 0
  dict for {name entry} $before {
    if {![dict exists $after $name]} {
      puts "FAIL cell $name removed"
      incr faults
      continue
    }
    lassign $entry master location orient status
    lassign [dict get $after $name] new_master new_location new_orient new_status
    if {$master ne $new_master} {
      puts "FAIL cell $name changed from $master to $new_master"
      incr faults
    }
    if {$location ne $new_location || $orient ne $new_orient} {
      puts "FAIL cell $name moved from $location $orient to $new_location $new_orient"
      incr faults
    }
    if {$status ne $new_status} {
      puts "FAIL cell $name changed from $status to $new_status"
      incr faults
    }
  }
  dict for {name entry} $after {
    if {![dict exists $before $name]} {
      puts "FAIL cell $name added ([lindex $entry 0])"
      incr faults
    }
  }
  return $faults
}

# Signal inputs of the given instances that are on no net, as cell/pin
proc open_inputs {insts} {
  set open {}
  foreach inst [lsort -unique $insts] {
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK} && [$iterm getNet] eq "NULL"} {
        lappend open "[$inst getName]/[$mterm getName]"
      }
    }
  }
  return $open
}
