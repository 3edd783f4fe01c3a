source flow/settings.tcl
source flow/procs.tcl
source flow/closure.tcl
load_stage $build_dir/3_4_place.odb
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer

# The platform's clock wire model is M2-like. The tree is routed on M4 to M7, so M5 stands for it.
set_wire_rc -clock -layer $clock_wire_layer

# SRAM CLOCK PINS
# The tree builder clusters macros into a tree of their own that arrives well ahead of the
# registers, which costs hold buffers on every SRAM input. The macros are taken off the clock
# here and hung on the register tree once it is built.
set macro_clocks {}
foreach inst [[block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  dict set macro_clocks $inst [[$pin getNet] getName]
  $pin disconnect
}

# TREE
# The builder's detours around the macro row left the channel collars 100 ps behind the band.
# Without them the buffers land over the macros and legalization moves them a few microns.
set_dont_use $dont_use_cells
clock_tree_synthesis -buf_list $clock_buffer -root_buf $clock_root_buffer \
  -sink_clustering_enable -distance_between_buffers $clock_buffer_distance -no_obstruction_aware -repair_clock_nets
detailed_placement
set_propagated_clock [all_clocks]

proc driver_of {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getInst]
    }
  }
  return ""
}

proc is_clock_buffer {inst} {
  return [expr {$inst ne "" && [string match BUF* [[$inst getMaster] getName]]}]
}

# Nets from a leaf up to the clock port or clock gate: the leaf net first.
proc tree_path {net} {
  set path [list $net]
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [driver_of $net]
    if {![is_clock_buffer $driver]} break
    set net [[$driver findITerm A] getNet]
    lappend path $net
  }
  return $path
}

proc pin_arrival {inst pin} {
  return [get_property [get_pins [$inst getName]/$pin] arrival_max_rise]
}

# Register leaves of the clk tree and its gated branches: {net arrival registers}.
proc register_leaves {} {
  set found {}
  foreach net [[block] getNets] {
    if {[$net getSigType] ne "CLOCK" && ![string match clknet* [$net getName]]} continue
    set driver [driver_of $net]
    if {![is_clock_buffer $driver]} continue
    set latest ""
    set registers 0
    foreach term [$net getITerms] {
      set inst [$term getInst]
      if {[[$term getMTerm] getName] ne "CLK" || ![regexp {^(SDF|DFF|DLL)} [[$inst getMaster] getName]]} continue
      incr registers
      set arrival [pin_arrival $inst CLK]
      if {$latest eq "" || $arrival > $latest} {
        set latest $arrival
      }
    }
    if {$registers && [clock_root [lindex [$net getITerms] 0]] eq "clk"} {
      lappend found [list $net $latest $registers]
    }
  }
  return $found
}

proc report_leaves {label} {
  set arrivals [lsort -real [lmap leaf [register_leaves] { lindex $leaf 1 }]]
  puts [format "%s: %d register leaves of clk, latest register %.1f to %.1f ps at the slow corner" $label [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end]]
}

