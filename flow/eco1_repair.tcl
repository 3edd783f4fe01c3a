source flow/settings.tcl
source flow/procs.tcl
source flow/closure.tcl
source flow/eco_settings.tcl
source flow/eco1_settings.tcl
# The ports that the functional constraints hold by case analysis, released while slew is judged
# and held again for the timing repair. A variant whose constraints leave one free names fewer.
if {![info exists eco_case_ports]} {
  set eco_case_ports {test_mode bist_en}
}
set ::clock_tree_built 1
read_libraries
set stage $::env(REPAIR_STAGE)
read_db $::env(REPAIR_ODB)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $layer_adjustment
foreach corner $corners {
  read_spef -corner $corner $::env(REPAIR_SPEF)
}
read_sdc $func_sdc
set_propagated_clock [all_clocks]
free_scan_enable
report_timing_figures

# The repair runs only where the routed ECO misses its margins.
set eco_setup_margin 2             ;# ps, against the flow's own extraction
set eco_slew_margin 5              ;# percent of the library limit
set changes $::env(REPAIR_CHANGES)
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
unset_case_analysis [get_ports {test_mode bist_en}]
set slew_misses [sta::max_slew_violation_count]
set_case_analysis 0 [get_ports $eco_case_ports]
puts [format "routed: setup %.1f ps, hold %.1f ps, %d slew misses" $setup_slack $hold_slack $slew_misses]
if {$setup_slack >= $eco_setup_margin && $hold_slack >= $eco_hold_margin && $slew_misses == 0} {
  puts "no ECO needed"
  close [open $changes w]
  exit 0
}

# SNAPSHOT
proc signal_connections {inst} {
  set connections {}
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set connections [[$term getMTerm] getName] [$net getName]
    }
  }
  return $connections
}
set before {}
foreach inst [[block] getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [signal_connections $inst]]
}
set nets_before {}
foreach net [[block] getNets] {
  dict set nets_before [$net getName] 1
}
set ports_before [lmap port [[block] getBTerms] { list [$port getName] [[$port getNet] getName] }]

# SLEW
# The electrical repair judges slew on its own wire estimates, and the routed wires of a few wide
# nets go past them. The pins over the limit in the extracted design are read here, and the
# loads of their nets are shared among buffers placed beside them.
set split_buffer BUFx6f_ASAP7_75t_L
set split_loads 16                 ;# loads at most on one buffer
set slew_report $eco_dir/reports/${stage}_slew.rpt
unset_case_analysis [get_ports {test_mode bist_en}]
sta::redirect_file_begin $slew_report
report_check_types -max_slew -violators
sta::redirect_file_end
set_case_analysis 0 [get_ports $eco_case_ports]
set slew_nets {}
set file [open $slew_report]
foreach line [split [read $file] \n] {
  if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      error "no pin $name of $slew_report"
    }
    dict set slew_nets [get_full_name [get_nets -of_objects $pin]] [get_nets -of_objects $pin]
  }
}
close $file
if {$slew_misses && ![dict size $slew_nets]} {
  error "$slew_misses slew misses, but no pin read from $slew_report"
}
puts "[dict size $slew_nets] nets over the slew limit"

# REPAIR
# The timing repair builds its wire models from global routes, and with the detailed wires in
# place these miss the pins of resized cells (RSZ-0074). The wires are dropped in this session
# alone; the routing session applies the changes to the routed database.
foreach net [[block] getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set_dont_use $dont_use_cells
global_route -start_incremental

set split 0
dict for {name net} $slew_nets {
  set loads {}
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    if {!$found} {
      error "no location for [get_full_name $pin]"
    }
    lappend loads [list $x $y $pin]
  }
  set loads [lsort -integer -index 1 [lsort -integer -index 0 $loads]]
  set groups [expr {([llength $loads] + $split_loads - 1) / $split_loads}]
  set size [expr {([llength $loads] + $groups - 1) / $groups}]
  for {set first 0} {$first < [llength $loads]} {incr first $size} {
    set group [lrange $loads $first [expr {$first + $size - 1}]]
    set x [expr {[tcl::mathop::+ {*}[lmap load $group { lindex $load 0 }]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $group { lindex $load 1 }]] / [llength $group]}]
    insert_buffer -load_pins [lmap load $group { lindex $load 2 }] -buffer_cell $split_buffer \
      -location [list [microns $x] [microns $y]] -buffer_name slew_split -net_name slew_split
    incr split
  }
}
puts "$split buffers share the loads of [dict size $slew_nets] nets"
# FROZEN CELLS
# The cells of the frozen design keep their sizes and places, so the electrical and setup repair
# may size and buffer only the ECO's own cells. Hold repair inserts buffers in front of loads and
# sizes nothing, and the loads it buffers include frozen registers, so it runs without the
# restriction. The change list below is checked for any frozen cell that changed.
set_dont_touch [get_cells *]
unset_dont_touch [get_cells ${eco_prefix}*]
unset_case_analysis [get_ports {test_mode bist_en}]
repair_design -slew_margin $eco_slew_margin
set_case_analysis 0 [get_ports $eco_case_ports]
repair_timing -setup -setup_margin $eco_setup_margin
unset_dont_touch [get_cells *]
# The repair's estimates of its own new wires were up to 7 ps kind to hold against the routed
# result (runs/route.rst), so hold is repaired to a wider margin than the one it is judged by.
repair_timing -hold -hold_margin [expr {$eco_hold_margin + $eco_route_hold_loss}] -max_buffer_percent 10

