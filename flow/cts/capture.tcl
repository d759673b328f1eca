# Registers that capture an SRAM port's read data, found by walking the data
# through logic to the first flops. A port whose data has no load is unused.
proc capture_flops {macro port} {
  set front [lmap iterm [$macro getITerms] {
    if {![string match "dout$port*" [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    if {[llength [[$iterm getNet] getITerms]] < 2} continue
    $iterm getNet
  }]
  set flops {}
  set seen {}
  for {set depth 0} {$depth < 8 && [llength $front]} {incr depth} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[dict exists $seen [$inst getName]] || [[$inst getMaster] isBlock]} continue
        dict set seen [$inst getName] 1
        if {[string match *__*df* [[$inst getMaster] getName]]} {
          lappend flops [$inst getName]
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set front $next
  }
  if {!$depth} {
    return unused
  }
  return $flops
}

# Cells between an SRAM port's read data and its capture flops, flops
# included, each with the data pin that reaches it first.
proc capture_cells {macro port} {
  set front {}
  foreach iterm [$macro getITerms] {
    if {![string match "dout$port*" [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    lappend front [list [$iterm getNet] $iterm]
  }
  set cells {}
  for {set depth 0} {$depth < 8 && [llength $front]} {incr depth} {
    set next {}
    foreach item $front {
      lassign $item net pin
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[dict exists $cells [$inst getName]] || [[$inst getMaster] isBlock]} continue
        dict set cells [$inst getName] $pin
        if {[string match *__*df* [[$inst getMaster] getName]]} continue
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [list [$output getNet] $pin]
          }
        }
      }
    }
    set front $next
  }
  return $cells
}
