source flow/settings.tcl
source flow/procs.tcl
load_stage $build_dir/3_1_global_place.odb 0
set db [ord::get_db]

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Sorts instances by one coordinate of their centers: 0 for x, 1 for y.
proc sort_by {flops axis} {
  set keyed [lmap inst $flops { list [lindex [center $inst] $axis] $inst }]
  return [lmap entry [lsort -integer -index 0 $keyed] { lindex $entry 1 }]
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

proc port_net {name} {
  set bterm [[block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] $name]
    $bterm connect $net
  }
  return $net
}

# Orders flops in an even number of columns, north in one and south in the next, so that a
# chain leaves and returns to the south edge where its pins are.
proc snake {flops} {
  if {[llength $flops] < 2} {
    return $flops
  }
  set by_x [sort_by $flops 0]
  set width [microns [expr {[lindex [center [lindex $by_x end]] 0] - [lindex [center [lindex $by_x 0]] 0]}]]
  set columns [expr {2 * max(1, round($width / 40.0))}]
  set columns [expr {min($columns, 2 * ([llength $flops] / 2))}]
  set ordered {}
  set count [llength $by_x]
  for {set column 0} {$column < $columns} {incr column} {
    set part [lrange $by_x [expr {$column * $count / $columns}] [expr {($column + 1) * $count / $columns - 1}]]
    set part [sort_by $part 1]
    if {$column % 2} {
      set part [lreverse $part]
    }
    lappend ordered {*}$part
  }
  return $ordered
}

# SCAN FLOPS BY CLOCK TREE
set trees {clk {} ctl_clk {}}
foreach inst [[block] getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set root [clock_root [$inst findITerm CLK]]
  if {![dict exists $trees $root]} {
    error "scan flop [$inst getName] is clocked from '$root'"
  }
  dict lappend trees $root $inst
  set tree_of($inst) $root
}
set core_flops [dict get $trees clk]
set control_flops [dict get $trees ctl_clk]

# SYNCHRONIZER FIRST STAGES
# A flop whose D comes from a flop of the other tree through buffers alone. No chain may end on one.
set first_stages {}
foreach inst [concat $core_flops $control_flops] {
  set source [source_instance [[$inst findITerm D] getNet]]
  if {[info exists tree_of($source)] && $tree_of($source) ne $tree_of($inst)} {
    lappend first_stages $inst
  }
}
puts "scan flops: [llength $core_flops] on clk, [llength $control_flops] on ctl_clk, [llength $first_stages] synchronizer first stages"

# CHAIN LENGTHS
# The ctl_clk flops form one segment at the head of the chain whose stripe they lie in.
set total [expr {[llength $core_flops] + [llength $control_flops]}]
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lappend lengths [expr {$total / $scan_chains + ($chain < $total % $scan_chains)}]
}
set core_flops [sort_by $core_flops 0]
set control_x 0
foreach inst $control_flops {
  set control_x [expr {$control_x + [lindex [center $inst] 0]}]
}
set control_x [expr {[llength $control_flops] ? $control_x / [llength $control_flops] : 0}]
set control_chain 0
set first 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$first + [lindex $lengths $chain]}]
  if {$first >= [llength $core_flops] || [lindex [center [lindex $core_flops $first]] 0] > $control_x} {
    set control_chain $chain
    break
  }
}
set control_length [llength $control_flops]
if {$control_length >= [lindex $lengths $control_chain]} {
  error "the ctl_clk segment ($control_length flops) does not fit in one chain"
}

# CHAIN ORDER
set first 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set length [lindex $lengths $chain]
  if {$chain == $control_chain} {
    set length [expr {$length - $control_length}]
  }
  set order [snake [lrange $core_flops $first [expr {$first + $length - 1}]]]
  set first [expr {$first + $length}]

  # Move the last flop that is no first stage to the tail.
  for {set tail [expr {[llength $order] - 1}]} {$tail >= 0} {incr tail -1} {
    if {[lindex $order $tail] ni $first_stages} break
  }
  if {$tail < 0} {
    error "chain $chain holds only synchronizer first stages"
  }
  set order [concat [lreplace $order $tail $tail] [list [lindex $order $tail]]]
  set chain_order($chain) $order
}

# STITCHING
set tied_nets {}
set scan_enable [port_net scan_en]
set lockup_master [$db findMaster $lockup_cell]
set gate_master [$db findMaster $scan_out_gate]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set previous [port_net scan_in\[$chain\]]

  if {$chain == $control_chain} {
    foreach inst [snake $control_flops] {
      [$inst findITerm SI] connect $previous
      set previous [output_net $inst]
      set last_control $inst
    }

    # Lockup latch on the ctl_clk tree: it holds the segment's last bit for half a cycle, which
    # covers the later arrival of the clk tree at the next flop.
    set latch [odb::dbInst_create [block] $lockup_master scan_lockup_$chain]
    [$latch findITerm D] connect $previous
    [$latch findITerm CLK] connect [[$last_control findITerm CLK] getNet]
    set previous [odb::dbNet_create [block] scan_lockup_${chain}_q]
    [$latch findITerm Q] connect $previous
    $latch setLocation {*}[center $last_control]
    $latch setPlacementStatus PLACED
  }

  foreach inst $chain_order($chain) {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
  }

  # scan_out is gated by scan_en, so it stays low outside shift.
  set port [[block] findBTerm scan_out\[$chain\]]
  if {[$port getNet] ne "NULL"} {
    dict set tied_nets [$port getNet] 1
  }
  $port disconnect
  set out_net [odb::dbNet_create [block] scan_chain_${chain}_out]
  $port connect $out_net
  set gate [odb::dbInst_create [block] $gate_master scan_out_gate_$chain]
  [$gate findITerm A] connect $scan_enable
  [$gate findITerm B] connect $previous
  [$gate findITerm Y] connect $out_net
  set pin_box [[lindex [$port getBPins] 0] getBBox]
  $gate setLocation [$pin_box xMin] [[[block] getCoreArea] yMin]
  $gate setPlacementStatus PLACED

  set length [llength $chain_order($chain)]
  if {$chain == $control_chain} {
    set length [expr {$length + $control_length}]
  }
  puts "chain $chain: $length flops[expr {$chain == $control_chain ? ", ctl_clk segment of $control_length and a lockup latch" : ""}]"
}

# Tie cells that only drove the scan outputs before stitching
foreach net [dict keys $tied_nets] {
  set terms [$net getITerms]
  if {[llength [$net getBTerms]] || [llength $terms] != 1} continue
  set driver [[lindex $terms 0] getInst]
  if {[string match TIE* [[$driver getMaster] getName]]} {
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
  }
}

# LEGALIZATION
# The database after stitching is the one that continuous integration checks, so it is made legal
# here, the new latch and gates included.
global_connect
detailed_placement
check_placement
check_power_grid -net VDD
check_power_grid -net VSS

write_stage 3_2_scan_chains
