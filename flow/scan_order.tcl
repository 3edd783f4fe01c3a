source flow/settings.tcl
source flow/procs.tcl
source flow/closure.tcl
load_clocked_stage $build_dir/4_1_tree.odb
set db [ord::get_db]

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc clock_arrival {inst} {
  return [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
}

# SCAN FLOPS BY LEAF
set leaves {}
set control_flops {}
foreach inst [[block] getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set clock_net [[$inst findITerm CLK] getNet]
  set root [clock_root [$inst findITerm CLK]]
  set tree_of($inst) $root
  if {$root eq "ctl_clk"} {
    lappend control_flops $inst
  } elseif {$root eq "clk"} {
    dict lappend leaves $clock_net $inst
  } else {
    error "scan flop [$inst getName] is clocked from '$root'"
  }
}

# A flop whose D comes from a flop of the other tree through buffers alone. No chain may end on one.
set first_stages {}
foreach inst [concat {*}[dict values $leaves] $control_flops] {
  set source [source_instance [[$inst findITerm D] getNet]]
  if {[info exists tree_of($source)] && $tree_of($source) ne $tree_of($inst)} {
    lappend first_stages $inst
  }
}

# Each leaf goes by the center of its flops and their mean arrival at the slow corner.
set leaf_rows {}
dict for {net flops} $leaves {
  set sum_x 0
  set sum_y 0
  set sum_arrival 0.0
  foreach inst $flops {
    lassign [center $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    set arrival [clock_arrival $inst]
    set arrival_of($inst) $arrival
    set sum_arrival [expr {$sum_arrival + $arrival}]
  }
  set count [llength $flops]
  lappend leaf_rows [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] [expr {$sum_arrival / $count}] $net]
}
puts "scan flops: [llength [concat {*}[dict values $leaves]]] on [llength $leaf_rows] clk leaves, [llength $control_flops] on ctl_clk, [llength $first_stages] synchronizer first stages"

# LEAF ORDER
# Leaves run in columns about 40 um wide, north in one and south in the next, so that every chain
# leaves and returns to the south edge where its pins are. Inside a leaf the flops follow the
# same direction.
set leaf_rows [lsort -real -index 0 $leaf_rows]
set core_box [[block] getCoreArea]
set columns [expr {2 * max(1, round([microns [$core_box dx]] / 80.0))}]
set column_width [expr {double([$core_box dx]) / $columns}]
set ordered {}
for {set column 0} {$column < $columns} {incr column} {
  set low [expr {[$core_box xMin] + $column * $column_width}]
  set part {}
  foreach row $leaf_rows {
    set x [lindex $row 0]
    if {$x >= $low && ($x < $low + $column_width || $column == $columns - 1)} {
      lappend part $row
    }
  }
  set part [lsort -real -index 1 $part]
  if {$column % 2} {
    set part [lreverse $part]
  }
  foreach row $part {
    set flops [lmap inst [dict get $leaves [lindex $row 3]] { list [lindex [center $inst] 1] $inst }]
    set flops [lmap entry [lsort -integer -index 0 $flops] { lindex $entry 1 }]
    lappend ordered {*}[expr {$column % 2 ? [lreverse $flops] : $flops}]
  }
}

# CHAIN LENGTHS
# The ctl_clk flops stay one segment, behind their lockup latch, at the head of the chain that
# the stitching before the tree gave them.
set control_latch ""
foreach inst [[block] getInsts] {
  if {[string match scan_lockup_* [$inst getName]]} {
    set control_latch $inst
  }
}
if {$control_latch eq ""} {
  error "no lockup latch of the ctl_clk segment"
}
regexp {scan_lockup_(\d+)} [$control_latch getName] -> control_chain
set total [expr {[llength $ordered] + [llength $control_flops]}]
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lappend lengths [expr {$total / $scan_chains + ($chain < $total % $scan_chains)}]
}

# Old stitching goes, buffers that only served it too. The scan_in port buffers stay.
set kept {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set head_net($chain) [[[block] findBTerm scan_in\[$chain\]] getNet]
  foreach term [$head_net($chain) getITerms] {
    set inst [$term getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      dict set kept $inst 1
      set head_net($chain) [[$inst findITerm Y] getNet]
    }
  }
}
foreach inst [concat $ordered $control_flops] {
  [$inst findITerm SI] disconnect
}
for {set pass 0} {$pass < 8} {incr pass} {
  set removed 0
  foreach inst [[block] getInsts] {
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]] || [dict exists $kept $inst]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]])} continue
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} {
      odb::dbNet_destroy $output
    }
    incr removed
  }
  if {!$removed} break
  puts "removed $removed buffers of the old stitching"
}

proc output_net {inst} {
  set output [$inst findITerm QN]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] [$inst getName]_scan]
    $output connect $net
  }
  return $net
}

# STITCHING
# A hop into a leaf that the clock reaches more than lockup_skew later than the launching flop
# passes a lockup latch on the launching leaf, which holds the bit for half a cycle.
set lockup_master [$db findMaster $lockup_cell]
set latches 0
set first 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set length [lindex $lengths $chain]
  if {$chain == $control_chain} {
    set length [expr {$length - [llength $control_flops]}]
  }
  set order [lrange $ordered $first [expr {$first + $length - 1}]]
  set first [expr {$first + $length}]
  for {set tail [expr {[llength $order] - 1}]} {$tail >= 0} {incr tail -1} {
    if {[lindex $order $tail] ni $first_stages} break
  }
  set order [concat [lreplace $order $tail $tail] [list [lindex $order $tail]]]

  set previous $head_net($chain)
  set launch ""
  if {$chain == $control_chain} {
    set control_order [lmap inst $control_flops { list [lindex [center $inst] 1] $inst }]
    foreach entry [lsort -integer -index 0 $control_order] {
      set inst [lindex $entry 1]
      [$inst findITerm SI] connect $previous
      set previous [output_net $inst]
    }
    [$control_latch findITerm D] disconnect
    [$control_latch findITerm D] connect $previous
    set previous [[$control_latch findITerm Q] getNet]
  }
  foreach inst $order {
    if {$launch ne "" && $arrival_of($inst) - $arrival_of($launch) > $lockup_skew} {
      set latch [odb::dbInst_create [block] $lockup_master scan_lockup_hop_$latches]
      [$latch findITerm D] connect $previous
      [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
      set previous [odb::dbNet_create [block] scan_lockup_hop_${latches}_q]
      [$latch findITerm Q] connect $previous
      $latch setLocation {*}[center $launch]
      $latch setPlacementStatus PLACED
      incr latches
    }
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
    set launch $inst
  }
  set gate [[block] findInst scan_out_gate_$chain]
  [$gate findITerm B] disconnect
  [$gate findITerm B] connect $previous
  set length [expr {[llength $order] + ($chain == $control_chain ? [llength $control_flops] : 0)}]
  puts "chain $chain: $length flops"
}
puts "lockup latches at leaf passes: $latches"

# LEGALIZATION
global_connect
detailed_placement
check_placement
estimate_parasitics -placement
report_worst_slack -min
write_stage 4_2_scan_order
