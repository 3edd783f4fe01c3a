# The preview macro 10 um west of the core's east edge, narrowing its channel to about 13 um
set inst [[block] findInst u_prev_row.u_macro]
$inst setPlacementStatus PLACED
lassign [$inst getLocation] x y
$inst setLocation [expr {$x - 10000}] $y
