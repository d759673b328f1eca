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
