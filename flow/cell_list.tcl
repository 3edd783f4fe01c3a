# CELL_ODB: the database read. CELL_LIST: the file written, one line per instance (name and
# master), sorted. Taps, fillers and decaps are left out.
read_db $::env(CELL_ODB)
set lines {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(TAPCELL|FILLER|FILLCELL|DECAP)} $master]} continue
  lappend lines "[string map {\\ {}} [$inst getName]] $master"
}
if {![llength $lines]} {
  error "no instances in $::env(CELL_ODB)"
}
set file [open $::env(CELL_LIST) w]
puts $file [join [lsort $lines] \n]
close $file
puts "wrote $::env(CELL_LIST), [llength $lines] instances"
