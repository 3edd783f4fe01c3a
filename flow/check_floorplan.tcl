source flow/settings.tcl
source flow/procs.tcl

# TARGETS
# The specification's floorplan and scan targets. The flow's settings are held to them too.
set target_utilization 54.0
set utilization_tolerance 3.0
set target_aspect 1.3
set target_core {347.868 267.570}  ;# frozen outline, um
set target_die {352.188 271.890}
set aspect_tolerance 0.05
set largest_halo 1.0
set target_channel 16.0
set target_back_gap 2.0
set target_chains 8
set target_balance 0.10
set signal_layers {M2 M7}
set largest_slvt_share 0.25
# A derivative layout states its own targets (flow/VARIANT/check_targets.tcl), which may add the
# strip east of the row and the pin order along each edge.
set target_strip_channel ""
set target_pin_order ""
variant_settings check_targets

set odb_file [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$build_dir/3_4_place.odb"}]
if {![file exists $odb_file]} {
  error "no placed database at $odb_file"
}
read_db $odb_file
set db [ord::get_db]
set flow_config [read [open flow/config.mk]]

# A case from tests/cases spoils the database or the settings here, and the check must fail on it.
if {[info exists ::env(CHECK_CASE)]} {
  puts "case: $::env(CHECK_CASE)"
  source $::env(CHECK_CASE)
}

set passed 0
set failed 0
proc verdict {name ok detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS $name: $detail"
  } else {
    incr failed
    puts "FAIL $name: $detail"
  }
}

