source flow/common.tcl
read_db $::env(BUILD_DIR)/gplace.odb
read_constraints
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source_hook place
estimate_parasitics -placement

# PORT BUFFERS
buffer_ports

# DESIGN REPAIR
# This also builds the scan_en tree, which the stitch left unbuffered.
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_tie_fanout -separation 5 sky130_fd_sc_hd__conb_1/LO
repair_tie_fanout -separation 5 sky130_fd_sc_hd__conb_1/HI

# SRAM INPUT DRIVERS
# The SRAM view is characterized up to 0.04 ns of input slew. Each address,
# data, mask and enable pin gets a buffer of its own at the macro edge, so
# the slew there stays close to that range. Tied pins keep their tie cell.
set sram_drivers {}
foreach pin [get_pins -quiet -of_objects [get_cells -quiet *.u_macro] -filter "direction==input"] {
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  if {[string match clk* [[$iterm getMTerm] getName]] || $net eq "NULL"} continue
  set tied 0
  foreach other [$net getITerms] {
    if {[$other isOutputSignal] && [string match *conb* [[[$other getInst] getMaster] getName]]} {
      set tied 1
    }
  }
  if {$tied} continue
  set buffer [insert_buffer -load_pins [list $pin] -buffer_cell $::env(SRAM_INPUT_DRIVER) \
    -buffer_name sram_input -net_name sram_input_net]
  lassign [$iterm getAvgXY] found x y
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  lappend sram_drivers [$buffer getName]
}
# Hold repair would otherwise put its delay cells between a driver and its
# pin, where they drive the pin with a slow edge.
set_dont_touch [get_cells $sram_drivers]
set_dont_touch [get_nets -of_objects [get_pins -of_objects [get_cells $sram_drivers] -filter "direction==output"]]
puts "SRAM input drivers: [llength $sram_drivers]"

# LEGALIZATION
# A tie cell that abuts some cells breaks the kit's npc.2 rule.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
optimize_mirroring

# TIMING REPAIR
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)

# SPARE CELLS
# Groups are placed once the SRAM input drivers and the repair buffers
# stand, so that they are within reach too. Each group is set down as a
# block of three rows centred on its place, and legalization spreads it.
# The cells, their tie cells and the tie nets are kept from every later
# repair, so the groups reach the final layout whole.
set db [ord::get_db]
set block [ord::get_db_block]
set spare_def $::env(BUILD_DIR)/spare_input.def
set spare_groups $::env(BUILD_DIR)/spare_groups.txt
write_def $spare_def
puts [exec python3 flow/spares.py --def $spare_def --floorplan $::env(FLOORPLAN_JSON) --tap $::env(TAP_CELL_NAME) \
  --gates {*}$::env(SPARE_GATES) --cover-um $::env(SPARE_COVER_UM) --patch-um $::env(SPARE_PATCH_UM) \
  --flop-cover-um $::env(SPARE_FLOP_COVER_UM) --keepout-um $::env(SPARE_READ_KEEPOUT_UM) \
  --corridor-um $::env(SPARE_CORRIDOR_UM) \
  --control-cover-um $::env(SPARE_CONTROL_COVER_UM) --control {*}$::env(SPARE_CONTROL) \
  --control-groups $::env(SPARE_CONTROL_GROUPS) --second-cover {*}$::env(SPARE_SECOND_COVER) \
  --lef $::env(CELL_LEF) {*}$::env(MACRO_LEFS) --out $spare_groups]
file delete $spare_def
set dbu [$block getDbUnitsPerMicron]
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set gates {}
foreach gate $::env(SPARE_GATES) {
  lassign [split $gate :] kind master count
  lappend gates $kind $master $count
}
set spare_count 0
set groups [open $spare_groups]
while {[gets $groups line] >= 0} {
  lassign $line group x y has_flop
  set cells {}
  foreach {kind master count} $gates {
    for {set i 0} {$i < $count} {incr i} {
      lappend cells ${kind}_$i $master
    }
  }
  if {$has_flop} {
    lappend cells flop_0 $::env(SPARE_FLOP)
  }
  set tie [odb::dbInst_create $block [$db findMaster $::env(SPARE_TIE)] spare_${group}_tie]
  set low [odb::dbNet_create $block spare_${group}_lo]
  [$tie findITerm LO] connect $low
  set row 0
  set left [expr {int(($x - 8.0) * $dbu)}]
  set cursor $left
  set base [expr {int($y * $dbu) - $row_height}]
  foreach {name master} [concat [list tie $::env(SPARE_TIE)] $cells] {
    if {$name eq "tie"} {
      set inst $tie
    } else {
      set inst [odb::dbInst_create $block [$db findMaster $master] spare_${group}_$name]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $low
        }
      }
    }
    $inst setLocation $cursor [expr {$base + $row * $row_height}]
    $inst setPlacementStatus PLACED
    $inst setDoNotTouch 1
    incr cursor [[$inst getMaster] getWidth]
    if {$cursor - $left > 16.0 * $dbu && $row < 2} {
      incr row
      set cursor $left
    }
    incr spare_count
  }
  $low setDoNotTouch 1
}
close $groups
puts "spare cells with their tie cells: $spare_count"

# LEGALIZATION OF REPAIRS AND SPARES
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
set reports $::env(REPORTS)
report_worst_slack -max -digits 3 > $reports/place_slack.rpt
report_tns -max -digits 3 >> $reports/place_slack.rpt
report_checks -path_delay max -corner slow -group_path_count 5 > $reports/place_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_drv.rpt
report_design_area > $reports/place_area.rpt

write_db $::env(BUILD_DIR)/place.odb
write_def $::env(BUILD_DIR)/place.def
write_verilog -remove_cells $::env(TAP_CELL_NAME) $::env(BUILD_DIR)/place.v
