# Scan input of the hundredth scan flop left open, which splits its chain
set count 0
foreach inst [[block] getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && [incr count] == 100} {
    [$inst findITerm SI] disconnect
  }
}
