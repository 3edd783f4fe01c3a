# Clock pin of one register on a port branch moved onto the net two buffers below the clk port,
# which reaches it far ahead of the mean register arrival
set case_target port_skew
set branch [[block] findNet clknet_port_0]
if {$branch eq "NULL"} {
  error "no port branch clknet_port_0"
}
set register ""
foreach term [$branch getITerms] {
  if {[[$term getMTerm] getName] eq "CLK"} {
    set register $term
    break
  }
}
set net [[block] findNet clk]
for {set level 0} {$level < 2} {incr level} {
  foreach term [$net getITerms] {
    if {![$term isOutputSignal]} {
      set buffer [$term getInst]
      break
    }
  }
  set net [[$buffer findITerm Y] getNet]
}
puts "[[$register getInst] getName]/CLK moved from clknet_port_0 onto [$net getName]"
$register disconnect
$register connect $net
