source flow/settings.tcl
source flow/procs.tcl
source flow/closure.tcl

# LOAD
# The fast corner alone, where the clock lead is shortest, with the tree built
source $platform_dir/liberty_suppressions.tcl
define_corners fast
foreach lib $libraries(fast) {
  read_liberty -corner fast $lib
}
set ::clock_tree_built 1
read_db $build_dir/4_2_scan_order.odb
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
read_sdc $func_sdc
set_propagated_clock [all_clocks]

proc clock_arrival {pin} {
  return [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
}

proc driver_of {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getInst]
    }
  }
  return ""
}

# COLLAR REGISTERS
# Collar registers that launch into a macro less than collar_lead_min after its clock pin move
# from their leaf to a clock buffer of their own on the same leaf, as release 1.2 did for two
# banks. The tree builder cannot bring the far macros' clock pins early enough.
set groups {}
set group_required {}
foreach inst [[block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set macro [$inst getName]
  set clock_pin [get_pins $macro/clk]
  set required [expr {[clock_arrival $clock_pin] + $collar_lead_min + $collar_lead_margin}]
  set inputs {}
  foreach pin [get_pins -of_objects [get_cells $macro]] {
    if {[get_property $pin direction] eq "input" && $pin ne $clock_pin} {
      lappend inputs $pin
    }
  }
  set early 0
  foreach start [get_fanin -to $inputs -startpoints_only -flat] {
    if {![string match */CLK [get_full_name $start]]} continue
    if {[clock_arrival $start] >= $required} continue
    set term [sta::sta_to_db_pin $start]
    set leaf [[driver_of [$term getNet]] getName]
    dict lappend groups $leaf [list $term $start]
    if {![dict exists $group_required $leaf] || [dict get $group_required $leaf] < $required} {
      dict set group_required $leaf $required
    }
    incr early
  }
  if {$early} {
    puts [format "collar: %s clock %.1f ps at FF, %d collar registers before %.1f ps" $macro [clock_arrival $clock_pin] $early $required]
  }
}

# BUFFERS
# Of the sizes, the strongest that brings the group late enough is kept, placed at the middle of
# its registers for the repair's legalization. Where the weakest is still too early, a second
# buffer goes in series, and so on up to collar_chain_max.
set added 0
foreach leaf [lsort [dict keys $groups]] {
  set members [dict get $groups $leaf]
  set terms [lmap member $members { lindex $member 0 }]
  set pins [lmap member $members { lindex $member 1 }]
  set required [dict get $group_required $leaf]
  set before [tcl::mathfunc::min {*}[lmap pin $pins { clock_arrival $pin }]]
  set x 0
  set y 0
  foreach term $terms {
    lassign [[$term getInst] getLocation] term_x term_y
    incr x $term_x
    incr y $term_y
  }
  set x [expr {$x / [llength $terms]}]
  set y [expr {$y / [llength $terms]}]
  set input [[[[block] findInst $leaf] findITerm Y] getNet]
  set chain {}
  set chosen ""
  while {$chosen eq "" && [llength $chain] < $collar_chain_max} {
    set stage [llength $chain]
    set buffer [odb::dbInst_create [block] [[ord::get_db] findMaster [lindex $collar_buffer_sizes 0]] clkbuf_collar_${leaf}_$stage]
    set net [odb::dbNet_create [block] clknet_collar_${leaf}_$stage]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $net
    foreach term $terms {
      $term connect $net
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend chain $buffer
    set input $net
    estimate_parasitics -placement
    foreach size $collar_buffer_sizes {
      $buffer swapMaster [[ord::get_db] findMaster $size]
      set earliest [tcl::mathfunc::min {*}[lmap pin $pins { clock_arrival $pin }]]
      if {$earliest >= $required} {
        set chosen $size
        break
      }
    }
  }
  if {$chosen eq ""} {
    error [format "collar: the registers of %s reach only %.1f ps behind %d buffers, %.1f ps required" $leaf $earliest [llength $chain] $required]
  }
  incr added [llength $chain]
  puts [format "collar: %d registers of %s behind %d buffers, the last a %s, earliest %.1f ps, now %.1f ps (required %.1f ps)" \
    [llength $terms] $leaf [llength $chain] $chosen $before $earliest $required]
}
puts "collar: $added clock buffers added"
global_connect

write_stage 4_2_collar
