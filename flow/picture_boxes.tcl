# Writes the die, macro and cell boxes of a database for flow/picture.py.
read_db $::env(PICTURE_ODB)
set out [open $::env(PICTURE_BOXES) w]
set block [ord::get_db_block]
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[string match TAPCELL* [$master getName]] || [$master getType] ne "CORE"} {
    continue
  } elseif {[string match SDF* [$master getName]] || [string match DFF* [$master getName]]} {
    set kind flop
  } else {
    set kind cell
  }
  puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $out
