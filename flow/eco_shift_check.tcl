source flow/settings.tcl
source flow/procs.tcl
source flow/closure.tcl
source flow/eco_settings.tcl

# SHIFT-MODE MISSES ON THE ROUTE
# The ECO's repair times the functional mode, whose constraints drop hold and removal on the reset
# ports. Shift mode times them against the trees that they release, and the routed clock branches
# can take back the margin that the shift stage left with placement parasitics. This session reads
# the extracted route in shift mode and lists every hold or removal endpoint below the ECO's hold
# target at either corner, with its worst slack, for the repair session to delay.
set ::clock_tree_built 1
read_libraries
read_db $build_dir/5_2_route.odb
foreach corner $corners {
  read_spef -corner $corner $build_dir/5_2_route.spef
}
read_sdc $shift_sdc
set_propagated_clock [all_clocks]
# A derivative may list endpoints with a wider target (shift_check_gap, eco_settings.tcl).
set target [expr {$eco_hold_margin + $eco_route_hold_loss + $shift_check_gap}]
set misses {}
foreach corner $corners {
  foreach end [find_timing_paths -path_delay min -corner $corner -slack_max $target -group_path_count 10000 -endpoint_path_count 1] {
    set pin [get_full_name [$end pin]]
    set slack [sta::time_sta_ui [$end slack]]
    if {![dict exists $misses $pin] || $slack < [dict get $misses $pin]} {
      dict set misses $pin $slack
    }
  }
}
set file [open $build_dir/5_3_shift_misses.tsv w]
puts $file "# endpoint\tworst slack (ps) in shift mode, hold or removal, extracted route; below $target ps"
dict for {pin slack} $misses {
  puts $file [format "%s\t%.2f" $pin $slack]
  puts [format "shift miss: %s at %.1f ps" $pin $slack]
}
close $file
puts "[dict size $misses] shift-mode endpoints below $target ps"
