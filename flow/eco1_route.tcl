source flow/settings.tcl
source flow/procs.tcl
source flow/closure.tcl
source flow/eco1_settings.tcl
read_db $::env(ROUTE_IN)
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $layer_adjustment
file mkdir $eco_dir/reports
set stage $::env(ROUTE_STAGE)
set changes [expr {[info exists ::env(ROUTE_CHANGES)] ? $::env(ROUTE_CHANGES) : ""}]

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
}

proc eco_resize {name master} {
  [eco_find $name] swapMaster [eco_master $master]
}

proc eco_move {name location orient} {
  set inst [eco_find $name]
  $inst setOrient $orient
  $inst setLocation {*}$location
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
# The repair's changes reach the routed database inside the global router's incremental pass.
# Nets whose pins change lose their wires before the cells change, so that no wire is left
# hanging from a pin that moved. The netlist stage made its own changes in such a pass already.
if {$changes ne "" && [file size $changes] > 0} {
  set eco_nets {}
  set file [open $changes]
  set lines [split [string trim [read $file]] \n]
  close $file
  set rewired {}
  foreach line $lines {
    if {[lindex $line 0] ni {eco_remove eco_resize eco_move eco_connect}} continue
    set inst [[block] findInst [lindex $line 1]]
    if {$inst eq "NULL"} continue
    foreach term [$inst getITerms] {
      if {[$term getNet] ne "NULL" && ![[$term getNet] isSpecial]} {
        dict set rewired [[$term getNet] getName] 1
      }
    }
  }
  global_route -start_incremental
  foreach name [dict keys $rewired] {
    set net [[block] findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  foreach line $lines {
    {*}$line
  }
  foreach name [dict keys $eco_nets] {
    set net [[block] findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "ECO: [llength $lines] changes from $changes, [dict size $rewired] nets rewired"
  check_placement -verbose
  global_route -end_incremental -congestion_report_file $eco_dir/reports/congestion_$stage.rpt
  global_connect
}

# PINS ACROSS GCELL LINES
# The detailed router works in boxes cut on gcell lines. From its first repair pass on, a box
# takes in every pin that a cut end of the pin's own wire touches, and stops with DRT-1231 when
# none of that pin's access points lies in the box. A routed wire that runs along its pin shape
# across a gcell line, away from the pin's access points, so stops the route once a violation
# brings the box beyond the line into work. The repair passes work only near the nets that are
# routed now, so such wires within reach of their pins lose their wires and are routed from the
# pins again.
proc wire_segments {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set segments {}
  set layer ""
  set last {}
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set layer [[$decoder getLayer] getName]
      set last {}
    } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
      if {[llength $last] && $point ne $last} {
        lappend segments [list $layer {*}$last {*}$point]
      }
      set last $point
    } elseif {$opcode == $odb::dbWireDecoder_VIA || $opcode == $odb::dbWireDecoder_TECH_VIA} {
      set via [expr {$opcode == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
      set bottom [[$via getBottomLayer] getName]
      set layer [expr {$layer eq $bottom ? [[$via getTopLayer] getName] : $bottom}]
    }
  }
  return $segments
}

# The pins of the nets to route, each widened by the reach, make the area that the repair passes
# can work in.
set edge_reach 12.0                ;# um, three of the router's boxes
set reach [dbu $edge_reach]
set unrouted 0
set areas {}
foreach net [[block] getNets] {
  if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  incr unrouted
  foreach term [$net getITerms] {
    set box [[$term getInst] getBBox]
    lappend areas [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
  }
}
puts "ECO: $unrouted nets without wires before detailed routing"

proc in_areas {box} {
  foreach area $::areas {
    lassign $area x1 y1 x2 y2
    if {[$box xMax] >= $x1 && [$box xMin] <= $x2 && [$box yMax] >= $y1 && [$box yMin] <= $y2} {
      return 1
    }
  }
  return 0
}

set grid [[block] getGCellGrid]
set grid_lines [list [$grid getGridX] [$grid getGridY]]
set edge_nets {}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] isBlock] || ![in_areas [$inst getBBox]]} continue
  lassign [$inst getLocation] origin_x origin_y
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $edge_nets [$net getName]]} continue
    set points [lmap point [$term getPrefAccessPoints] {
      lassign [$point getPoint] x y
      list [expr {$origin_x + $x}] [expr {$origin_y + $y}]
    }]
    if {![llength $points]} continue
    set segments {}
    foreach geometry [$term getGeometries] {
      lassign $geometry layer shape
      if {[$layer getType] ne "ROUTING"} continue
      set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      # axis 0 takes the vertical lines across horizontal wires
      foreach axis {0 1} {
        if {$axis == 0} {
          lassign $box low across_low high across_high
        } else {
          lassign $box across_low low across_high high
        }
        set lines [lindex $grid_lines $axis]
        set first [expr {max(0, [lsearch -sorted -integer -bisect $lines $low])}]
        foreach line [lrange $lines $first end] {
          if {$line > $high} break
          if {$line < $low} continue
          set side [lsort -unique [lmap point $points { expr {[lindex $point $axis] < $line ? -1 : [lindex $point $axis] > $line ? 1 : 0} }]]
          if {$side ni {-1 1}} continue
          if {![llength $segments]} {
            set segments [wire_segments [$net getWire]]
          }
          foreach segment $segments {
            lassign $segment name x1 y1 x2 y2
            if {$axis == 0} {
              lassign [list $x1 $x2 $y1 $y2] start end across across_end
            } else {
              lassign [list $y1 $y2 $x1 $x2] start end across across_end
            }
            if {$name ne [$layer getName] || $across != $across_end || $across < $across_low || $across > $across_high} continue
            set wire_low [expr {min($start, $end)}]
            set wire_high [expr {max($start, $end)}]
            if {$line < max($wire_low, $low) || $line > min($wire_high, $high)} continue
            if {$side == -1 && $wire_high > $line || $side == 1 && $wire_low < $line} {
              dict set edge_nets [$net getName] "[$inst getName]/[[$term getMTerm] getName]"
            }
          }
        }
      }
    }
  }
}
set file [open $eco_dir/reports/${stage}_edge_pins.txt w]
dict for {name pin} $edge_nets {
  puts $file "$pin $name"
  odb::dbWire_destroy [[[block] findNet $name] getWire]
}
close $file
puts "ECO: [dict size $edge_nets] wires along a pin across a gcell line within $edge_reach um of the nets to route dropped"

# ROUTING
# Should the router still stop on a pin without an access point, the stage writes the database
# with that pin's net unrouted beside its output, and make routes it in a new session, since a
# second call of the router in this session keeps the markers of the stop.
set report $eco_dir/reports/${stage}_drc.rpt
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
    set net [[$inst findITerm [string range $pin [expr {[string last / $pin] + 1}] end]] getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "ECO: route stopped at $pin, the wire of [$net getName] dropped for the next session"
  }
  write_db $::env(ROUTE_OUT).stopped.odb
  error "ECO: the route stopped on a pin without access point"
}
if {![design_is_routed]} {
  error "unrouted nets remain after $stage"
}
set file [open $report]
set markers [regexp -all {violation type} [read $file]]
close $file
if {$markers} {
  error "$markers routing violations remain after $stage"
}
write_db $::env(ROUTE_OUT)