# Timing repair can leave a buffer whose loads it moved elsewhere. The tree's dummy loads have no
# output net and stay.
set removed 0
while 1 {
  set dangling {}
  foreach inst [[block] getInsts] {
    if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]] || [dict exists $before [$inst getName]]} continue
    foreach term [$inst getITerms] {
      if {[$term isOutputSignal] && [$term getNet] ne "NULL" && [llength [[$term getNet] getITerms]] == 1 && [llength [[$term getNet] getBTerms]] == 0} {
        lappend dangling $inst
      }
    }
  }
  if {![llength $dangling]} break
  foreach inst $dangling {
    set outputs {}
    foreach term [$inst getITerms] {
      if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
        lappend outputs [$term getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach net $outputs {
      odb::dbNet_destroy $net
    }
    incr removed
  }
}
puts "removed $removed buffers that drive nothing"

# The repair's cells and nets take the ECO's prefix, so that the frozen comparison can tell them
# from the frozen design's own.
set renamed 0
foreach inst [[block] getInsts] {
  if {![dict exists $before [$inst getName]] && ![string match ${eco_prefix}* [$inst getName]]} {
    $inst rename ${eco_prefix}repair_[incr renamed]
  }
}
foreach net [[block] getNets] {
  if {![dict exists $nets_before [$net getName]] && ![string match ${eco_prefix}* [$net getName]]} {
    $net rename ${eco_prefix}repair_net_[incr renamed]
  }
}

# Only the ECO's cells move in legalization.
set locked {}
foreach inst [[block] getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && ![string match ${eco_prefix}* $name] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_route -end_incremental

# FIGURES
# Unchanged nets keep their extracted parasitics, changed ones have the repair's estimates.
report_timing_figures

# CHANGES
if {[lmap port [[block] getBTerms] { list [$port getName] [[$port getNet] getName] }] ne $ports_before} {
  error "the repair moved a port to another net, which the change list cannot carry"
}
# The netlist and placement changes against the routed database, as commands for the routing
# session: nets first, then cells, then connections.
set lines {}
set after {}
foreach net [[block] getNets] {
  set name [$net getName]
  dict set after $name 1
  if {![dict exists $nets_before $name]} {
    lappend lines [list eco_net $name]
  }
}
set present {}
foreach inst [[block] getInsts] {
  set name [$inst getName]
  dict set present $name 1
  set master [[$inst getMaster] getName]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  if {![dict exists $before $name]} {
    lappend lines [list eco_cell $name $master $location $orient]
    set old_connections {}
  } else {
    lassign [dict get $before $name] old_master old_location old_orient old_connections
    if {$old_master ne $master} {
      lappend lines [list eco_resize $name $master]
    }
    if {$old_location ne $location || $old_orient ne $orient} {
      lappend lines [list eco_move $name $location $orient]
    }
  }
  set connections [signal_connections $inst]
  foreach pin [lsort -unique [concat [dict keys $old_connections] [dict keys $connections]]] {
    set old [expr {[dict exists $old_connections $pin] ? [dict get $old_connections $pin] : ""}]
    set new [expr {[dict exists $connections $pin] ? [dict get $connections $pin] : ""}]
    if {$old ne $new} {
      lappend lines [list eco_connect $name $pin $new]
    }
  }
}
foreach name [dict keys $before] {
  if {![dict exists $present $name]} {
    set lines [linsert $lines 0 [list eco_remove $name]]
  }
}
foreach name [dict keys $nets_before] {
  if {![dict exists $after $name]} {
    lappend lines [list eco_drop_net $name]
  }
}
foreach line $lines {
  if {[lindex $line 0] in {eco_remove eco_resize eco_move} && ![string match ${eco_prefix}* [lindex $line 1]]} {
    error "the repair changed the frozen cell [lindex $line 1]: $line"
  }
}
lappend lines [list eco_expect [llength [[block] getInsts]] [llength [[block] getNets]]]
set file [open $changes w]
puts $file [join $lines \n]
close $file
puts "ECO: [llength $lines] changes written to $changes"