# EARLY BRANCHES
# Sinks that must see the clock ahead of the registers around them get a branch of their own: a
# tap buffer beside the driver of an ancestor net of a reference leaf, so that the trunk sees
# only one more short load, and a second buffer beside the sinks. The tap then moves up or down
# the ancestors until the branch arrives inside its window.
proc place_tap {branch} {
  global clock_buffer early_repeater_distance sram_repeater_buffer sram_repeater_distance sram_tap_offset
  set tap [dict get $branch tap]
  set net [lindex [dict get $branch path] [dict get $branch level]]
  [$tap findITerm A] disconnect
  [$tap findITerm A] connect $net
  set anchor [driver_of $net]
  if {$anchor eq ""} {
    set anchor [[lindex [$net getITerms] 0] getInst]
  }
  lassign [$anchor getLocation] tap_x tap_y

  # An SRAM tap may stand sram_tap_offset along the way to its end buffer, so that the taps of
  # one anchor do not pile up on a few rows beside it.
  set end [dict get $branch end]
  lassign [$end getLocation] end_x end_y
  set way [expr {abs($end_x - $tap_x) + abs($end_y - $tap_y)}]
  if {[dict exists $branch collar] && $sram_tap_offset > 0 && $way > 0} {
    set step [expr {min(1.0, [dbu $sram_tap_offset] / double($way))}]
    set tap_x [expr {round($tap_x + $step * ($end_x - $tap_x))}]
    set tap_y [expr {round($tap_y + $step * ($end_y - $tap_y))}]
  }
  $tap setLocation $tap_x $tap_y
  $tap setPlacementStatus PLACED

  # Repeaters from the tap to the end buffer, evenly along the way
  set end [dict get $branch end]
  set name [dict get $branch name]
  foreach repeater [dict get $branch repeaters] {
    set output [[$repeater findITerm Y] getNet]
    odb::dbInst_destroy $repeater
    odb::dbNet_destroy $output
  }
  [$end findITerm A] disconnect
  lassign [$end getLocation] end_x end_y
  if {[dict exists $branch collar]} {
    set distance $sram_repeater_distance
    set repeater_master $sram_repeater_buffer
  } else {
    set distance $early_repeater_distance
    set repeater_master $clock_buffer
  }
  set count [expr {int([microns [expr {abs($end_x - $tap_x) + abs($end_y - $tap_y)}]] / $distance)}]
  set previous [[$tap findITerm Y] getNet]
  set repeaters {}
  for {set index 1} {$index <= $count} {incr index} {
    set fraction [expr {double($index) / ($count + 1)}]
    set repeater [odb::dbInst_create [block] [[ord::get_db] findMaster $repeater_master] clkbuf_${name}_repeater_$index]
    set output [odb::dbNet_create [block] clknet_${name}_repeater_$index]
    $output setSigType CLOCK
    [$repeater findITerm A] connect $previous
    [$repeater findITerm Y] connect $output
    $repeater setLocation [expr {round($tap_x + $fraction * ($end_x - $tap_x))}] [expr {round($tap_y + $fraction * ($end_y - $tap_y))}]
    $repeater setPlacementStatus PLACED
    lappend repeaters $repeater
    set previous $output
  }
  [$end findITerm A] connect $previous
  return $repeaters
}

proc new_branch {name reference sinks target window {top_levels ""}} {
  global clock_buffer early_buffer_delay early_top_levels
  if {$top_levels eq ""} {
    set top_levels $early_top_levels
  }
  set master [[ord::get_db] findMaster $clock_buffer]
  set tap [odb::dbInst_create [block] $master clkbuf_${name}_tap]
  set end [odb::dbInst_create [block] $master clkbuf_$name]
  set middle [odb::dbNet_create [block] clknet_${name}_tap]
  set net [odb::dbNet_create [block] clknet_$name]
  $middle setSigType CLOCK
  $net setSigType CLOCK
  [$tap findITerm Y] connect $middle
  [$end findITerm Y] connect $net
  set sum_x 0
  set sum_y 0
  foreach term $sinks {
    if {[$term getNet] ne "NULL"} {
      $term disconnect
    }
    $term connect $net
    set box [$term getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2}]
  }
  $end setLocation [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]
  $end setPlacementStatus PLACED

  # First guess: the lowest ancestor whose loads see the clock two buffers ahead of the target.
  # The port net and the first trunk levels carry no taps, since every load there slows the
  # whole tree; top_levels says how many, and SRAM branches take one fewer.
  set path [lrange [tree_path $reference] 0 end-$top_levels]
  set level [expr {[llength $path] - 1}]
  for {set candidate 1} {$candidate < [llength $path]} {incr candidate} {
    set load ""
    foreach term [[lindex $path $candidate] getITerms] {
      if {![$term isOutputSignal]} {
        set load $term
        break
      }
    }
    if {$load ne "" && [pin_arrival [$load getInst] [[$load getMTerm] getName]] + 2 * $early_buffer_delay <= $target} {
      set level $candidate
      break
    }
  }
  return [dict create name $name tap $tap end $end sinks $sinks path $path level $level target $target window $window \
    repeaters {} delays {} visited [list $level]]
}

