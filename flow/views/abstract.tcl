source flow/settings.tcl
source flow/procs.tcl
set views_dir $::env(VIEWS_DIR)
read_db $::env(VIEWS_ODB)

# ABSTRACT
# Every layer that holds a shape of the block is blocked over the shapes' extent, so the top routes
# nothing across it and reaches the pins from outside.
write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef

# NETLISTS
# Fillers and taps have supply pins only and no timing view, so both netlists leave them out. The GDS
# and the abstract carry them.
set physical_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    if {$signal_pins == 0} {
      lappend physical_masters [$master getName]
      set physical([$master getName]) 1
    }
  }
}
set left_out {}
foreach inst [[block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[info exists physical($name)]} {
    dict incr left_out $name
  }
}
set note [open $views_dir/notes/netlist.txt w]
dict for {name count} $left_out {
  puts $note "$count $name"
}
puts $note "of [llength [[block] getInsts]] instances"
close $note

write_verilog -remove_cells $physical_masters $views_dir/$design.v
write_verilog -include_pwr_gnd -remove_cells $physical_masters $views_dir/${design}_pg.v
