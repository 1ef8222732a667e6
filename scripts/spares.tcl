# Spare cells

# A spare flop whose every input is driven by a tie cell belongs to no
# chain until a fix puts it to use.
proc tied_spare {inst} {
  if {![string match spare_* [$inst getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return 0
    }
    set tied 0
    foreach other [$net getITerms] {
      if {[$other isOutputSignal] && [string match TIE* [[[$other getInst] getMaster] getName]]} {
        set tied 1
      }
    }
    if {!$tied} {
      return 0
    }
  }
  return 1
}
