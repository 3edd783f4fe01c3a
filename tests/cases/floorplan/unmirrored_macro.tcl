# Left macro of the westmost pair turned back to R0, so its pins face the back-to-back gap
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] isBlock] && [string match *l0_bank_0.* [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
  }
}
