source flow/settings.tcl
source flow/procs.tcl

# Instance powers of an unrouted database for the drop estimate, in the format of sign-off's
# power/instances.tsv. No routed sign-off run of the grade exists before detailed routing, so the
# timer's power at TT with one toggle rate on every data net sets how the power is shared out, and
# each part is scaled to the workload figure of release 1.1 (132.4 mW, of which 96.3 mW macros with
# the estimates and 2.6 mW leakage) with its dynamic power raised by 943/833.
set odb_file $::env(POWER_ODB)
set out_file $::env(POWER_OUT)
set frequency_scale [expr {943.0 / 833.0}]
set macro_liberty_mw [expr {(96.3 - 39.6) * $frequency_scale}]
set cell_dynamic_mw [expr {(132.4 - 96.3 - 2.6) * $frequency_scale}]
set cell_leakage_mw 2.6

# TIMING AT TT
define_corners typical
foreach flavor $threshold_flavors {
  foreach lib [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${flavor}VT_TT_nldm_*.lib*]] {
    read_liberty $lib
  }
}
foreach lib $macro_libs {
  read_liberty $lib
}
read_db $odb_file
read_sdc $func_sdc
source $platform_dir/setRC.tcl
estimate_parasitics -placement
set_power_activity -global -activity 0.1 -duty 0.5

# SHARES
set scene [sta::cmd_scene]
set macro_sum 0.0
set dynamic_sum 0.0
set leakage_sum 0.0
set rows {}
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  set sta_inst [sta::find_instance [$inst getName]]
  if {$sta_inst eq "NULL" || $sta_inst eq ""} {
    error "no timing instance for [$inst getName]"
  }
  lassign [sta::instance_power $sta_inst $scene] internal switching leakage total
  if {![string is double -strict $total]} {
    error "no power for [$inst getName]: [sta::instance_power $sta_inst $scene]"
  }
  if {[$master isBlock]} {
    set macro_sum [expr {$macro_sum + $total}]
  } else {
    set dynamic_sum [expr {$dynamic_sum + $internal + $switching}]
    set leakage_sum [expr {$leakage_sum + $leakage}]
  }
  lappend rows [list [$inst getName] [$master getName] [$master isBlock] $internal $switching $leakage]
}
if {$macro_sum <= 0 || $dynamic_sum <= 0 || $leakage_sum <= 0} {
  error "timer's power: macros $macro_sum W, cells $dynamic_sum W dynamic, $leakage_sum W leakage"
}
set macro_scale [expr {1e-3 * $macro_liberty_mw / $macro_sum}]
set dynamic_scale [expr {1e-3 * $cell_dynamic_mw / $dynamic_sum}]
set leakage_scale [expr {1e-3 * $cell_leakage_mw / $leakage_sum}]
puts [format "timer at TT: macros %.2f mW, cells %.2f mW dynamic and %.3f mW leakage" \
  [expr {1e3 * $macro_sum}] [expr {1e3 * $dynamic_sum}] [expr {1e3 * $leakage_sum}]]
puts [format "scaled to macros %.1f mW, cells %.1f mW dynamic and %.1f mW leakage" $macro_liberty_mw $cell_dynamic_mw $cell_leakage_mw]

# FILE
file mkdir [file dirname $out_file]
set file [open $out_file w]
puts $file "instance\tmaster\tinternal\tswitching\tleakage\ttotal"
foreach row $rows {
  lassign $row name master is_macro internal switching leakage
  if {$is_macro} {
    set internal [expr {$internal * $macro_scale}]
    set switching [expr {$switching * $macro_scale}]
    set leakage [expr {$leakage * $macro_scale}]
  } else {
    set internal [expr {$internal * $dynamic_scale}]
    set switching [expr {$switching * $dynamic_scale}]
    set leakage [expr {$leakage * $leakage_scale}]
  }
  puts $file [format "%s\t%s\t%.6g\t%.6g\t%.6g\t%.6g" $name $master $internal $switching $leakage \
    [expr {$internal + $switching + $leakage}]]
}
close $file
puts "wrote $out_file, [llength $rows] instances"