proc box_um {box} {
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc near {value target tolerance} {
  return [expr {abs($value - $target) <= $tolerance}]
}

# The port or instance behind a net, seen through buffers and inverters.
proc net_source {net} {
  for {set depth 0} {$net ne "NULL" && $depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

set core [box_um [[block] getCoreArea]]
lassign $core core_x0 core_y0 core_x1 core_y1
set die [box_um [[block] getDieArea]]
lassign $die die_x0 die_y0 die_x1 die_y1
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]

# UTILIZATION AND OUTLINE
set cell_area 0.0
set macro_area 0.0
set cells 0
set slvt 0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
  set cell_area [expr {$cell_area + $area}]
  if {![string match TAPCELL* [$master getName]]} {
    incr cells
    incr slvt [string match *_ASAP7_75t_SL [$master getName]]
  }
}
set measured [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
verdict utilization [expr {[near $measured $target_utilization $utilization_tolerance] && [near [expr {100 * $utilization}] $target_utilization 0.01]}] \
  [format "%.1f%% of the core, settings %.0f%% (target %.0f%%, within %.0f points)" $measured [expr {100 * $utilization}] $target_utilization $utilization_tolerance]
set die_width [expr {$die_x1 - $die_x0}]
set die_height [expr {$die_y1 - $die_y0}]
verdict outline [expr {[near $core_width [lindex $target_core 0] 0.0005] && [near $core_height [lindex $target_core 1] 0.0005]
    && [near $die_width [lindex $target_die 0] 0.0005] && [near $die_height [lindex $target_die 1] 0.0005]
    && [near $frozen_core_width [lindex $target_core 0] 0.0005] && [near $frozen_core_height [lindex $target_core 1] 0.0005]}] \
  [format "core %.3f x %.3f um, die %.3f x %.3f um (frozen core %.3f x %.3f, die %.3f x %.3f)" $core_width $core_height $die_width $die_height {*}$target_core {*}$target_die]
set aspect [expr {$core_width / $core_height}]
verdict aspect [expr {[near $aspect $target_aspect $aspect_tolerance] && [near $aspect_ratio $target_aspect 0.001]}] \
  [format "core %.2f x %.2f um, %.3f:1, settings %.2f:1 (target %.2f:1)" $core_width $core_height $aspect $aspect_ratio $target_aspect]
verdict slvt [expr {$slvt <= $largest_slvt_share * $cells && $slvt_share_max <= $largest_slvt_share}] \
  [format "%d of %d cells are SLVT (%.1f%%, at most %.0f%%)" $slvt $cells [expr {100.0 * $slvt / $cells}] [expr {100 * $largest_slvt_share}]]

# MACRO ROW
foreach {group master count} $macro_groups {
  if {[catch {macro_group $group $master $count} found]} {
    verdict macros/$group 0 $found
    continue
  }
  foreach entry $found {
    lassign $entry index inst
    set macro($group,$index) $inst
  }
}
set tall_ok 1
set tall_notes {}
set position 0
foreach {group index} $tall_row {
  if {![info exists macro($group,$index)]} {
    set tall_ok 0
    lappend tall_notes "$group $index missing"
    incr position
    continue
  }
  set inst $macro($group,$index)
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  set tall_box($position) [list $x0 $y0 $x1 $y1]
  set wanted [expr {$position % 2 == 0 ? "MY" : "R0"}]
  set tall_orient($position) [$inst getOrient]
  if {[$inst getOrient] ne $wanted} {
    set tall_ok 0
    lappend tall_notes "$group $index is [$inst getOrient], not $wanted"
  }
  if {$core_y1 - $y1 > 1.0 || $y1 > $die_y1} {
    set tall_ok 0
    lappend tall_notes [format "$group $index top at %.2f, not on the north edge (%.2f)" $y1 $core_y1]
  }
  if {$position > 0 && [info exists tall_box([expr {$position - 1}])] && $x0 <= [lindex $tall_box([expr {$position - 1}]) 2]} {
    set tall_ok 0
    lappend tall_notes "$group $index is not east of the position before it"
  }
  incr position
}
verdict macro_row $tall_ok [expr {$tall_ok ? "ten tall macros on the north edge, level 0 west, level 1 east, left of each pair MY" : [join $tall_notes "; "]}]

set channel_ok 1
set channel_notes {}
for {set pair 0} {$pair < 5} {incr pair} {
  set left [expr {2 * $pair}]
  if {![info exists tall_box($left)] || ![info exists tall_box([expr {$left + 1}])]} continue
  set channel [expr {[lindex $tall_box([expr {$left + 1}]) 0] - [lindex $tall_box($left) 2]}]
  set channel_x($pair) [list [lindex $tall_box($left) 2] [lindex $tall_box([expr {$left + 1}]) 0]]
  if {![near $channel $target_channel 0.1]} {
    set channel_ok 0
    lappend channel_notes [format "channel %d is %.2f um" $pair $channel]
  }
  if {$pair < 4 && [info exists tall_box([expr {$left + 2}])]} {
    set gap_x0 [lindex $tall_box([expr {$left + 1}]) 2]
    set gap_x1 [lindex $tall_box([expr {$left + 2}]) 0]
    if {![near [expr {$gap_x1 - $gap_x0}] $target_back_gap 0.1]} {
      set channel_ok 0
      lappend channel_notes [format "back-to-back gap %d is %.2f um" $pair [expr {$gap_x1 - $gap_x0}]]
    }
    set covered 0
    foreach blockage [[block] getBlockages] {
      lassign [box_um [$blockage getBBox]] bx0 by0 bx1 by1
      if {![$blockage isSoft] && $bx0 <= $gap_x0 + 0.01 && $bx1 >= $gap_x1 - 0.01 && $by1 - $by0 >= [lindex $tall_box($left) 3] - [lindex $tall_box($left) 1] - 0.01} {
        set covered 1
      }
    }
    if {!$covered} {
      set channel_ok 0
      lappend channel_notes "back-to-back gap $pair has no hard blockage"
    }
  }
}
verdict channels $channel_ok [expr {$channel_ok ? "five ${target_channel} um channels, ${target_back_gap} um gaps under hard blockages" : [join $channel_notes "; "]}]

set small_ok 1
set small_notes {}
foreach {group index position} $small_macros {
  if {$index eq "-"} {
    set index 0
  }
  if {![info exists macro($group,$index)] || ![info exists tall_box($position)]} continue
  set inst $macro($group,$index)
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  lassign $tall_box($position) tx0 ty0 tx1 ty1
  if {$x0 < $tx0 - 0.01 || $x1 > $tx1 + 0.01 || $y1 > $ty0} {
    set small_ok 0
    lappend small_notes "$group $index is not under the body of tall position $position"
  }
  foreach {pair span} [array get channel_x] {
    if {$x1 > [lindex $span 0] + 0.01 && $x0 < [lindex $span 1] - 0.01} {
      set small_ok 0
      lappend small_notes "$group $index lies under the mouth of channel $pair"
    }
  }
  if {[$inst getOrient] ne $tall_orient($position)} {
    set small_ok 0
    lappend small_notes "$group $index is [$inst getOrient], its tall macro $tall_orient($position)"
  }
}
verdict small_macros $small_ok [expr {$small_ok ? "[expr {[llength $small_macros] / 3}] small macros under tall bodies, pin edges with their tall macros" : [join $small_notes "; "]}]

# EAST STRIP
# A derivative's strip macros stand at the north edge east of the row, flush with the core's east
# edge, in R0 with their pin edge facing a channel of their own to the west, which keeps its rows.
if {$target_strip_channel ne ""} {
  set strip_ok 1
  set strip_notes {}
  set row_east [expr {[info exists tall_box(9)] ? [lindex $tall_box(9) 2] : $core_x1}]
  set strip_west $core_x1
  foreach group $strip_macros {
    if {![info exists macro($group,0)]} {
      set strip_ok 0
      lappend strip_notes "no $group macro"
      continue
    }
    set inst $macro($group,0)
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    if {[$inst getOrient] ne "R0"} {
      set strip_ok 0
      lappend strip_notes "$group is [$inst getOrient], not R0"
    }
    if {$core_y1 - $y1 > 1.0 || $strip_west - $x1 > 0.054 + 0.001 || $x1 > $strip_west} {
      set strip_ok 0
      lappend strip_notes [format "$group at (%.2f, %.2f) to (%.2f, %.2f) is not in the north-east corner" $x0 $y0 $x1 $y1]
    }
    set strip_west $x0
  }
  set strip_channel [expr {$strip_west - $row_east}]
  set strip_row 0
  foreach row [[block] getRows] {
    lassign [box_um [$row getBBox]] rx0 ry0 rx1 ry1
    if {$rx0 >= $row_east - 0.01 && $rx1 <= $strip_west + 0.01 && $ry0 > [lindex $tall_box(0) 1]} {
      set strip_row [expr {max($strip_row, $rx1 - $rx0)}]
    }
  }
  if {![near $strip_channel $target_strip_channel 3.5] || $strip_row < $strip_channel - 2 * $largest_halo - 0.12} {
    set strip_ok 0
    lappend strip_notes [format "channel %.2f um with rows %.2f um wide (target about %.0f um)" $strip_channel $strip_row $target_strip_channel]
  }
  verdict east_strip $strip_ok [expr {$strip_ok ? [format "%s in the north-east corner, R0, channel %.2f um with rows %.2f um wide" [join $strip_macros ", "] $strip_channel $strip_row] : [join $strip_notes "; "]}]
}

# KEEP-OUTS
set macro_boxes {}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_boxes [box_um [$inst getBBox]]
  }
}
set intruders {}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  foreach box $macro_boxes {
    lassign $box mx0 my0 mx1 my1
    set dx [expr {max($mx0 - $x1, $x0 - $mx1, 0)}]
    set dy [expr {max($my0 - $y1, $y0 - $my1, 0)}]
    if {max($dx, $dy) < $macro_halo - 0.005} {
      lappend intruders [$inst getName]
      break
    }
  }
}
verdict halo_keepout [expr {![llength $intruders]}] \
  [expr {[llength $intruders] ? "[llength $intruders] cells inside a ${macro_halo} um halo, such as [lrange $intruders 0 2]" : "no cell within ${macro_halo} um of a macro"}]

