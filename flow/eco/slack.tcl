set_thread_count $::env(ECO_THREADS)
foreach lib $::env(ECO_LIBS) {
  read_liberty $lib
}
read_db $::env(ECO_DB)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
read_spef $::env(ECO_SPEF)

# SUMMARY
set summary $::env(ECO_SLACK_OUT).rpt
report_worst_slack -max -digits 3 > $summary
report_tns -max -digits 3 >> $summary
report_worst_slack -min -digits 3 >> $summary
report_tns -min -digits 3 >> $summary

# NET SLACK
# Every path through a net passes its driver, so the driver's slack is the
# worst of the net's own paths. The nets are walked in the database, since a
# list of every pin held at once outlives the timer's handles.
set file [open $::env(ECO_SLACK_OUT) w]
set count 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set pin [get_pins -quiet "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
  if {$pin eq ""} {
    continue
  }
  # The last two columns tell whether the net, and whether one of its cells,
  # is dont_touch.
  set held_cell 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] isDoNotTouch]} {
      set held_cell 1
    }
  }
  puts $file "[$net getName] [get_property $pin slack_max] [get_property $pin slack_min]\
    [$net isDoNotTouch] $held_cell"
  incr count
}
close $file
puts "eco slack: $count driven nets written to $::env(ECO_SLACK_OUT)"
