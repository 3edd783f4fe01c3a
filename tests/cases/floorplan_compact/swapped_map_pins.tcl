# map_data[0] and map_data[1] trade places on the east edge
proc pin_shape {name} {
  set bpin [lindex [[[block] findBTerm $name] getBPins] 0]
  set box [lindex [$bpin getBoxes] 0]
  return [list $bpin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set first [pin_shape {map_data[0]}]
set second [pin_shape {map_data[1]}]
foreach {shape other} [list $first $second $second $first] {
  set bpin [lindex $shape 0]
  odb::dbBPin_destroy $bpin
}
foreach {name shape} [list {map_data[0]} $second {map_data[1]} $first] {
  set bpin [odb::dbBPin_create [[block] findBTerm $name]]
  odb::dbBox_create $bpin {*}[lrange $shape 1 end]
  $bpin setPlacementStatus PLACED
}
