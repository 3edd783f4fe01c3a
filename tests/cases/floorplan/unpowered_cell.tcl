# Supply pin of one scan flop taken off VDD
foreach inst [[block] getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    [$inst findITerm VDD] disconnect
    break
  }
}
