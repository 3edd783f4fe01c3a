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
set_dont_use $dont_use_cells
clock_tree_synthesis -buf_list $clock_buffer -root_buf $clock_root_buffer \
  -sink_clustering_enable -repair_clock_nets

# MACROS ON REGISTER LEAVES
# Each macro gets a buffer of its own beside its clock pin, driven from the net that drives the
# nearest register leaf of the tree that the builder grew from the macro's clock net. Its 25 fF
# pin then loads no register leaf, and it arrives about 40 ps after the registers beside it, which
# hold repair covers at its inputs. Leaves behind a clock gate belong to another net.
proc tree_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return [$net getName]
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

set leaves {}
foreach net [[block] getNets] {
  if {![string match clknet* [$net getName]]} continue
  set driver ""
  set registers 0
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver $term
    } elseif {[[$term getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF)} [[[$term getInst] getMaster] getName]]} {
      incr registers
    }
  }
  if {$driver eq "" || !$registers || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  set leaf_buffer [$driver getInst]
  lappend leaves [list [[$leaf_buffer findITerm A] getNet] [tree_root $net] {*}[$leaf_buffer getLocation]]
}

set buffer_master [[ord::get_db] findMaster $clock_buffer]
set index 0
dict for {inst root} $macro_clocks {
  set pin [$inst findITerm clk]
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  foreach leaf $leaves {
    lassign $leaf parent leaf_root leaf_x leaf_y
    if {$leaf_root ne $root} continue
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $parent
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no register leaf of $root for macro [$inst getName]"
  }
  set buffer [odb::dbInst_create [block] $buffer_master clkbuf_macro_$index]
  set net [odb::dbNet_create [block] clknet_macro_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $net
  $pin connect $net
  set macro_box [$inst getBBox]
  set side [expr {$x < ([$macro_box xMin] + [$macro_box xMax]) / 2 ? -1 : 1}]
  $buffer setLocation [expr {$x + $side * [dbu 2.0]}] $y
  $buffer setPlacementStatus PLACED
  puts [format "macro %s on clkbuf_macro_%d from %s of %s, %.1f um from its leaf" [$inst getName] $index [$best getName] $root [microns $best_distance]]
  incr index
}
detailed_placement
global_connect

# FIGURES
estimate_parasitics -placement
report_clock_skew
write_stage 4_1_tree
