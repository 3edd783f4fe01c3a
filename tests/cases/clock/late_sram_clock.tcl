# Clock pin of u_lc_bank_2 moved onto the register leaf with the latest arrival
set case_target "sram_lead u_lc_bank_2.u_macro"
set latest ""
foreach pin [all_registers -clock_pins] {
  if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
  set arrival [get_property $pin arrival_max_rise]
  if {$latest eq "" || $arrival > $latest_arrival} {
    set latest $pin
    set latest_arrival $arrival
  }
}
set leaf [[sta::sta_to_db_pin $latest] getNet]
set macro_clock [[[block] findInst u_lc_bank_2.u_macro] findITerm clk]
$macro_clock disconnect
$macro_clock connect $leaf
puts [format "u_lc_bank_2.u_macro/clk moved onto %s, which reaches %s at %.1f ps" [$leaf getName] [get_full_name $latest] $latest_arrival]
