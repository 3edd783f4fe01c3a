source flow/settings.tcl
source flow/procs.tcl
source flow/closure.tcl
source flow/eco1_settings.tcl
read_db $eco_dir/7_4_route.odb

# FILL
# The frozen design's fillers come back where no cell of the ECO covers them, under their own
# names. The holes that are left get the same fillers as in the frozen design's final stage.
set row_cells {}
foreach inst [[block] getInsts] {
  if {[string match ${eco_prefix}* [$inst getName]]} {
    set box [$inst getBBox]
    dict lappend row_cells [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
set kept 0
set covered 0
set file [open $eco_dir/7_1_fillers.txt]
while {[gets $file line] >= 0} {
  lassign $line name master_name x y orient
  set master [[ord::get_db] findMaster $master_name]
  set right [expr {$x + [$master getWidth]}]
  set free 1
  if {[dict exists $row_cells $y]} {
    foreach span [dict get $row_cells $y] {
      if {[lindex $span 0] < $right && [lindex $span 1] > $x} {
        set free 0
        break
      }
    }
  }
  if {!$free} {
    incr covered
    continue
  }
  set inst [odb::dbInst_create [block] $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr kept
}
close $file
puts "ECO: $kept fillers of the frozen design kept, $covered covered by the ECO's cells"
lappend filler_cells FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL
filler_placement $filler_cells
check_placement -verbose
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

write_db $eco_dir/7_final.odb
write_def $eco_dir/7_final.def
