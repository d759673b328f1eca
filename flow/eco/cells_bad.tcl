source flow/eco/cells.tcl
read_db $::env(ECO_BASE_DB)
set block [ord::get_db_block]
set before [cell_table $block]

proc first_of {block master {orient ""}} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master && ($orient eq "" || [$inst getOrient] eq $orient)} {
      return $inst
    }
  }
  error "no instance of $master"
}

# BAD INPUT
set moved [first_of $block sky130_fd_sc_hd__buf_4]
lassign [$moved getLocation] x y
$moved setLocation [expr {$x + 460}] $y
# A mirrored cell keeps its right edge when it grows, and would also count
# as moved, so the resized cell is an unmirrored one.
set resized [first_of $block sky130_fd_sc_hd__inv_2 R0]
$resized swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__inv_4]
set fill [first_of $block sky130_fd_sc_hd__fill_1]
set fill_name [$fill getName]
odb::dbInst_destroy $fill
puts "bad input: [$moved getName] moved, [$resized getName] resized, $fill_name removed"

set faults [compare_cells $before [cell_table $block]]
if {$faults > 0} {
  error "$faults cells differ from the base layout"
}
