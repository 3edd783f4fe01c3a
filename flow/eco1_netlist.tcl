source flow/settings.tcl
source flow/procs.tcl
source flow/closure.tcl
source flow/eco1_settings.tcl

# LOAD
# The fast corner alone, where the clock lead is short, on the extracted wires of the frozen
# design
source $platform_dir/liberty_suppressions.tcl
define_corners fast
foreach lib $libraries(fast) {
  read_liberty -corner fast $lib
}
read_db $eco_base_odb
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
read_spef $eco_dir/6_final.spef
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $layer_adjustment
global_route -start_incremental

# Every net whose pins change is noted, and loses its wire before the global router's
# incremental pass ends.
set touched {}
proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] 1
  }
}

proc find_inst {name} {
  set inst [[block] findInst $name]
  if {$inst eq "NULL"} {
    error "ECO: no cell $name in the frozen design"
  }
  return $inst
}

proc find_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "ECO: no master $name"
  }
  return $master
}

proc is_register {inst} {
  global eco_sequential_masters
  return [regexp $eco_sequential_masters [[$inst getMaster] getName]]
}

proc driver_of {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getInst]
    }
  }
  return ""
}

proc center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc clock_arrival {pin} {
  return [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
}

set added {}

# CLOCK LEAD
# The clock pin of each listed macro must lead the earliest of its collar registers by the
# specification's 25 ps at FF. Collar registers that come earlier than that move from their leaf
# to a clock buffer of their own, driven by the same leaf. Of the buffer sizes, the strongest
# that brings the group late enough is kept. A weaker leaf was tried first and gave less than a
# picosecond on these lightly loaded leaves.
set lead_buffers {}
set reclocked {}
set groups {}
set group_required {}
foreach macro $eco_lead_macros {
  set clock_pin [get_pins $macro/clk]
  set required [expr {[clock_arrival $clock_pin] + $eco_lead_min + $eco_lead_margin}]
  set inputs {}
  foreach pin [get_pins -of_objects [get_cells $macro]] {
    if {[get_property $pin direction] eq "input" && $pin ne $clock_pin} {
      lappend inputs $pin
    }
  }
  set collars 0
  foreach start [get_fanin -to $inputs -startpoints_only -flat] {
    if {![string match */CLK [get_full_name $start]]} continue
    incr collars
    set arrival [clock_arrival $start]
    if {$arrival >= $required} continue
    set term [sta::sta_to_db_pin $start]
    set leaf [[driver_of [$term getNet]] getName]
    dict lappend groups $leaf [list $term $start]
    if {![dict exists $group_required $leaf] || [dict get $group_required $leaf] < $required} {
      dict set group_required $leaf $required
    }
  }
  puts [format "ECO: %s clock %.1f ps at FF, %d collar registers, required from %.1f ps" $macro [clock_arrival $clock_pin] $collars $required]
}
dict for {leaf members} $groups {
  set terms [lmap member $members { lindex $member 0 }]
  set pins [lmap member $members { lindex $member 1 }]
  set required [dict get $group_required $leaf]
  set leaf_net [[[find_inst $leaf] findITerm Y] getNet]
  set before [tcl::mathfunc::min {*}[lmap pin $pins { clock_arrival $pin }]]
  set buffer [odb::dbInst_create [block] [find_master [lindex $eco_lead_sizes 0]] ${eco_prefix}clkbuf_$leaf]
  set net [odb::dbNet_create [block] ${eco_prefix}clknet_$leaf]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $leaf_net
  [$buffer findITerm Y] connect $net
  foreach term $terms {
    $term connect $net
    lappend reclocked [[$term getInst] getName]
  }
  touch $leaf_net
  touch $net
  set chosen ""
  foreach size $eco_lead_sizes {
    $buffer swapMaster [find_master $size]
    set earliest [tcl::mathfunc::min {*}[lmap pin $pins { clock_arrival $pin }]]
    if {$earliest >= $required} {
      set chosen $size
      break
    }
  }
  if {$chosen eq ""} {
    error [format "ECO: the registers of %s reach only %.1f ps with the weakest buffer, %.1f ps required" $leaf $earliest $required]
  }
  lappend added $buffer
  lappend lead_buffers $buffer
  puts [format "ECO: %d collar registers of %s on a new %s, earliest %.1f ps, now %.1f ps (required %.1f ps)" \
    [llength $terms] $leaf $chosen $before $earliest $required]
}
puts "ECO: [llength $lead_buffers] clock buffers added for the SRAM clock lead"

# CONE
set file [open $eco_cone_file]
set lines {}
foreach line [split [read $file] \n] {
  if {$line ne "" && ![string match #* $line]} {
    lappend lines $line
  }
}
close $file

# CHANGED REGISTERS
set registers {}
set old_nets {}
foreach line $lines {
  if {[lindex $line 0] ne "eco_register"} continue
  set register [find_inst [lindex $line 1]]
  if {![is_register $register]} {
    error "ECO: [lindex $line 1] is a [[$register getMaster] getName], not a register"
  }
  lappend registers $register
  set term [$register findITerm D]
  lappend old_nets [[$term getNet] getName]
  touch [$term getNet]
  $term disconnect
}
set sum_x 0
set sum_y 0
foreach register $registers {
  lassign [center [$register getBBox]] x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
}
set register_center [list [expr {$sum_x / [llength $registers]}] [expr {$sum_y / [llength $registers]}]]
set changed_names [lmap register $registers { $register getName }]

# BUFFER TREES
# A signal of the frozen design reaches its loads through buffers, so two nets carry the same
# value when they have the same root behind those buffers.
proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc root_net {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "" || ![is_buffer $driver]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
  error "ECO: buffer chain too long behind [$net getName]"
}

proc tree_nets {root} {
  set found [list $root]
  for {set index 0} {$index < [llength $found]} {incr index} {
    foreach term [[lindex $found $index] getITerms] {
      set inst [$term getInst]
      if {[$term isInputSignal] && [is_buffer $inst] && [[$inst findITerm Y] getNet] ne "NULL"} {
        lappend found [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

# The new logic taps the branch whose driver lies nearest to the changed registers, so that a
# long wire from the root, which would slow every load of the tree, is avoided.
proc nearest_branch {net} {
  global register_center
  set best $net
  set best_distance 1e18
  foreach branch [tree_nets [root_net $net]] {
    set driver [driver_of $branch]
    if {$driver eq ""} continue
    set reach [distance [center [$driver getBBox]] $register_center]
    if {$reach < $best_distance} {
      set best $branch
      set best_distance $reach
    }
  }
  return $best
}

proc function_of {master} {
  if {![regexp {^([A-Z0-9]+?)x[p0-9]+f?_ASAP7_75t_[A-Z]+$} $master -> function]} {
    error "ECO: unparsed master $master"
  }
  return $function
}

# A gate of the frozen design that computes the same function of the same roots stands in for a
# gate of the cone, and the cone's gate is not added.
proc matching_gate {function inputs} {
  set first_pin [lindex $inputs 0]
  set first_root [root_net [lindex $inputs 1]]
  foreach branch [tree_nets $first_root] {
    foreach term [$branch getITerms] {
      if {![$term isInputSignal] || [[$term getMTerm] getName] ne $first_pin} continue
      set inst [$term getInst]
      if {[is_register $inst] || [[$inst getMaster] isBlock]} continue
      if {[catch {function_of [[$inst getMaster] getName]} found] || $found ne $function} continue
      set same 1
      set pins 0
      foreach other [$inst getITerms] {
        if {[$other isInputSignal] && [$other getNet] ne "NULL"} {
          incr pins
        }
      }
      foreach {pin net} $inputs {
        set other [$inst findITerm $pin]
        if {$other eq "NULL" || [$other getNet] eq "NULL" || [root_net [$other getNet]] ne [root_net $net]} {
          set same 0
          break
        }
      }
      if {$same && $pins == [llength $inputs] / 2} {
        return $inst
      }
    }
  }
  return ""
}

# NEW LOGIC
# Gates are taken in order from the registers and ports towards the changed registers. Buffers of
# the resynthesized netlist are left out, since the repair buffers the new logic on its own wires.
set cells {}
set outputs {}
set d_inputs {}
foreach line $lines {
  switch [lindex $line 0] {
    eco_cell {
      lassign $line command name master
      dict set cells $name [dict create master $master inputs {} output {}]
    }
    eco_output {
      lassign $line command name pin net
      dict set cells $name output [list $pin $net]
      dict set outputs $net $name
    }
    eco_input {
      lassign $line command name pin
      if {[dict exists $cells $name]} {
        dict set cells $name inputs [concat [dict get $cells $name inputs] [list $pin [lrange $line 3 end]]]
      } else {
        dict set d_inputs $name [lrange $line 3 end]
      }
    }
  }
}

proc resolve {source} {
  global resolved
  lassign $source kind name pin
  switch $kind {
    net {
      if {![dict exists $resolved $name]} {
        return ""
      }
      return [dict get $resolved $name]
    }
    pin {
      set term [[find_inst $name] findITerm $pin]
      if {$term eq "NULL" || [$term getNet] eq "NULL"} {
        error "ECO: $name/$pin is missing or unconnected in the frozen design"
      }
      if {$name in $::changed_names} {
        return [$term getNet]
      }
      return [nearest_branch [$term getNet]]
    }
    port {
      set bterm [[block] findBTerm $name]
      if {$bterm eq "NULL"} {
        error "ECO: no port $name"
      }
      return [nearest_branch [$bterm getNet]]
    }
  }
  error "ECO: unknown source $source"
}

set resolved {}
set reused 0
set left_out 0
set new_nets {}
set remaining [dict keys $cells]
while {[llength $remaining]} {
  set next {}
  foreach name $remaining {
    set cell [dict get $cells $name]
    set inputs {}
    set ready 1
    foreach {pin source} [dict get $cell inputs] {
      set net [resolve $source]
      if {$net eq ""} {
        set ready 0
        break
      }
      lappend inputs $pin $net
    }
    if {!$ready} {
      lappend next $name
      continue
    }
    lassign [dict get $cell output] output_pin output_net
    set function [function_of [dict get $cell master]]
    if {$function eq "BUF"} {
      dict set resolved $output_net [lindex $inputs 1]
      incr left_out
      continue
    }
    set new_input 0
    foreach {pin net} $inputs {
      if {[dict exists $new_nets [$net getName]]} {
        set new_input 1
      }
    }
    set match [expr {$new_input ? "" : [matching_gate $function $inputs]}]
    if {$match ne ""} {
      dict set resolved $output_net [[$match findITerm $output_pin] getNet]
      incr reused
      continue
    }
    set inst [odb::dbInst_create [block] [find_master [dict get $cell master]] $name]
    set net [odb::dbNet_create [block] $output_net]
    dict set new_nets $output_net 1
    [$inst findITerm $output_pin] connect $net
    foreach {pin input} $inputs {
      [$inst findITerm $pin] connect $input
      touch $input
    }
    touch $net
    dict set resolved $output_net $net
    lappend added $inst
  }
  if {[llength $next] == [llength $remaining]} {
    error "ECO: [llength $next] gates of the cone have inputs that nothing drives"
  }
  set remaining $next
}
dict for {name source} $d_inputs {
  set net [resolve $source]
  [[find_inst $name] findITerm D] connect $net
  touch $net
}
puts "ECO: [dict size $cells] gates in the cone, [expr {[llength $added] - [llength $lead_buffers]}] added, $reused found in the frozen design, $left_out buffers left out"

# OLD LOGIC
# Every gate that drives nothing now is removed, back from the old D nets. Gates that other logic
# or the new logic still reads stay.
proc has_loads {net} {
  if {[llength [$net getBTerms]]} {
    return 1
  }
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} {
      return 1
    }
  }
  return 0
}

set removed {}
set pending $old_nets
while {[llength $pending]} {
  set net [[block] findNet [lindex $pending end]]
  set pending [lrange $pending 0 end-1]
  if {$net eq "NULL" || [has_loads $net]} continue
  set inst [driver_of $net]
  if {$inst ne "" && ![is_register $inst] && ![[$inst getMaster] isBlock]} {
    foreach term [$inst getITerms] {
      if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
        lappend pending [[$term getNet] getName]
        touch [$term getNet]
      }
    }
    lappend removed [list [$inst getName] [[$inst getMaster] getName]]
    odb::dbInst_destroy $inst
  }
  if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
  }
}
puts "ECO: [llength $removed] gates of the old logic removed"
foreach entry $removed {
  puts "ECO: removed [lindex $entry 0] ([lindex $entry 1])"
}

# PLACEMENT
# The fillers leave and are listed, and the final stage puts back every one that no new cell
# covers. Every cell of the frozen design is locked. Each new cell starts at the mean of the cells
# that it connects to, settled over a few passes, and the legalizer then puts it on the nearest
# free sites. A net of the frozen design counts by its driver alone, and a clock buffer by its
# registers alone.
set fillers 0
set file [open $eco_dir/7_1_fillers.txt w]
foreach inst [[block] getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    puts $file [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    odb::dbInst_destroy $inst
    incr fillers
  }
}
close $file
puts "ECO: $fillers fillers removed"

set targets {}
foreach inst $added {
  dict set targets [$inst getName] $register_center
}
set locked {}
foreach inst [[block] getInsts] {
  if {![dict exists $targets [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

proc anchors {inst} {
  global targets lead_buffers
  set points {}
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
    if {$inst in $lead_buffers && [$term isInputSignal]} continue
    set driver [driver_of $net]
    if {$driver ne "" && $driver ne $inst && ![dict exists $targets [$driver getName]]} {
      lappend points [center [$driver getBBox]]
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq $inst} continue
      if {[dict exists $targets [$cell getName]]} {
        lappend points [dict get $targets [$cell getName]]
      } else {
        lappend points [center [$cell getBBox]]
      }
    }
  }
  return $points
}

for {set pass 0} {$pass < 20} {incr pass} {
  foreach inst $added {
    set points [anchors $inst]
    if {![llength $points]} continue
    set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
    dict set targets [$inst getName] [list $x $y]
  }
}
foreach inst $added {
  lassign [dict get $targets [$inst getName]] x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
set displacement 0
foreach inst $added {
  set displacement [expr {$displacement + [distance [center [$inst getBBox]] [dict get $targets [$inst getName]]]}]
}
puts [format "ECO: %d new cells placed, %.2f um from their targets on average" [llength $added] \
  [expr {[microns $displacement] / max(1, [llength $added])}]]
global_connect

# WIRES
# Nets whose pins changed lose their wires. The global router then routes them again, and the
# detailed router routes them in the next stage.
set dropped 0
foreach name [dict keys $touched] {
  set net [[block] findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr dropped
  }
}
puts "ECO: [dict size $touched] nets with changed pins, $dropped wires dropped"
global_route -end_incremental -congestion_report_file $eco_dir/reports/congestion_7_1.rpt

# RECORD
set file [open $eco_dir/7_1_changes.txt w]
foreach inst $added {
  puts $file "added [$inst getName] [[$inst getMaster] getName]"
}
foreach entry $removed {
  puts $file "removed [join $entry { }]"
}
foreach name [lsort $reclocked] {
  puts $file "reclocked $name"
}
foreach name [lsort [dict keys $touched]] {
  puts $file "net $name"
}
close $file
write_db $eco_dir/7_1_netlist.odb
