# The scan enable of every flop of chain 2 is taken from test_mode instead of scan_en. The chain
# shifts as before, so the flush passes, but it shifts once more where it should capture.
set test_mode [[[block] findBTerm test_mode] getNet]
set net [[[block] findBTerm scan_in\[2\]] getNet]
set moved 0
while {1} {
  set flop ""
  set nets [list $net]
  while {$flop eq "" && [llength $nets]} {
    set nets [lassign $nets net]
    foreach term [$net getITerms] {
      set master [[[$term getInst] getMaster] getName]
      if {[string match SDF* $master] && [[$term getMTerm] getName] eq "SI"} {
        set flop [$term getInst]
      } elseif {[regexp {^(BUF|HB|INV)} $master] && ![$term isOutputSignal]} {
        lappend nets [[[$term getInst] findITerm Y] getNet]
      } elseif {[string match DLL* $master] && [[$term getMTerm] getName] eq "D"} {
        lappend nets [[[$term getInst] findITerm Q] getNet]
      }
    }
  }
  if {$flop eq ""} {
    break
  }
  [$flop findITerm SE] disconnect
  [$flop findITerm SE] connect $test_mode
  incr moved
  set net [[$flop findITerm QN] getNet]
}
if {$moved < 1000} {
  error "chain 2 has only $moved flops"
}
puts "chain 2: scan enable of $moved flops on test_mode"
