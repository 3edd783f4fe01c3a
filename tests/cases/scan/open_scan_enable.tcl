# The scan enable of the 900th flop of chain 5 is left open, so that flop captures an unknown
# value in every shift cycle.
set net [[[block] findBTerm scan_in\[5\]] getNet]
for {set position 1} {$position <= 900} {incr position} {
  set flop ""
  set nets [list $net]
  while {$flop eq "" && [llength $nets]} {
    set nets [lassign $nets net]
    foreach term [$net getITerms] {
      set master [[[$term getInst] getMaster] getName]
      if {[string match SDF* $master] && [[$term getMTerm] getName] eq "SI"} {
        set flop [$term getInst]
      } elseif {[regexp {^(BUF|HB)} $master] && ![$term isOutputSignal]} {
        lappend nets [[[$term getInst] findITerm Y] getNet]
      }
    }
  }
  if {$flop eq ""} {
    error "chain 5 ends before flop $position"
  }
  set net [[$flop findITerm QN] getNet]
}
[$flop findITerm SE] disconnect
puts "chain 5, flop 900: scan enable of [$flop getName] left open"
