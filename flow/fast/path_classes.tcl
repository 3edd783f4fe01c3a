# SETUP PATH CLASSES
# Reads a stage of the speed grade at SS with the functional constraints and sorts its failing
# setup endpoints into classes by the unit of the start and of the end register: for each class
# the count, the worst slack and, for its worst path, the cells, the share of gate and wire
# delay, and the longest hop between two cells of the path.
#
# PATHS_ODB: the stage. PATHS_CLOCKED: set for a stage after the clock tree. PATHS_OUT: the table
# written (tab-separated). Every failing endpoint is read; a path that cannot be read stops it.
source flow/settings.tcl
source flow/procs.tcl
source flow/closure.tcl

set odb $::env(PATHS_ODB)
set out $::env(PATHS_OUT)
if {[info exists ::env(PATHS_CLOCKED)] && $::env(PATHS_CLOCKED) ne ""} {
  load_clocked_stage $odb
} else {
  load_stage $odb
  estimate_parasitics -placement
}
report_worst_slack -max
report_tns
report_slvt_share

# The unit of a pin: the top-level instance of its cell, with the collars of one bank group and
# the repair's own buffers (no unit) kept together.
proc unit_of {name} {
  if {![regexp {^([A-Za-z0-9_]+)[./]} $name -> top]} {
    return "port"
  }
  regsub {_[0-9]+_collar$} $top {_collar} top
  if {![string match u_* $top]} {
    return "glue"
  }
  return $top
}

proc location {pin_name} {
  set inst_name [file dirname $pin_name]
  set inst [[block] findInst $inst_name]
  if {$inst eq "NULL"} {
    return ""
  }
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0 -sort_by_slack]
puts "failing setup endpoints: [llength $ends]"
set classes {}
foreach end $ends {
  set end_pin [get_full_name [$end pin]]
  set pins [[$end path] pins]
  if {![llength $pins]} {
    error "no pins on the path to $end_pin"
  }
  # The path's pins run from the end back to the clock source; the start is the pin after the
  # clock pin of the launching register or macro, or the input port.
  set names [lmap pin [lreverse $pins] { get_full_name $pin }]
  set start_index 0
  for {set i 0} {$i < [llength $names]} {incr i} {
    if {[regexp {/(CLK|clk)$} [lindex $names $i]]} {
      set start_index [expr {$i + 1}]
    }
  }
  set start_pin [lindex $names $start_index]
  if {$start_pin eq ""} {
    error "no start on the path to $end_pin: $names"
  }
  set class "[unit_of $start_pin] -> [unit_of $end_pin]"
  set slack [expr {[$end slack] * 1e12}]
  if {![dict exists $classes $class]} {
    dict set classes $class [dict create count 0 worst $slack tns 0.0 start $start_pin end $end_pin pins $pins]
  }
  dict with classes $class {
    incr count
    set tns [expr {$tns + $slack}]
  }
}

# The worst path of each class: its cells, gate and wire delay and its longest hop.
set file [open $out w]
puts $file "# Setup path classes of $odb at SS, flow/fast/path_classes.tcl"
puts $file [join {class endpoints worst_ps tns_ps start end cells gate_ps wire_ps longest_hop_um} \t]
set rows {}
dict for {class data} $classes {
  lappend rows [list $class [dict get $data worst]]
}
foreach row [lsort -real -index 1 $rows] {
  set class [lindex $row 0]
  set data [dict get $classes $class]
  set start [dict get $data start]
  set end [dict get $data end]
  sta::redirect_string_begin
  report_checks -path_delay max -through [get_pins -quiet $start] -to [get_pins -quiet $end] -format full -digits 2 -fields {input_pins}
  set report [sta::redirect_string_end]
  set gate 0.0
  set wire 0.0
  set cells 0
  set started 0
  set previous ""
  set hop 0.0
  foreach line [split $report \n] {
    if {[regexp {data arrival time} $line]} break
    if {![regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)} $line -> delay time pin master]} continue
    if {$pin eq $start} {
      set started 1
    }
    if {!$started} continue
    set here [location $pin]
    if {$master eq "net"} continue
    set mterm_dir ""
    set inst [[block] findInst [file dirname $pin]]
    if {$inst ne "NULL"} {
      set mterm [[$inst getMaster] findMTerm [file tail $pin]]
      if {$mterm ne "NULL"} {
        set mterm_dir [$mterm getIoType]
      }
    }
    if {$mterm_dir eq "OUTPUT"} {
      set gate [expr {$gate + $delay}]
      incr cells
      set previous $here
    } else {
      set wire [expr {$wire + $delay}]
      if {$previous ne "" && $here ne ""} {
        set d [expr {abs([lindex $here 0] - [lindex $previous 0]) + abs([lindex $here 1] - [lindex $previous 1])}]
        set hop [expr {max($hop, $d)}]
      }
    }
  }
  puts $file [join [list $class [dict get $data count] [format %.1f [dict get $data worst]] [format %.0f [dict get $data tns]] \
    $start $end $cells [format %.0f $gate] [format %.0f $wire] [format %.0f $hop]] \t]
}
close $file
puts "wrote $out"
