# THRESHOLD REPAIR ON THE ROUTED DATABASE
# The last setup repair of the derivative. Each route of a repair's changes moved setup at SS by up
# to 20 ps on paths that the repair had not touched, since the router moves the wires around the
# nets that it routes (runs/compact.rst). This stage changes no wire: it swaps cells on the paths
# that miss vt_setup_margin at SS from LVT to their SLVT twins, whose outline and pin shapes are
# the same, so the routed wires stay as they are and the extraction of the routed database still
# describes them. A twin with another outline or other pin shapes is refused.
#
# VT_ODB, VT_SPEF: the routed database and its extraction. VT_OUT: the database written.
# VT_SWAPS: the list of swapped cells. With VT_CHECK set, the session only reads VT_ODB with
# VT_SPEF and fails unless setup and hold meet their margins.
source flow/settings.tcl
source flow/procs.tcl
source flow/closure.tcl

set vt_setup_margin 8.0            ;# ps at SS against the flow's own extraction
set vt_hold_guard 8.0              ;# ps: a cell whose output has less hold slack stays as it is
set vt_swaps_max 1000

set ::clock_tree_built 1
read_libraries
read_db $::env(VT_ODB)
foreach corner $corners {
  read_spef -corner $corner $::env(VT_SPEF)
}
read_sdc $func_sdc
set_propagated_clock [all_clocks]
free_scan_enable
report_timing_figures

proc worst_setup {} { sta::time_sta_ui [sta::worst_slack_cmd max] }
proc worst_hold {} { sta::time_sta_ui [sta::worst_slack_cmd min] }

if {[info exists ::env(VT_CHECK)]} {
  set setup [worst_setup]
  set hold [worst_hold]
  puts [format "threshold repair check: setup %.1f ps, hold %.1f ps" $setup $hold]
  if {$setup < 0 || $hold < $eco_hold_margin} {
    error [format "setup %.1f ps (at least 0) or hold %.1f ps (at least %.1f) missed" $setup $hold $eco_hold_margin]
  }
  exit 0
}

# TWINS
# The SLVT twin of an LVT cell, if it has the same outline and the same pin shapes.
proc pin_shapes {master} {
  set shapes {}
  foreach mterm [$master getMTerms] {
    set boxes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend shapes [list [$mterm getName] [lsort $boxes]]
  }
  return [lsort -index 0 $shapes]
}
set refused {}
proc slvt_twin {master} {
  global dont_use_cells refused
  set name [$master getName]
  if {![regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_SL} twin_name]} {
    return ""
  }
  foreach pattern $dont_use_cells {
    if {[string match $pattern $twin_name]} {
      return ""
    }
  }
  set twin [[ord::get_db] findMaster $twin_name]
  if {$twin eq "NULL"} {
    return ""
  }
  if {[$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]
      || [pin_shapes $twin] ne [pin_shapes $master]} {
    dict set refused $name 1
    return ""
  }
  return $twin_name
}

# Cells that may swap: combinational, off the clock network, with hold slack to spare at their
# output at both corners.
proc swappable {name inst} {
  global vt_hold_guard
  set master [$inst getMaster]
  if {[$master isBlock]
      || [regexp {^(DFF|SDF|DLL|DHL|ICG|TAPCELL|FILLER|DECAP|TIE)} [$master getName]]} {
    return ""
  }
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return ""
    }
  }
  set twin [slvt_twin $master]
  if {$twin eq ""} {
    return ""
  }
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} {
      set pin [sta::find_pin $name/[[$term getMTerm] getName]]
      if {$pin eq "NULL" || $pin eq ""} {
        error "no pin $name/[[$term getMTerm] getName]"
      }
      set hold [get_property $pin slack_min]
      if {$hold ne "" && $hold ne "INF" && $hold < $vt_hold_guard} {
        return ""
      }
    }
  }
  return $twin
}

# The cells of the worst setup path's data path, each with its delay, from the path's report. The
# data path starts at the start register's pins (the clock network comes before them) or, from a
# port, at the report's first pin. A report without a start or a data path stops the stage.
proc worst_path_cells {} {
  sta::redirect_string_begin
  report_checks -path_delay max -group_path_count 1 -sort_by_slack -format full -digits 3 -fields {input_pins}
  set report [sta::redirect_string_end]
  if {![regexp {Startpoint: (\S+) \(([^)]*)\)} $report -> start kind]} {
    error "no start point in the report:\n$report"
  }
  set in_path [string match "input port*" $kind]
  set cells {}
  foreach line [split $report \n] {
    if {[regexp {data arrival time} $line]} {
      break
    }
    if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[\^v]\s+(\S+)/(\S+)\s+\((\S+)\)} $line -> delay time inst pin master]} {
      if {$inst eq $start} {
        set in_path 1
      }
      if {$in_path} {
        lappend cells [list $inst $pin $master $delay]
      }
    }
  }
  if {![llength $cells]} {
    error "no data path read from the report:\n$report"
  }
  return $cells
}

set before_setup [worst_setup]
set before_hold [worst_hold]
set swaps {}
set tried {}
while {[llength $swaps] < $vt_swaps_max} {
  set setup [worst_setup]
  if {$setup >= $vt_setup_margin} {
    break
  }
  # The data path runs from the launching register's output; its output pins carry the cells'
  # delays. The largest delay among the cells that may swap goes first.
  set best ""
  set best_delay -1
  foreach cell [worst_path_cells] {
    lassign $cell name pin master delay
    if {[dict exists $tried $name]} continue
    set sta_inst [sta::find_instance $name]
    if {$sta_inst eq "NULL" || $sta_inst eq ""} {
      error "no cell $name of the path report"
    }
    set inst [sta::sta_to_db_inst $sta_inst]
    set mterm [[$inst getMaster] findMTerm $pin]
    if {$mterm eq "NULL" || [$mterm getIoType] ne "OUTPUT"} continue
    if {$delay > $best_delay} {
      set twin [swappable $name $inst]
      if {$twin ne ""} {
        set best [list $name $sta_inst $inst $twin]
        set best_delay $delay
      } else {
        dict set tried $name 1
        puts "keep $name $master ($delay ps on the path)"
      }
    }
  }
  if {$best eq ""} {
    puts [format "no cell left to swap on the worst path, setup %.1f ps" $setup]
    break
  }
  lassign $best name sta_inst inst twin
  set from [[$inst getMaster] getName]
  dict set tried $name 1
  replace_cell $sta_inst $twin
  if {[[$inst getMaster] getName] ne $twin} {
    error "$name kept [[$inst getMaster] getName] for $twin"
  }
  lappend swaps [list $name $from $twin]
  puts [format "swap %s %s to %s (%.1f ps on the path), setup %.1f ps before" $name $from $twin $best_delay $setup]
}

set setup [worst_setup]
set hold [worst_hold]
puts [format "threshold repair: %d cells swapped, setup %.1f ps to %.1f ps, hold %.1f ps to %.1f ps" \
  [llength $swaps] $before_setup $setup $before_hold $hold]
if {[dict size $refused]} {
  puts "twins refused for another outline or other pin shapes: [lsort [dict keys $refused]]"
}
report_timing_figures
if {$hold < min($before_hold, $eco_hold_margin)} {
  error [format "the swaps took hold to %.1f ps" $hold]
}

set file [open $::env(VT_SWAPS) w]
puts $file "# Cells swapped to their SLVT twins by flow/compact/vt_repair.tcl: instance, from, to"
foreach swap $swaps {
  puts $file [join $swap " "]
}
close $file
write_db $::env(VT_OUT)
