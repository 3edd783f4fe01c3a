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

# ROUTING
set unrouted 0
foreach net [[block] getNets] {
  if {![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
puts "ECO: $unrouted nets without wires before detailed routing"
set report $eco_dir/reports/${stage}_drc.rpt
detailed_route -droute_end_iter $route_end_iteration -verbose 1 -output_drc $report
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
