# Last buffer of the first port branch fed from the net two buffers below the clk port, so that
# its registers see the clock far ahead of the mean register arrival
set case_target port_skew
set end [[block] findInst clkbuf_port_0]
if {$end eq "NULL"} {
  error "no port branch buffer clkbuf_port_0"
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
set input [$end findITerm A]
puts "clkbuf_port_0/A moved from [[$input getNet] getName] onto [$net getName]"
$input disconnect
$input connect $net
