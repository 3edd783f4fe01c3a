# Buffer two levels above the latest clk register swapped for a BUFx2, which delays the branch
# that holds it
set case_target register_spread
set latest ""
foreach pin [all_registers -clock_pins] {
  if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
  set arrival [get_property $pin arrival_max_rise]
  if {$latest eq "" || $arrival > $latest_arrival} {
    set latest $pin
    set latest_arrival $arrival
  }
}
set net [[sta::sta_to_db_pin $latest] getNet]
for {set level 0} {$level < 2} {incr level} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set buffer [$term getInst]
    }
  }
  set net [[$buffer findITerm A] getNet]
}
puts "[$buffer getName] above [get_full_name $latest] swapped for BUFx2"
$buffer swapMaster [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
