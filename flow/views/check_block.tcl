source flow/settings.tcl
source flow/views/check_procs.tcl
set views_dir $::env(VIEWS_DIR)
set tag $::env(CHECK_CORNER)
set check block-$tag
set blocked_layers {M1 M2 M3 M4 M5 M6 M7 M8 M9}

# TOP WITH THE BLOCK
set top_file $::env(CHECK_DIR)/views_top_$tag.v
set top [open $top_file w]
puts $top "module views_top;\n  $design u_block ();\nendmodule"
close $top

if {[catch {
  read_lef $tech_lef
  read_lef $views_dir/$design.lef
  read_liberty $views_dir/${design}_$tag.lib
  read_verilog $top_file
  link_design views_top
} error]} {
  verdict $check-read 0 $error
  stop
}
verdict $check-read 1 "abstract and $tag model read, $design instantiated in views_top"

set ports [netlist_ports $views_dir/$design.v]
set supply {}
dict for {name direction} [netlist_ports $views_dir/${design}_pg.v] {
  if {![dict exists $ports $name]} {
    dict set supply $name $direction
  }
}
if {![dict size $ports] || ![dict size $supply]} {
  verdict $check-read 0 "no ports read from the netlists ([dict size $ports] signal, [dict size $supply] supply)"
  stop
}

# ABSTRACT
set master [[ord::get_db] findMaster $design]
set width [$master getWidth]
set height [$master getHeight]
set lef_signal {}
set lef_supply {}
set inside {}
foreach mterm [$master getMTerms] {
  set direction [string tolower [$mterm getIoType]]
  if {[$mterm getSigType] in {POWER GROUND}} {
    dict set lef_supply [$mterm getName] $direction
    continue
  }
  dict set lef_signal [$mterm getName] $direction
  set on_edge 0
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box xMin] == 0 || [$box yMin] == 0 || [$box xMax] == $width || [$box yMax] == $height} {
        set on_edge 1
      }
    }
  }
  if {!$on_edge} {
    lappend inside [$mterm getName]
  }
}
set differences [port_differences $ports $lef_signal]
verdict $check-lef-pins [expr {$differences eq ""}] \
  [expr {$differences eq "" ? "[dict size $lef_signal] signal pins match the netlist's ports" : $differences}]
set differences [port_differences $supply $lef_supply]
verdict $check-lef-supply [expr {$differences eq ""}] \
  [expr {$differences eq "" ? "supply pins [dict keys $lef_supply] match the netlist's" : $differences}]
verdict $check-lef-edge [expr {![llength $inside]}] \
  [expr {[llength $inside] ? "[llength $inside] signal pins off the edge: [lrange $inside 0 4]" : "every signal pin touches the edge"}]

set obstructed {}
foreach box [$master getObstructions] {
  dict set obstructed [[$box getTechLayer] getName] 1
}
set open_layers [lmap layer $blocked_layers { if {[dict exists $obstructed $layer]} continue; set layer }]
verdict $check-lef-obstructions [expr {![llength $open_layers]}] \
  [expr {[llength $open_layers] ? "no obstruction on [join $open_layers {, }]" : "obstructions on [join $blocked_layers {, }]"}]

# TIMING MODEL
set cell [get_lib_cells ${design}_$tag/$design]
set lib_signal {}
set lib_supply {}
foreach pin [get_lib_pins ${design}_$tag/$design/*] {
  if {[$pin is_bus]} continue
  set name [get_name $pin]
  if {[dict exists $supply $name]} {
    dict set lib_supply $name [get_property $pin direction]
  } else {
    dict set lib_signal $name [get_property $pin direction]
  }
}
set differences [port_differences $ports $lib_signal]
verdict $check-liberty-pins [expr {$differences eq ""}] \
  [expr {$differences eq "" ? "[dict size $lib_signal] signal pins match the netlist's ports" : $differences}]

# write_timing_model gives the supply pins as plain inputs, so only their names are compared.
set missing [lmap name [dict keys $supply] { if {[dict exists $lib_supply $name]} continue; set name }]
verdict $check-liberty-supply [expr {![llength $missing]}] \
  [expr {[llength $missing] ? "no pin for [join $missing {, }]" : "supply pins [dict keys $lib_supply] present"}]

# Every clock of the model must launch or capture at some port.
set clock_arcs {}
foreach clock [get_lib_pins -filter "is_clock" ${design}_$tag/$design/*] {
  dict set clock_arcs [get_name $clock] 0
}
foreach arc_set [$cell timing_arc_sets] {
  set from [$arc_set from]
  if {$from ne "NULL" && [dict exists $clock_arcs [get_name $from]]} {
    dict incr clock_arcs [get_name $from]
  }
}
set idle [lmap {clock count} $clock_arcs { if {$count > 0} continue; set clock }]
verdict $check-liberty-arcs [expr {[dict size $clock_arcs] && ![llength $idle]}] \
  [expr {![dict size $clock_arcs] ? "no clock pin" : [llength $idle] ? "no arc from [join $idle {, }]" : "arcs from each clock: $clock_arcs"}]

set instance [get_cells u_block]
set linked [expr {[get_property $instance liberty_cell] ne ""}]
verdict $check-instance [expr {$linked && [llength [get_pins u_block/*]] == [llength [$master getMTerms]]}] \
  "u_block has [llength [get_pins u_block/*]] pins of [llength [$master getMTerms]], timing view [expr {$linked ? "linked" : "missing"}]"

stop
