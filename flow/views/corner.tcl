source flow/settings.tcl
source flow/procs.tcl
source flow/views/libraries.tcl
set views_dir $::env(VIEWS_DIR)
set tag $::env(VIEWS_CORNER)
set spef_file $::env(VIEWS_SPEF)

# LIBRARIES
# One corner a session, so that no arc of the model mixes corners. The macros have a typical view only.
source $platform_dir/liberty_suppressions.tcl
foreach lib [corner_libraries $tag] {
  read_liberty $lib
}
read_db $::env(VIEWS_ODB)

# PARASITICS
# The technology LEF has no via resistance, so it comes from the platform's wire estimates, in kOhm.
set rc_file [open $platform_dir/setRC.tcl]
while {[gets $rc_file line] >= 0} {
  if {[regexp {set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer resistance]} {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {$resistance * 1000.0}]
  }
}
close $rc_file

# The kit has one set of extraction rules, so every corner gets the same RC.
define_process_corner -ext_model_index 0 $tag
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef_file
read_spef $spef_file

# TIMING MODEL
# The functional constraints without set_driving_cell, because the model would count the clock
# port's driver into every arc.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set lib_file $views_dir/${design}_$tag.lib
write_timing_model -library_name ${design}_$tag -cell_name $design $lib_file.new

# SRAM DEPENDENCE
# A port arc rests on the macros' typical view where a path behind it passes a macro pin.
set macro_pins {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  set key [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  foreach side {max min} {
    foreach end [find_timing_paths $key $port -path_delay $side -group_path_count 1000 -endpoint_path_count 1] {
      foreach pin [[$end path] pins] {
        if {![$pin is_top_level_port] && [[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
          dict lappend macro_pins $name "$side [get_full_name $pin]"
          break
        }
      }
    }
  }
}

# The model's clock tree arcs span the earliest and the latest clock sink.
set tree_sinks {}
foreach clock [all_clocks] {
  sta::redirect_string_begin
  report_clock_latency -clock $clock -digits 1
  set report [sta::redirect_string_end]
  set edge ""
  set seen 0
  foreach line [split $report \n] {
    if {[regexp {^(rise|fall) ->} $line -> edge]} {
      set seen 0
    } elseif {[regexp {^\s*([-\d.]+)\s+([-\d.]+)\s+network latency (\S+)} $line -> early late pin]} {
      lappend tree_sinks [list [get_name $clock] $edge min $early $pin] [list [get_name $clock] $edge max $late $pin]
    } elseif {[regexp {^\s*([-\d.]+)\s+network latency (\S+)} $line -> latency pin]} {
      lappend tree_sinks [list [get_name $clock] $edge [expr {[incr seen] == 1 ? "min" : "max"}] $latency $pin]
    }
  }
}
if {[llength $tree_sinks] != 4 * [llength [all_clocks]]} {
  error "unread clock latency report: $tree_sinks"
}

set note [open $views_dir/notes/sram_$tag.txt w]
set port_count [llength [get_ports *]]
if {[dict size $macro_pins]} {
  dict for {port pins} $macro_pins {
    puts $note "port $port: [join $pins {, }]"
  }
} else {
  puts $note "ports: none of the $port_count ports has a path through a macro pin"
}
foreach sink $tree_sinks {
  lassign $sink clock edge side latency pin
  set inst [get_cells -of_objects [get_pins $pin]]
  set master [get_property $inst ref_name]
  set kind [expr {[[[sta::sta_to_db_inst $inst] getMaster] isBlock] ? "macro" : "register"}]
  puts $note "clock $clock $edge ${side}_clock_tree_path: $kind $pin ($master), $latency ps with derates"
}
close $note

# LIBERTY HEADER
set model [open $lib_file.new]
set body [read $model]
close $model
set lib [open $lib_file w]
puts $lib "/* $design, func mode, $tag corner, written by write_timing_model from the final database"
puts $lib "   with extracted parasitics (flow/views/corner.tcl, make views). The SRAM macros have a"
puts $lib "   typical view only, so every figure that rests on a macro pin is an estimate:"
set note [open $views_dir/notes/sram_$tag.txt]
foreach line [split [string trim [read $note]] \n] {
  puts $lib "     $line"
}
close $note
puts $lib "*/"
puts -nonewline $lib $body
close $lib
file delete $lib_file.new
