# Root buffer of the ctl_clk tree taken off the clock port, so no register of the tree is clocked
set case_target "sinks_clocked ctl_clk"
foreach term [[[block] findNet ctl_clk] getITerms] {
  puts "[[$term getInst] getName]/[[$term getMTerm] getName] taken off ctl_clk"
  $term disconnect
}
