# Leaf buffer of the ctl_clk tree with the most registers swapped for HB1xp67, the weakest buffer of the library
set case_target control_spread
set weakest ""
foreach inst [[block] getInsts] {
  if {![string match clkbuf_*_ctl_clk [$inst getName]]} continue
  set registers 0
  foreach term [[[$inst findITerm Y] getNet] getITerms] {
    if {[[$term getMTerm] getName] eq "CLK"} {
      incr registers
    }
  }
  if {$weakest eq "" || $registers > $most_registers} {
    set weakest $inst
    set most_registers $registers
  }
}
puts "[$weakest getName] ($most_registers registers) swapped for HB1xp67"
$weakest swapMaster [[ord::get_db] findMaster HB1xp67_ASAP7_75t_L]
