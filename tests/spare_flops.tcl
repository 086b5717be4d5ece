# a spare flop is one named as a spare whose every input hangs on a tie cell
proc tied_spare {inst} {
  if {![string match spare_* [$inst getName]]} {
    return 0
  }
  foreach term [$inst getITerms] {
    if {![$term isInputSignal]} continue
    set net [$term getNet]
    if {$net eq "NULL"} {
      return 0
    }
    set tied 0
    foreach other [$net getITerms] {
      if {[$other isOutputSignal] && [string match TIELO* [[[$other getInst] getMaster] getName]]} {
        set tied 1
      }
    }
    if {!$tied} {
      return 0
    }
  }
  return 1
}
