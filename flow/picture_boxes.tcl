# Writes the die, macro and cell boxes of a database for flow/picture.py. Each instance line also
# carries the instance name and the ids of its signal nets, from which the picture of units finds
# the unit of an unnamed cell.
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
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend nets [$net getId]
    }
  }
  puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName] [lsort -unique -integer $nets]"
}
close $out
