source flow/settings.tcl
source flow/procs.tcl
source flow/eco1_settings.tcl

# LOAD
# One corner a session, as the sign-off command times it, on a database and its extraction
set corner $::env(PATHS_CORNER)
source $platform_dir/liberty_suppressions.tcl
define_corners $corner
foreach lib $libraries($corner) {
  read_liberty -corner $corner $lib
}
read_db $::env(PATHS_ODB)
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
read_spef $::env(PATHS_SPEF)

# RE-CLOCKED COLLAR REGISTERS
# The registers behind the ECO's clock buffers, listed from the ECO's database and read back for
# the frozen one, so that both are judged on the same registers.
set list_file $eco_dir/reports/collar_registers.txt
set names {}
foreach inst [[block] getInsts] {
  if {![string match ${eco_prefix}clkbuf_* [$inst getName]]} continue
  foreach term [[[$inst findITerm Y] getNet] getITerms] {
    if {[$term isInputSignal]} {
      lappend names [[$term getInst] getName]
    }
  }
}
if {[llength $names]} {
  file mkdir [file dirname $list_file]
  set file [open $list_file w]
  puts $file [join $names \n]
  close $file
} else {
  set file [open $list_file]
  set names [split [string trim [read $file]] \n]
  close $file
}
set registers [lmap name $names { get_cells $name }]

proc worst {paths} {
  set slack 1e9
  set endpoint ""
  foreach path $paths {
    if {[get_property $path slack] < $slack} {
      set slack [get_property $path slack]
      set endpoint "[get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
    }
  }
  return [list $slack $endpoint]
}

set launch_setup [worst [find_timing_paths -from $registers -path_delay max -group_path_count 1000 -endpoint_path_count 1]]
set launch_hold [worst [find_timing_paths -from $registers -path_delay min -group_path_count 1000 -endpoint_path_count 1]]
set capture_setup [worst [find_timing_paths -to $registers -path_delay max -group_path_count 1000 -endpoint_path_count 1]]
set capture_hold [worst [find_timing_paths -to $registers -path_delay min -group_path_count 1000 -endpoint_path_count 1]]
foreach {label figure} [list "launch setup" $launch_setup "launch hold" $launch_hold "capture setup" $capture_setup "capture hold" $capture_hold] {
  puts [format "%s %s, %d registers: %.1f ps (%s)" $corner $label [llength $registers] [lindex $figure 0] [lindex $figure 1]]
}
