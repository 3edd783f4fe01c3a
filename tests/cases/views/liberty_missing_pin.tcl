# FF timing model without its map_valid pin
set checks block-FF
set text [read_view skiver_dcu_FF.lib]
set start [string first {pin("map_valid")} $text]
if {$start < 0} {
  error "no map_valid pin in the FF model"
}
set depth 0
for {set end [string first "\{" $text $start]} {$end < [string length $text]} {incr end} {
  switch -- [string index $text $end] {
    "\{" { incr depth }
    "\}" { if {[incr depth -1] == 0} break }
  }
}
write_view skiver_dcu_FF.lib [string replace $text $start $end]
