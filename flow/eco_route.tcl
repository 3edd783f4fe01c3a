source flow/settings.tcl
source flow/procs.tcl
source flow/closure.tcl
read_libraries
read_db $build_dir/5_2_route.odb
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $layer_adjustment
file mkdir $build_dir/reports

set changes $build_dir/5_3_eco_changes.tcl
if {[file size $changes] == 0} {
  puts "no ECO changes"
  write_stage 5_3_eco
  return
}

# CHANGE COMMANDS
proc eco_find {name} {
  set inst [[block] findInst $name]
  if {$inst eq "NULL"} {
    error "ECO: no cell $name"
  }
  return $inst
}

proc eco_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "ECO: no master $name"
  }
  return $master
}

proc eco_net {name} {
  odb::dbNet_create [block] $name
}

proc eco_remove {name} {
  odb::dbInst_destroy [eco_find $name]
}

proc eco_cell {name master location orient} {
  set inst [odb::dbInst_create [block] [eco_master $master] $name]
  $inst setOrient $orient
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  dict set ::eco_cells $name 1
}

proc eco_resize {name master} {
  [eco_find $name] swapMaster [eco_master $master]
  dict set ::eco_cells $name 1
}

proc eco_move {name location orient} {
  set inst [eco_find $name]
  $inst setOrient $orient
  $inst setLocation {*}$location
  dict set ::eco_cells $name 1
}

proc eco_connect {name pin net} {
  set term [[eco_find $name] findITerm $pin]
  if {$net eq ""} {
    $term disconnect
  } else {
    set target [[block] findNet $net]
    if {$target eq "NULL"} {
      error "ECO: no net $net"
    }
    $term connect $target
    dict set ::eco_nets $net 1
  }
}

proc eco_drop_net {name} {
  set net [[block] findNet $name]
  if {[llength [$net getITerms]] || [llength [$net getBTerms]]} {
    error "ECO: net $name still has pins"
  }
  odb::dbNet_destroy $net
}

proc eco_expect {cells nets} {
  if {[llength [[block] getInsts]] != $cells || [llength [[block] getNets]] != $nets} {
    error "ECO: [llength [[block] getInsts]] cells and [llength [[block] getNets]] nets after the changes, the repair had $cells and $nets"
  }
}

# APPLY
# Nets whose pins change lose their wires before the cells change, so that no wire is left
# hanging from a pin that moved.
set eco_cells {}
set eco_nets {}
set file [open $changes]
set lines [split [string trim [read $file]] \n]
close $file
set rewired {}
foreach line $lines {
  set name [lindex $line 1]
  switch [lindex $line 0] {
    eco_remove - eco_resize - eco_move - eco_connect {
      set inst [[block] findInst $name]
      if {$inst ne "NULL"} {
        foreach term [$inst getITerms] {
          if {[$term getNet] ne "NULL" && ![[$term getNet] isSpecial]} {
            dict set rewired [[$term getNet] getName] 1
          }
        }
      }
    }
  }
}
global_route -start_incremental
set destroyed 0
foreach name [dict keys $rewired] {
  set net [[block] findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
foreach line $lines {
  {*}$line
}
foreach name [dict keys $eco_nets] {
  set net [[block] findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "ECO: [llength $lines] changes, [dict size $eco_cells] cells new, resized or moved, $destroyed wires dropped"
check_placement -verbose

# NEIGHBORS
# A new cell can take the access point of a neighbor's pin, and the router then stops on that
# untouched net (DRT-1231). Nets of the cells beside every new, resized or moved cell, in its
# row and the rows above and below, are routed again too.
set neighbor_reach [dbu 1.0]
set rows {}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
set row_height [[lindex [[block] getRows] 0] getSite]
set row_height [$row_height getHeight]
set neighbors {}
foreach name [dict keys $eco_cells] {
  set box [[eco_find $name] getBBox]
  foreach y [list [expr {[$box yMin] - $row_height}] [$box yMin] [expr {[$box yMin] + $row_height}]] {
    if {![dict exists $rows $y]} continue
    foreach entry [dict get $rows $y] {
      lassign $entry xmin xmax inst
      if {$xmax >= [$box xMin] - $neighbor_reach && $xmin <= [$box xMax] + $neighbor_reach} {
        dict set neighbors [$inst getName] $inst
      }
    }
  }
}
set neighbor_wires 0
dict for {name inst} $neighbors {
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr neighbor_wires
    }
  }
}
puts "ECO: [dict size $neighbors] neighboring cells, $neighbor_wires more wires dropped"
global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_eco.rpt
global_connect

# ROUTING
# Should the router find a pin without an access point (DRT-1231), that pin's net loses its wire
# and the route is finished in the next stage, in a session of its own: a second call of the
# router in this session keeps the markers of the stop. The error carries only its code, so the
# pin is read from the router's messages. The status file tells the next stage what is left.
set status_file $build_dir/reports/eco_route_status.txt
file delete $status_file
set report $build_dir/reports/eco_route_drc.rpt
utl::teeStringBegin
set failed [catch {detailed_route -droute_end_iter $route_end_iteration -verbose 1 -output_drc $report} message]
set output [utl::teeStringEnd]
if {$failed} {
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $output]
  if {![llength $pins]} {
    error $message
  }
  foreach {match pin} $pins {
    set inst [[block] findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
    if {$inst eq "NULL"} {
      error "no cell for pin $pin"
    }
    set net [[$inst findITerm [string range $pin [expr {[string last / $pin] + 1}] end]] getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "ECO: route stopped at $pin, the wire of [$net getName] dropped, the finish stage routes it"
  }
  set status "stopped [lsort -unique [lmap {match pin} $pins { set pin }]]"
} else {
  set file [open $report]
  set markers [regexp -all {violation type} [read $file]]
  close $file
  if {![design_is_routed]} {
    error "unrouted nets remain after the ECO's route"
  }
  set status "routed $markers"
  puts "ECO: route ended with $markers markers"
}
set file [open $status_file w]
puts $file $status
close $file
write_stage 5_3_eco