# The halo is at most 1 um, so each channel keeps its rows.
set narrowest 0
if {[info exists tall_box(0)] && [array size channel_x]} {
  set narrowest 1e9
  foreach {pair span} [array get channel_x] {
    set widest 0
    foreach row [[block] getRows] {
      lassign [box_um [$row getBBox]] rx0 ry0 rx1 ry1
      if {$rx0 >= [lindex $span 0] - 0.01 && $rx1 <= [lindex $span 1] + 0.01 && $ry0 > [lindex $tall_box(0) 1]} {
        set widest [expr {max($widest, $rx1 - $rx0)}]
      }
    }
    set narrowest [expr {min($narrowest, $widest)}]
  }
}
verdict halo_size [expr {$macro_halo <= $largest_halo && $narrowest >= $target_channel - 2 * $largest_halo - 0.12}] \
  [format "halo %.2f um, narrowest channel row %.2f um (at least %.2f)" $macro_halo $narrowest [expr {$target_channel - 2 * $largest_halo - 0.12}]]

# PINS
set band_top [expr {[info exists tall_box(0)] ? [lindex $tall_box(0) 1] : $core_y1}]
set pin_notes {}
foreach bterm [[block] getBTerms] {
  set name [$bterm getName]
  if {[$bterm getNet] eq "NULL" || [[$bterm getNet] getSigType] ne "SIGNAL"} continue
  set bpins [$bterm getBPins]
  if {![llength $bpins]} {
    lappend pin_notes "$name has no pin"
    continue
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  lassign [box_um $box] x0 y0 x1 y1
  if {[string match pix_* $name]} {
    set side west
    set layers $side_layers
  } elseif {[string match map_* $name]} {
    set side east
    set layers $side_layers
  } else {
    set side south
    set layers $south_layers
  }
  set on_side [dict get [dict create \
    west [expr {$x0 <= $die_x0 + 0.01 && $y0 >= $core_y0 && $y1 <= $band_top}] \
    east [expr {$x1 >= $die_x1 - 0.01 && $y0 >= $core_y0 && $y1 <= $band_top}] \
    south [expr {$y0 <= $die_y0 + 0.01}]] $side]
  if {!$on_side} {
    lappend pin_notes [format "%s at (%.2f, %.2f) is not on the %s edge%s" $name $x0 $y0 $side [expr {$side ne "south" ? " within the band" : ""}]]
  }
  if {$layer ni $layers} {
    lappend pin_notes "$name is on $layer, not on [join $layers { or }]"
  }
  set middle [expr {($x0 + $x1) / 2 - ($die_x0 + $die_x1) / 2}]
  if {$name eq "clk" && abs($middle) > 0.05 * ($die_x1 - $die_x0)} {
    lappend pin_notes [format "clk is %.1f um from the middle" $middle]
  }
  if {($name eq "ctl_clk" || [string match reg_* $name]) && $middle > 0} {
    lappend pin_notes "$name is on the eastern half"
  }
}
verdict pins [expr {![llength $pin_notes]}] [expr {[llength $pin_notes] ? "[llength $pin_notes] faults: [join [lrange $pin_notes 0 4] {; }]" : "pix_ west and map_ east within the band, the rest south, clk in the middle, ctl_clk and reg_ west"}]

# PIN ORDER
# A derivative keeps each edge's signal pins in the order of the frozen design's pin order file,
# at offsets of its own.
if {$target_pin_order ne ""} {
  set expected {}
  set file [open $target_pin_order]
  foreach line [split [read $file] "\n"] {
    if {$line eq "" || [string match "#*" $line] || [string match "pin,*" $line]} continue
    lassign [split $line ,] name direction edge layer offset rank
    if {$direction ni {input output}} continue
    dict lappend expected $edge [list $rank $name]
  }
  close $file
  set placed {}
  foreach bterm [[block] getBTerms] {
    if {[$bterm getNet] eq "NULL" || [[$bterm getNet] getSigType] in {POWER GROUND} || ![llength [$bterm getBPins]]} continue
    lassign [box_um [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]] x0 y0 x1 y1
    if {$x0 <= $die_x0 + 0.01} {
      dict lappend placed west [list [expr {($y0 + $y1) / 2}] [$bterm getName]]
    } elseif {$x1 >= $die_x1 - 0.01} {
      dict lappend placed east [list [expr {($y0 + $y1) / 2}] [$bterm getName]]
    } elseif {$y0 <= $die_y0 + 0.01} {
      dict lappend placed south [list [expr {($x0 + $x1) / 2}] [$bterm getName]]
    } else {
      dict lappend placed north [list [expr {($x0 + $x1) / 2}] [$bterm getName]]
    }
  }
  set order_notes {}
  set compared 0
  foreach edge [lsort -unique [concat [dict keys $expected] [dict keys $placed]]] {
    set want [lmap entry [lsort -integer -index 0 [expr {[dict exists $expected $edge] ? [dict get $expected $edge] : {}}]] { lindex $entry 1 }]
    set have [lmap entry [lsort -real -index 0 [expr {[dict exists $placed $edge] ? [dict get $placed $edge] : {}}]] { lindex $entry 1 }]
    incr compared [llength $have]
    if {$want ne $have} {
      set at 0
      while {$at < [llength $want] && [lindex $want $at] eq [lindex $have $at]} {
        incr at
      }
      lappend order_notes "$edge edge: [llength $have] pins against [llength $want], first difference at place [expr {$at + 1}] ([lindex $have $at] for [lindex $want $at])"
    }
  }
  verdict pin_order [expr {![llength $order_notes] && $compared}] \
    [expr {[llength $order_notes] ? [join $order_notes "; "] : "$compared signal pins in the order of $target_pin_order along each edge"}]
}

# SCAN CHAINS
# The output port that a net reaches through buffers, or an empty string.
proc port_reached {net} {
  for {set depth 0} {$net ne "NULL" && $depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        return [$bterm getName]
      }
    }
    set next "NULL"
    foreach term [$net getITerms] {
      set inst [$term getInst]
      if {![$term isOutputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        set next [[$inst findITerm Y] getNet]
      }
    }
    set net $next
  }
  return ""
}