proc branch_arrival {branch} {
  set latest ""
  foreach term [dict get $branch sinks] {
    set arrival [pin_arrival [$term getInst] [[$term getMTerm] getName]]
    if {$latest eq "" || $arrival > $latest} {
      set latest $arrival
    }
  }
  return $latest
}

proc branch_earliest {branch} {
  set earliest ""
  foreach term [dict get $branch sinks] {
    set arrival [pin_arrival [$term getInst] [[$term getMTerm] getName]]
    if {$earliest eq "" || $arrival < $earliest} {
      set earliest $arrival
    }
  }
  return $earliest
}

# A clock buffer in front of the branch's end buffer, beside it, to bring a branch that arrives
# ahead of its floor back inside it.
proc add_branch_delay {branch} {
  global clock_buffer
  set end [dict get $branch end]
  set name [dict get $branch name]
  set count [llength [dict get $branch delays]]
  set buffer [odb::dbInst_create [block] [[ord::get_db] findMaster $clock_buffer] clkbuf_${name}_delay_$count]
  set net [odb::dbNet_create [block] clknet_${name}_delay_$count]
  $net setSigType CLOCK
  set input [[$end findITerm A] getNet]
  [$end findITerm A] disconnect
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  [$end findITerm A] connect $net
  $buffer setLocation {*}[$end getLocation]
  $buffer setPlacementStatus PLACED
  dict lappend branch delays $buffer
  return $branch
}

