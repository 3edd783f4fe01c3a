source flow/settings.tcl
source flow/procs.tcl

# DATABASE
foreach variable {NETLIST_ODB NETLIST_OUT} {
  if {![info exists ::env($variable)]} {
    error "$variable is not set"
  }
}
set odb_file $::env(NETLIST_ODB)
set out_dir $::env(NETLIST_OUT)
if {![file exists $odb_file]} {
  error "no database at $odb_file"
}
file mkdir $out_dir
read_physical_libraries
read_db $odb_file
puts "database: $odb_file"

# A case from tests/cases spoils the database here, and the simulation must fail on it.
if {[info exists ::env(NETLIST_CASE)] && $::env(NETLIST_CASE) ne ""} {
  puts "case: $::env(NETLIST_CASE)"
  source $::env(NETLIST_CASE)
}

# CHAINS
# Each chain is traced from scan_in through the SI pins, the lockup latches, buffers and inverters
# to its scan_out gate, counting scan flops and inversions. The flush simulation is held to these
# counts.
proc output_port {net} {
  for {set depth 0} {$net ne "NULL" && $depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        return [$bterm getName]
      }
    }
    set next "NULL"
    foreach term [$net getITerms] {
      if {![$term isOutputSignal] && [regexp {^(BUF|HB)} [[[$term getInst] getMaster] getName]]} {
        set next [[[$term getInst] findITerm Y] getNet]
      }
    }
    set net $next
  }
  return ""
}

# Scan loads reached from a net through buffers and inverters: a list of {kind instance parity}.
proc scan_loads {start} {
  set found {}
  set queue [list $start 0]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net parity]
    if {$net eq "NULL" || [dict exists $seen $net]} continue
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName] $parity]
      }
    }
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} continue
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      set pin [[$term getMTerm] getName]
      if {[string match SDF* $master] && $pin eq "SI"} {
        lappend found [list flop $inst $parity]
      } elseif {[regexp {^D[LH]L} $master] && $pin eq "D"} {
        lappend found [list latch $inst $parity]
      } elseif {[string match AND* $master] && [string match scan_out* [output_port [[$inst findITerm Y] getNet]]]} {
        lappend found [list gate $inst $parity]
      } elseif {[regexp {^(BUF|HB)} $master]} {
        lappend queue [[$inst findITerm Y] getNet] $parity
      } elseif {[string match INV* $master]} {
        lappend queue [[$inst findITerm Y] getNet] [expr {1 - $parity}]
      }
    }
  }
  return $found
}

if {[info exists ::env(NETLIST_CHAINS)] && $::env(NETLIST_CHAINS) ne ""} {
  set chain_file [open $out_dir/chains.txt w]
  set broken 0
  set chained 0
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set port [[block] findBTerm scan_in\[$chain\]]
    if {$port eq "NULL"} {
      error "no port scan_in\[$chain\]"
    }
    set net [$port getNet]
    set parity 0
    set flops 0
    set latches 0
    set end ""
    while {$end eq ""} {
      set loads [scan_loads $net]
      if {[llength $loads] != 1} {
        puts "chain $chain: [llength $loads] scan loads after $flops flops"
        set end broken
        break
      }
      lassign [lindex $loads 0] kind target step
      set parity [expr {$parity ^ $step}]
      switch $kind {
        flop {
          incr flops
          set parity [expr {1 - $parity}]
          set net [[$target findITerm QN] getNet]
        }
        latch {
          incr latches
          set net [[$target findITerm Q] getNet]
        }
        gate {
          set end [output_port [[$target findITerm Y] getNet]]
        }
        port {
          puts "chain $chain: reaches $target without the scan_en gate"
          set end broken
        }
      }
    }
    if {$end ne "scan_out\[$chain\]"} {
      puts "chain $chain: ends on '$end', not on scan_out\[$chain\]"
      incr broken
      continue
    }
    puts "chain $chain: $flops scan flops, $latches lockup latches, [expr {$parity ? "inverting" : "not inverting"}]"
    puts $chain_file "$chain $flops $parity"
    incr chained $flops
  }
  close $chain_file
  if {$broken} {
    error "$broken chains do not reach their scan outputs"
  }

  # A scan flop outside the chains would go unseen by the flush.
  set scan_flops 0
  foreach inst [[block] getInsts] {
    incr scan_flops [string match SDF* [[$inst getMaster] getName]]
  }
  puts "scan flops in the chains: $chained of $scan_flops"
  if {$chained != $scan_flops} {
    error "[expr {$scan_flops - $chained}] scan flops lie outside the chains"
  }

  # The flush bench watches every macro's ce_in through these hierarchical names.
  set macros [lsort [lmap inst [[block] getInsts] { expr {[[$inst getMaster] isBlock] ? [string map {\\ {}} [$inst getName]] : [continue]} }]]
  set macro_file [open $out_dir/macros.vh w]
  puts $macro_file "localparam int Macros = [llength $macros];"
  puts $macro_file "wire \[Macros-1:0\] macro_enable;"
  set index 0
  foreach name $macros {
    puts $macro_file "assign macro_enable\[$index\] = dut.\\$name .ce_in;"
    incr index
  }
  close $macro_file
  puts "macros: [llength $macros]"
}

# NETLIST
# Taps, fill and decaps have supply pins only and stay out of the simulation netlist.
set physical 0
foreach inst [[block] getInsts] {
  set signals 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {!$signals} {
    odb::dbInst_destroy $inst
    incr physical
  }
}
puts "physical-only cells left out: $physical"

# A net that carries a port's name without being the port's net is written as the port, which
# then has two drivers in the netlist.
set clashes {}
foreach bterm [[block] getBTerms] {
  set net [[block] findNet [$bterm getName]]
  if {$net ne "NULL" && $net ne [$bterm getNet]} {
    set drivers [lmap term [$net getITerms] { expr {[$term isOutputSignal] ? "[[$term getInst] getName] ([[[$term getInst] getMaster] getName])" : [continue]} }]
    lappend clashes "[$bterm getName] (driven by [join $drivers {, }])"
  }
}
if {[llength $clashes]} {
  puts "nets named as ports but apart from them: [join $clashes {; }]"
  error "[llength $clashes] nets carry the name of a port they are not connected to"
}

write_verilog $out_dir/netlist.v
puts "wrote $out_dir/netlist.v"