proc scan_step {net} {
  set found {}
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [dict exists $seen $net]} continue
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} continue
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      set pin [[$term getMTerm] getName]
      if {[string match SDF* $master] && $pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[string match DLL* $master] && $pin eq "D"} {
        lappend found [list latch $inst]
      } elseif {[string match AND* $master] && [port_reached [[$inst findITerm Y] getNet]] ne ""} {
        lappend found [list gate $inst]
      } elseif {[regexp {^(BUF|HB)} $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

set all_flops 0
foreach inst [[block] getInsts] {
  incr all_flops [string match SDF* [[$inst getMaster] getName]]
}
set lengths {}
set chain_notes {}
set stitched 0
set control_segments 0
for {set chain 0} {$chain < $target_chains} {incr chain} {
  set port [[block] findBTerm scan_in\[$chain\]]
  if {$port eq "NULL"} {
    lappend chain_notes "no port scan_in\[$chain\]"
    lappend lengths 0
    continue
  }
  set net [$port getNet]
  set length 0
  set tree ""
  set latch_tree ""
  set last ""
  set ended 0
  while {!$ended} {
    set steps [scan_step $net]
    if {[llength $steps] != 1} {
      if {$length == 0 && ![llength $steps]} {
        lappend chain_notes "chain $chain: scan_in\[$chain\] reaches no scan flop (not stitched yet)"
      } else {
        lappend chain_notes "chain $chain breaks after $length flops ([llength $steps] scan loads)"
      }
      break
    }
    lassign [lindex $steps 0] kind target
    switch $kind {
      flop {
        set flop_tree [clock_root [$target findITerm CLK]]
        if {$tree ne "" && $flop_tree ne $tree && $latch_tree ne $tree} {
          lappend chain_notes "chain $chain passes from $tree to $flop_tree at [$target getName] without a lockup latch"
        }
        if {$flop_tree eq "ctl_clk" && $tree ne "ctl_clk"} {
          incr control_segments
        }
        set tree $flop_tree
        set latch_tree ""
        set last $target
        incr length
        set net [[$target findITerm QN] getNet]
      }
      latch {
        set latch_tree [clock_root [$target findITerm CLK]]
        if {$latch_tree ne $tree} {
          lappend chain_notes "chain $chain: lockup latch [$target getName] is on $latch_tree, not on the launching $tree"
        }
        set net [[$target findITerm Q] getNet]
      }
      gate {
        set out [port_reached [[$target findITerm Y] getNet]]
        if {$out ne "scan_out\[$chain\]"} {
          lappend chain_notes "chain $chain ends on $out"
        }
        set enable [net_source [[$target findITerm A] getNet]]
        if {$enable ne "scan_en"} {
          lappend chain_notes "chain $chain: scan_out gate is not enabled by scan_en"
        }
        set ended 1
      }
      port {
        lappend chain_notes "chain $chain reaches $target without the scan_en gate"
        set ended 1
      }
    }
  }
  if {$ended && $last ne ""} {
    set source [net_source [[$last findITerm D] getNet]]
    if {$source ne "" && [string match SDF* [[$source getMaster] getName]] && [clock_root [$source findITerm CLK]] ne [clock_root [$last findITerm CLK]]} {
      lappend chain_notes "chain $chain ends on the synchronizer first stage [$last getName]"
    }
  }
  incr stitched $ended
  lappend lengths $length
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
set in_chains [tcl::mathop::+ {*}$lengths]
if {$control_segments > 1} {
  lappend chain_notes "the ctl_clk flops form $control_segments segments, not one"
}
if {$in_chains != $all_flops} {
  lappend chain_notes "$in_chains of $all_flops scan flops are in the chains"
}
if {$longest == 0 || ($longest - $shortest) > $target_balance * $longest} {
  lappend chain_notes "lengths $shortest to $longest are not within [expr {round(100 * $target_balance)}]%"
}
if {$scan_chains != $target_chains || $chain_balance > $target_balance} {
  lappend chain_notes "the settings ask for $scan_chains chains within [expr {round(100 * $chain_balance)}]%"
}
verdict scan_chains [expr {$stitched == $target_chains && ![llength $chain_notes]}] \
  [expr {[llength $chain_notes] ? [join [lrange $chain_notes 0 5] "; "] : "$target_chains chains of $shortest to $longest flops, $in_chains flops, lockup latches at the tree passes"}]

# SUPPLIES
set unpowered {}
foreach inst [[block] getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend unpowered "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
verdict supplies [expr {![llength $unpowered]}] \
  [expr {[llength $unpowered] ? "[llength $unpowered] supply pins on no supply net, such as [lrange $unpowered 0 2]" : "every supply pin on a supply net"}]

# ROUTING LAYERS
lassign $signal_layers lowest_layer highest_layer
set layer_notes {}
if {$min_routing_layer ne $lowest_layer || $max_routing_layer ne $highest_layer} {
  lappend layer_notes "the flow settings route on $min_routing_layer to $max_routing_layer"
}
foreach {variable wanted} [list MIN_ROUTING_LAYER $lowest_layer MAX_ROUTING_LAYER $highest_layer] {
  if {![regexp -line "^export $variable\\s*=\\s*(\\S+)" $flow_config -> value]} {
    lappend layer_notes "flow/config.mk sets no $variable"
  } elseif {$value ne $wanted} {
    lappend layer_notes "flow/config.mk sets $variable to $value"
  }
}
set tech [$db getTech]
set lowest [[$tech findLayer $lowest_layer] getRoutingLevel]
set highest [[$tech findLayer $highest_layer] getRoutingLevel]
foreach net [[block] getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set level [[$box getTechLayer] getRoutingLevel]
        if {$level < $lowest || $level > $highest} {
          lappend layer_notes "pin [$bterm getName] on [[$box getTechLayer] getName]"
        }
      }
    }
  }
}
verdict routing_layers [expr {![llength $layer_notes]}] [expr {[llength $layer_notes] ? [join [lrange $layer_notes 0 4] "; "] : "signals on $lowest_layer to $highest_layer in the settings, the flow configuration and the pins"}]

puts "$passed passed, $failed failed"
if {$failed} {
  exit 1
}
