source flow/sim_netlist.tcl

# CAPTURE TABLE
# The flush bench also checks one capture cycle. It needs every scan flop in shift order, the
# clock gate in front of it, the parity from its QN to scan_out, and its pins by name.
foreach name {scan_loads output_port} {
  if {[info procs $name] eq ""} {
    error "flow/sim_netlist.tcl defines no proc $name"
  }
}

proc verilog_path {inst} {
  return "dut.\\[string map {\\ {}} [$inst getName]] "
}

# A clock pin is fed from a port or from a clock gate through buffers only. Anything else leaves
# the captured value unpredictable, and the export stops.
proc clock_source {net} {
  set parity 0
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName] $parity]
      }
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      }
    }
    if {$driver eq ""} {
      return [list open [$net getName] $parity]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return [list gate $inst $parity]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match INV* $master]} {
      set parity [expr {1 - $parity}]
      set net [[$inst findITerm A] getNet]
    } else {
      return [list other "[$inst getName] ($master)" $parity]
    }
  }
  return [list other "more than 64 stages" $parity]
}

set table [open $out_dir/capture.txt w]
set include [open $out_dir/capture.vh w]
set gate_index [dict create]
set sources [dict create]
set index 0
set d_lines {}
set qn_lines {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set net [[[block] findBTerm scan_in\[$chain\]] getNet]
  set parity 0
  set order {}
  while {1} {
    set loads [scan_loads $net]
    lassign [lindex $loads 0] kind target step
    set parity [expr {$parity ^ $step}]
    if {$kind eq "flop"} {
      lappend order [list $target $parity]
      set parity [expr {1 - $parity}]
      set net [[$target findITerm QN] getNet]
    } elseif {$kind eq "latch"} {
      set net [[$target findITerm Q] getNet]
    } else {
      break
    }
  }

  set position 0
  foreach entry $order {
    lassign $entry flop at_input
    set clock_net [[$flop findITerm CLK] getNet]
    if {$clock_net eq "NULL"} {
      error "[$flop getName] has no clock"
    }
    if {![dict exists $sources $clock_net]} {
      dict set sources $clock_net [clock_source $clock_net]
    }
    lassign [dict get $sources $clock_net] origin_kind origin clock_parity
    if {$clock_parity} {
      error "the clock of [$flop getName] is inverted on its way from its $origin_kind"
    }
    switch $origin_kind {
      port {
        set gate -1
      }
      gate {
        if {![dict exists $gate_index $origin]} {
          dict set gate_index $origin [dict size $gate_index]
        }
        set gate [dict get $gate_index $origin]
      }
      default {
        error "the clock of [$flop getName] comes from $origin_kind $origin"
      }
    }
    # A bit stored in this flop reaches scan_out with the chain's parity less that of the way in.
    set to_output [expr {$parity ^ $at_input ^ 1}]
    puts $table "$chain $position $gate $to_output [string map {\\ {}} [$flop getName]]"
    lappend d_lines "  capture_d\[$index\] = [verilog_path $flop].D;"
    lappend qn_lines "  capture_qn\[$index\] = [verilog_path $flop].QN;"
    incr position
    incr index
  }
}
close $table

# The pins are read in tasks at the sampling times. Continuous assignments would copy the whole
# vector at every flop change and slow the shift down.
puts $include "localparam int CaptureFlops = $index;"
puts $include "localparam int CaptureGates = [dict size $gate_index];"
puts $include "logic capture_d \[CaptureFlops\];"
puts $include "logic capture_qn \[CaptureFlops\];"
puts $include "logic capture_enable \[CaptureGates + 1\];"
puts $include "task automatic sample_capture_inputs();"
puts $include [join $d_lines "\n"]
dict for {gate number} $gate_index {
  puts $include "  capture_enable\[$number\] = [verilog_path $gate].ENA;"
}
puts $include "  capture_enable\[CaptureGates\] = 1'b0;"
puts $include "endtask"
puts $include "task automatic sample_capture_outputs();"
puts $include [join $qn_lines "\n"]
puts $include "endtask"

# The macros' read registers start unknown in simulation, where silicon holds some value, and
# the collars' read-data flops capture them.
puts $include "task automatic load_macro_outputs();"
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    puts $include "  [verilog_path $inst].rd_out = {\$urandom, \$urandom, \$urandom, \$urandom};"
  }
}
puts $include "endtask"
close $include
puts "capture table: $index scan flops, [dict size $gate_index] clock gates"
