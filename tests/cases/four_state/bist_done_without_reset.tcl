# The register behind bist_done loses its reset: its D pin is fed from its own QN, so it toggles
# from the unknown start and never takes a known value.
set net [[[block] findBTerm bist_done] getNet]
set register ""
for {set depth 0} {$depth < 8 && $register eq ""} {incr depth} {
  set driver ""
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver [$term getInst]
    }
  }
  if {$driver eq ""} {
    error "bist_done has no driver"
  }
  if {[string match SDF* [[$driver getMaster] getName]] || [string match DFF* [[$driver getMaster] getName]]} {
    set register $driver
  } else {
    set net [[$driver findITerm A] getNet]
  }
}
if {$register eq ""} {
  error "no register found behind bist_done"
}
set output [[$register findITerm QN] getNet]
[$register findITerm D] disconnect
[$register findITerm D] connect $output
puts "bist_done register [$register getName] fed from its own QN"
