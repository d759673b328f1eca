# The platform's technology LEF gives no resistance for cuts, so extraction
# would count every via as a short. Each cut layer takes the kit's nominal
# value from its own technology LEF.
proc set_cut_resistance {lef} {
  set file [open $lef]
  set layer ""
  set cut 0
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
      set cut 0
    } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
      set cut 1
    } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
      set tech_layer [[ord::get_db_tech] findLayer $layer]
      if {$tech_layer ne "NULL"} {
        $tech_layer setResistance $ohms
      }
    }
  }
  close $file
}
