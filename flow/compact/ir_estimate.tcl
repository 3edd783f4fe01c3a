source flow/settings.tcl
source flow/procs.tcl

# Static IR drop of a database before it is routed, from the instance powers of a routed sign-off
# run of the same design. Each cell takes the mean power of its master in that run and each
# macro its own, so the estimate needs no extraction. The layers take the kit's resistances, as
# sign-off's analysis does, and each rail is fed over its M9 pins.
set odb_file $::env(IR_ODB)
set power_file $::env(IR_POWER)
read_db $odb_file

# POWERS
# The specification's estimate of each macro's own power comes on top of its Liberty power. A
# grade at another clock gives its own in IR_MACRO_MW.
if {[info exists ::env(IR_MACRO_MW)]} {
  set macro_estimate_mw $::env(IR_MACRO_MW)
} else {
  set macro_estimate_mw {fakeram7_2048x39 3.0 fakeram_256x128 2.0 fakeram_256x64 1.2 fakeram7_128x64 0.8 fakeram7_256x32 0.6}
}
set file [open $power_file]
gets $file header
while {[gets $file line] >= 0} {
  lassign [split $line \t] name master internal switching leakage total
  if {![string is double -strict $total]} {
    error "unparsed line in $power_file: $line"
  }
  set instance_power([string map {\\ {}} $name]) [list $master $total]
  if {![info exists master_power($master)]} {
    set master_power($master) 0.0
    set master_count($master) 0
  }
  set master_power($master) [expr {$master_power($master) + $total}]
  incr master_count($master)
}
close $file

# Masters that the run lacks take its mean power per area of the cells.
set cell_watts 0.0
set cell_area 0.0
foreach master [array names master_power] {
  set lib_master [[ord::get_db] findMaster $master]
  if {$lib_master eq "NULL" || [$lib_master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
  set cell_watts [expr {$cell_watts + $master_power($master)}]
  set cell_area [expr {$cell_area + $master_count($master) * [microns [$lib_master getWidth]] * [microns [$lib_master getHeight]]}]
}
set cell_density [expr {$cell_watts / $cell_area}]

set total 0.0
set macros 0.0
set missing {}
set named 0
foreach inst [[block] getInsts] {
  set master [[$inst getMaster] getName]
  set name [string map {\\ {}} [$inst getName]]
  if {[[$inst getMaster] isBlock]} {
    if {![info exists instance_power($name)]} {
      error "no power for macro $name in $power_file"
    }
    set watts [expr {[lindex $instance_power($name) 1] + 1e-3 * [dict get $macro_estimate_mw $master]}]
    set macros [expr {$macros + $watts}]
  } elseif {[info exists instance_power($name)] && [lindex $instance_power($name) 0] eq $master} {
    set watts [lindex $instance_power($name) 1]
    incr named
  } elseif {[info exists master_power($master)]} {
    set watts [expr {$master_power($master) / $master_count($master)}]
  } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    continue
  } else {
    set watts [expr {$cell_density * [microns [[$inst getMaster] getWidth]] * [microns [[$inst getMaster] getHeight]]}]
    dict incr missing $master
  }
  psm::set_inst_power $inst [sta::cmd_scene] $watts
  set total [expr {$total + $watts}]
}
if {[dict size $missing]} {
  puts "cells by mean power density, since their masters have no power in $power_file: $missing"
}
puts [format "power %.1f mW, macros %.1f mW, %d cells by name" [expr {1e3 * $total}] [expr {1e3 * $macros}] $named]

# GRID
set tech [ord::get_db_tech]
foreach {layer ohms} {M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8 M5 0.463 V5 11.8
    M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401} {
  [$tech findLayer $layer] setResistance $ohms
}
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0
foreach net {VDD VSS} {
  set pins 0
  foreach bterm [[[block] findNet $net] getBTerms] {
    incr pins [llength [$bterm getBPins]]
  }
  puts "$net: $pins pins"
  if {[info exists ::env(IR_OUT)]} {
    file mkdir $::env(IR_OUT)
    analyze_power_grid -net $net -voltage_file $::env(IR_OUT)/$net.voltage.csv
  } else {
    analyze_power_grid -net $net
  }
}
