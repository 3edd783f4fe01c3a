# The 700th flop of chain 3 becomes its negative-edge twin, so the chain passes a bit on in half
# a cycle there and shifts one cycle short. The trace still counts the flop.
set net [[[block] findBTerm scan_in\[3\]] getNet]
for {set position 1} {$position <= 700} {incr position} {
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
    error "chain 3 ends before flop $position"
  }
  set net [[$flop findITerm QN] getNet]
}
set name [$flop getName]
set clock [[$flop findITerm CLK] getNet]
regsub {^SDFH} [[$flop getMaster] getName] SDFL twin
set twin_flop [lindex [replace_instance $flop [[ord::get_db] findMaster $twin]] 0]

# replace_instance moves signal nets only, and the clock net is of type CLOCK by now.
if {[[$twin_flop findITerm CLK] getNet] eq "NULL"} {
  [$twin_flop findITerm CLK] connect $clock
}
puts "chain 3, flop 700: $name is now a $twin"