# GATED BRANCHES
# The builder balances a gated branch against the ungated tree only coarsely, and the normal
# unit's branch came out about 30 ps ahead. Buffers in front of each clock gate bring the median
# of its registers to within gate_tolerance of the ungated median.
proc gate_of {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return $driver
    }
    if {![is_clock_buffer $driver]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

proc median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

proc gate_medians {} {
  set groups {}
  foreach leaf [register_leaves] {
    set net [lindex $leaf 0]
    set gate [gate_of $net]
    set key [expr {$gate eq "" ? "ungated" : [$gate getName]}]
    foreach term [$net getITerms] {
      if {[[$term getMTerm] getName] eq "CLK" && ![$term isOutputSignal]} {
        dict lappend groups $key [pin_arrival [$term getInst] CLK]
      }
    }
  }
  return [dict map {key values} $groups { median $values }]
}

estimate_parasitics -placement
set gate_delays {}
for {set pass 0} {$pass < $gate_passes} {incr pass} {
  set medians [gate_medians]
  set ungated [dict get $medians ungated]
  set added 0
  dict for {name value} $medians {
    if {$name eq "ungated"} continue
    puts [format "gate %s: median %.1f ps, ungated median %.1f ps" $name $value $ungated]
    if {$ungated - $value <= $gate_tolerance} continue
    set gate [[block] findInst $name]
    set clock_pin [$gate findITerm CLK]
    set buffer [odb::dbInst_create [block] [[ord::get_db] findMaster $clock_buffer] clkbuf_gate_delay_[llength $gate_delays]]
    set net [odb::dbNet_create [block] clknet_gate_delay_[llength $gate_delays]]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [$clock_pin getNet]
    [$buffer findITerm Y] connect $net
    $clock_pin disconnect
    $clock_pin connect $net
    $buffer setLocation {*}[$gate getLocation]
    $buffer setPlacementStatus PLACED
    lappend gate_delays $buffer
    incr added
  }
  if {!$added} break
  estimate_parasitics -placement
}
puts "[llength $gate_delays] buffers in front of the clock gates"

report_leaves "tree"
set branches {}

# Port registers: the port budgets count from the registers' mean arrival, so the first
# registers of the pixel, BIST and reset inputs are clocked port_clock_lead ahead of it, and no
# earlier than port_skew_floor ahead of it, inside the port skew bar of 5% of the period.
set sums {}
set counts {}
foreach inst [[block] getInsts] {
  if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
  set root [clock_root [$inst findITerm CLK]]
  dict incr counts $root
  dict set sums $root [expr {([dict exists $sums $root] ? [dict get $sums $root] : 0.0) + [pin_arrival $inst CLK]}]
}
set port_groups {}
set port_registers 0
foreach pin [get_fanout -from [get_ports $early_ports] -endpoints_only -flat -levels $early_port_levels] {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
  set clock_pin [$inst findITerm CLK]
  set root [clock_root $clock_pin]
  if {![dict exists $sums $root]} continue
  incr port_registers
  set mean_arrival($root) [expr {[dict get $sums $root] / [dict get $counts $root]}]
  set port_target($root) [expr {$mean_arrival($root) - $port_clock_lead}]
  if {[pin_arrival $inst CLK] <= $port_target($root)} continue
  dict set port_groups [$clock_pin getNet] $inst 1
}
set index 0
dict for {leaf registers} $port_groups {
  set sinks [lmap inst [dict keys $registers] { $inst findITerm CLK }]
  set root [clock_root [lindex $sinks 0]]
  set branch [new_branch port_$index $leaf $sinks $port_target($root) $early_window $port_top_levels]
  dict set branch floor [expr {$mean_arrival($root) - $port_skew_floor}]
  dict set branch repeaters [place_tap $branch]
  lappend branches $branch
  puts "clkbuf_port_$index: [join [lmap inst [dict keys $registers] { $inst getName }] {, }]"
  incr index
}
foreach root [array names mean_arrival] {
  puts [format "%s: mean register arrival %.1f ps" $root $mean_arrival($root)]
}
puts "$port_registers port registers, $index groups moved ahead"

# Macros: sram_clock_lead ahead of the collar's earliest register, so that the collar meets the
# macro's input hold with the clock. The clock pins at the ends of the tall row lie about 260 um
# of wire from the clk pin, and branches of BUFx12 repeaters every 50 um, tapped no higher than a
# port branch, reached them after their collars. An SRAM branch may therefore also tap the root
# buffer's output, and its repeaters are BUFx24 at most 80 um apart: 19 branch taps cost the
# latest register leaf about 3 ps.
set index 0
dict for {inst root} $macro_clocks {
  set prefix [lindex [split [$inst getName] .] 0]_collar.
  set earliest ""
  foreach register [[block] getInsts] {
    if {![string match $prefix* [$register getName]]} continue
    set clock_pin [$register findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
    set arrival [pin_arrival $register CLK]
    if {$earliest eq "" || $arrival < $earliest} {
      set earliest $arrival
      set collar_leaf [$clock_pin getNet]
    }
  }
  if {$earliest eq ""} {
    error "no collar registers $prefix* for macro [$inst getName]"
  }
  set pin [$inst findITerm clk]
  set branch [new_branch macro_$index $collar_leaf [list $pin] [expr {$earliest - $sram_clock_lead}] $early_window $sram_top_levels]
  set box [$pin getBBox]
  set macro_box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set side [expr {$x < ([$macro_box xMin] + [$macro_box xMax]) / 2 ? -1 : 1}]
  [dict get $branch end] setLocation [expr {$x + $side * [dbu 2.0]}] [expr {([$box yMin] + [$box yMax]) / 2}]
  dict set branch collar $earliest
  dict set branch repeaters [place_tap $branch]
  lappend branches $branch
  incr index
}

# Taps move until every branch lands in its window, target minus window to target. A branch
# that would return to a level it has left stays on the earlier of the two. A port branch's
# earliest register must not come before its floor, which the port skew bar sets: that branch
# moves later whenever it does, and then stays on the later of the two levels.
for {set pass 0} {$pass < $early_passes} {incr pass} {
  estimate_parasitics -placement
  set moved 0
  set updated {}
  foreach branch $branches {
    set arrival [branch_arrival $branch]
    set level [dict get $branch level]
    set next $level
    set floored [expr {[dict exists $branch floor] && [branch_earliest $branch] < [dict get $branch floor]}]
    if {$floored} {
      if {$level > 1} {
        set next [expr {$level - 1}]
      }
    } elseif {$arrival > [dict get $branch target] && $level < [llength [dict get $branch path]] - 1} {
      set next [expr {$level + 1}]
    } elseif {$arrival < [dict get $branch target] - [dict get $branch window] && $level > 1} {
      set next [expr {$level - 1}]
    }
    if {[dict exists $branch floor]} {
      set allowed [expr {$floored || $next ni [dict get $branch visited]}]
    } else {
      set allowed [expr {$next ni [dict get $branch visited] || $next > $level}]
    }
    if {$next != $level && $allowed} {
      dict set branch level $next
      dict lappend branch visited $next
      dict set branch repeaters [place_tap $branch]
      incr moved
    }
    lappend updated $branch
  }
  set branches $updated
  puts "early branch pass $pass: $moved taps moved"
  if {!$moved} break
}

# A port branch that the floor sent down to a level where it arrives after its target goes back
# up to the level that it left, and a port branch still ahead of its floor gets clock buffers in
# front of its end buffer, one at a time.
estimate_parasitics -placement
set updated {}
foreach branch $branches {
  set level [dict get $branch level]
  if {[dict exists $branch floor] && [branch_arrival $branch] > [dict get $branch target] && [expr {$level + 1}] in [dict get $branch visited]} {
    dict set branch level [expr {$level + 1}]
    dict set branch repeaters [place_tap $branch]
    puts "[dict get $branch name]: back on level [expr {$level + 1}], with delay buffers"
  }
  lappend updated $branch
}
set branches $updated
for {set pass 0} {$pass < $port_delay_buffers} {incr pass} {
  estimate_parasitics -placement
  set added 0
  set updated {}
  foreach branch $branches {
    if {[dict exists $branch floor] && [branch_earliest $branch] < [dict get $branch floor]} {
      set branch [add_branch_delay $branch]
      incr added
    }
    lappend updated $branch
  }
  set branches $updated
  puts "port delay pass $pass: $added buffers added"
  if {!$added} break
}

# Taps that move load the nets above them, so a port branch can end after its target on a level
# that the passes above had left for its floor. Such a branch moves one level up once more and
# takes delay buffers until its earliest register is no longer ahead of its floor.
for {set pass 0} {$pass < $port_lift_passes} {incr pass} {
  estimate_parasitics -placement
  set lifted {}
  set updated {}
  foreach branch $branches {
    set level [dict get $branch level]
    if {[dict exists $branch floor] && [branch_arrival $branch] > [dict get $branch target]} {
      if {$level < [llength [dict get $branch path]] - 1 && ![dict exists $branch lifted $level]} {
        dict set branch lifted $level 1
        dict set branch level [expr {$level + 1}]
        dict set branch repeaters [place_tap $branch]
        lappend lifted [dict get $branch name]
      } else {
        puts [format "%s: %.1f ps after its target on level %d of %d, not lifted" [dict get $branch name] \
          [expr {[branch_arrival $branch] - [dict get $branch target]}] $level [expr {[llength [dict get $branch path]] - 1}]]
      }
    }
    lappend updated $branch
  }
  set branches $updated
  puts "port lift pass $pass: [llength $lifted] branches lifted [join $lifted {, }]"
  if {![llength $lifted]} break
  for {set delay_pass 0} {$delay_pass < $port_delay_buffers} {incr delay_pass} {
    estimate_parasitics -placement
    set added 0
    set updated {}
    foreach branch $branches {
      if {[dict get $branch name] in $lifted && [branch_earliest $branch] < [dict get $branch floor]} {
        set branch [add_branch_delay $branch]
        incr added
      }
      lappend updated $branch
    }
    set branches $updated
    puts "port lift pass $pass, delay pass $delay_pass: $added buffers added"
    if {!$added} break
  }
}
detailed_placement
global_connect

# FIGURES
estimate_parasitics -placement
report_leaves "final"
foreach branch $branches {
  set arrival [branch_arrival $branch]
  set line [format "%-12s tap on level %d, %d repeaters, arrival %.1f ps, target %.1f ps" [dict get $branch name] [dict get $branch level] \
    [llength [dict get $branch repeaters]] $arrival [dict get $branch target]]
  if {[dict exists $branch floor]} {
    append line [format ", earliest %.1f ps, floor %.1f ps, %d delay buffers" [branch_earliest $branch] [dict get $branch floor] \
      [llength [dict get $branch delays]]]
  }
  if {[dict exists $branch collar]} {
    append line [format ", %.1f ps ahead of the earliest collar register" [expr {[dict get $branch collar] - $arrival}]]
  }
  puts $line
}
report_clock_skew
write_stage 4_1_tree
