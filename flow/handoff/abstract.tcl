read_db $::env(BUILD_DIR)/final.odb
set views $::env(VIEWS_DIR)
set design $::env(DESIGN)

# NETLISTS
# Fill, tap and decap cells have no signal pin. The logical netlist leaves
# them out, and the physical one keeps them with every supply connection.
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set signals [lmap mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set mterm
  }]
  if {![llength $signals]} {
    lappend physical [$master getName]
  }
}
set physical [lsort -unique $physical]
puts "physical-only cells: $physical"
write_verilog -remove_cells $physical $views/$design.v
write_verilog -include_pwr_gnd $views/${design}_physical.v

# ABSTRACT
# Every layer in use is blocked over the die, met5 included. The met5 shapes
# are all supply straps and the chip's straps must reach them, so the met5
# blockage is taken out again.
set lef $views/$design.lef
write_abstract_lef -bloat_occupied_layers $lef.full
set file [open $lef.full]
set lines [split [string trimright [read $file] \n] \n]
close $file
set kept {}
set in_obs 0
set layer ""
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obs 1
  } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
    set in_obs 0
    set layer ""
  } elseif {$in_obs} {
    regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer
  }
  if {$in_obs && $layer eq "met5"} continue
  lappend kept $line
}
set file [open $lef w]
puts $file [join $kept \n]
close $file
file delete $lef.full
