source flow/settings.tcl
source flow/procs.tcl
source flow/closure.tcl

# LIMITS
# All figures in ps. A sink's arrival is the midpoint of its early and late arrival, so the 5%
# derates of the constraints cancel and the figures describe the tree itself.
set register_spread_max 100.0      ;# clk registers, ungated and gated together, port branches aside
set register_spread_corners {slow}
set control_spread_max 20.0        ;# ctl_clk registers
set control_spread_corners {slow fast}
set port_lead_min 0.0              ;# latest port register ahead of the mean of all clk registers
set port_skew_share 0.05           ;# earliest port register ahead of that mean: 5% of the period
set port_lead_corners {slow fast}
set insertion_max 600.0            ;# latest sink of each tree
set insertion_corners {slow}
set sram_lead_min(slow) 40.0       ;# SRAM clock pin ahead of the earliest clock of its collar registers
set sram_lead_min(fast) 25.0
set sram_lead_max 200.0
set sram_lead_corners {slow fast}

# SESSION
proc setting {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}
set odb_file [setting CLOCK_ODB $build_dir/6_final.odb]
set mode [setting CLOCK_MODE func]
set corner [setting CLOCK_CORNER slow]
set out_dir [setting CLOCK_OUT build/clock_check/sessions]
set sdc_file $constraints_dir/skiver_dcu_$mode.sdc
set rules_file $platform_dir/rcx_patterns.rules
set started [clock seconds]

if {$corner ni $corners} {
  error "unknown corner $corner, expected one of $corners"
}
foreach file [list $odb_file $sdc_file $rules_file] {
  if {![file readable $file]} {
    error "cannot read $file"
  }
}

set passed 0
set failed 0
proc verdict {name ok detail} {
  global passed failed mode corner corner_tag
  set label "$name $mode $corner_tag($corner)"
  if {$ok} {
    incr passed
    puts "PASS $label: $detail"
  } else {
    incr failed
    puts "FAIL $label: $detail"
  }
}

# LOAD
source $platform_dir/liberty_suppressions.tcl
define_corners $corner
foreach lib $libraries($corner) {
  read_liberty -corner $corner $lib
}
read_db $odb_file
set ::clock_tree_built 1
read_sdc $sdc_file
# The period of clk in func and mbist, which the constraints set (47.15 ps at 943 ps)
set port_skew_max [expr {$port_skew_share * $::clk_period}]
set_propagated_clock [all_clocks]

# CLOCK GATES
# Where case analysis holds an enable of a clock gate high, as scan_en does in shift mode, the
# timer turns the gate's rising clock arc off and passes only the falling edge. Such an enable is
# set to unknown here. The gate's delay does not depend on it.
foreach inst [[block] getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  foreach enable_name {ENA SE} {
    set enable [get_pins [$inst getName]/$enable_name]
    if {[sta::pin_sim_logic_value $enable] eq "1"} {
      set_logic_dc $enable
      puts "[$inst getName]/$enable_name released"
    }
  }
}

# PARASITICS
set routed 0
foreach net [[block] getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
# The extracted values reach the timer only through a SPEF, which is dropped once read.
if {$routed} {
  file mkdir $out_dir
  set spef_file $out_dir/${mode}_$corner.spef
  extract_parasitics -ext_model_file $rules_file
  write_spef $spef_file
  read_spef $spef_file
  file delete $spef_file
} else {
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
}

# The tree builder's dummy loads leave their outputs open, and an open output needs no parasitics.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated {}
foreach line [split $annotation \n] {
  if {![regexp {^ (\S+)/(\S+)$} [string map {\\ {}} $line] -> inst_name pin_name]} continue
  set inst [[block] findInst $inst_name]
  set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $pin_name]}]
  if {$iterm eq "NULL" || [$iterm getNet] ne "NULL"} {
    lappend unannotated $inst_name/$pin_name
  }
}

# A case from tests/cases/clock spoils the design here, and the check must fail on it.
if {[info exists ::env(CLOCK_CASE)]} {
  puts "case: $::env(CLOCK_CASE)"
  source $::env(CLOCK_CASE)
  if {[info exists case_target]} {
    puts "case target: $case_target"
  }
}

verdict parasitics [expr {[llength $unannotated] == 0}] "[expr {$routed ? {extracted} : {estimated from placement}}], [llength $unannotated] driven nets without parasitics [lrange $unannotated 0 4]"

# TREES
# Each register or macro clock pin is traced back through buffers, inverters and clock gates to
# its clock port. Results are kept by net.
proc clock_source {net} {
  global clock_sources
  if {[info exists clock_sources($net)]} {
    return $clock_sources($net)
  }
  set source {"" 0 0}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set source [list [$bterm getName] 0 0]
    }
  }
  set driver ""
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver [$term getInst]
    }
  }
  if {[lindex $source 0] eq "" && $driver ne ""} {
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set input [$driver findITerm CLK]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set input [$driver findITerm A]
    } else {
      set input NULL
    }
    if {$input ne "NULL" && [$input getNet] ne "NULL"} {
      lassign [clock_source [$input getNet]] root gated inverted
      set source [list $root [expr {$gated || [string match ICG* $master]}] [expr {$inverted ^ [string match INV* $master]}]]
    }
  }
  set clock_sources($net) $source
  return $source
}

foreach tree {clk {clk gated} {clk port} ctl_clk sram} {
  set sinks($tree) {}
}
set lost {}
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    lappend lost [get_full_name $pin]
    continue
  }
  lassign [clock_source $net] root gated inverted
  if {[[[$iterm getInst] getMaster] isBlock]} {
    set tree [expr {$root eq "clk" && !$gated ? "sram" : ""}]
  } elseif {$root eq "clk" && [string match clknet_port_* [$net getName]]} {
    set tree "clk port"
  } elseif {$root eq "clk"} {
    set tree [expr {$gated ? "clk gated" : "clk"}]
  } elseif {$root eq "ctl_clk"} {
    set tree ctl_clk
  } else {
    set tree ""
  }
  if {$tree eq ""} {
    lappend lost [get_full_name $pin]
  } else {
    lappend sinks($tree) [list $pin $inverted]
  }
}
verdict sinks_traced [expr {[llength $lost] == 0}] [expr {[llength $lost] == 0 ? "every clock pin reaches clk or ctl_clk through buffers and clock gates" : "[llength $lost] clock pins on no known tree, first [lrange $lost 0 4]"}]

# ARRIVALS
# The arrival of the rising source edge at each sink. A sink behind an odd number of inverters
# sees that edge as a fall.
set clock_of(clk) clk
set clock_of(clk\ gated) clk
set clock_of(sram) clk
set clock_of(clk\ port) clk
set clock_of(ctl_clk) ctl_clk

foreach tree {clk {clk gated} {clk port} ctl_clk sram} {
  set clock $clock_of($tree)
  set arrivals($tree) {}
  if {[llength [get_clocks -quiet $clock]] == 0} {
    verdict "clock_defined $tree" 0 "no clock $clock in $sdc_file"
    continue
  }
  set fall_edge [expr {[[sta::find_clock $clock] time fall] * 1e12}]
  set unclocked {}
  foreach sink $sinks($tree) {
    lassign $sink pin inverted
    if {$clock ni [lmap found [get_property $pin clocks] { get_name $found }]} {
      lappend unclocked [get_full_name $pin]
      continue
    }
    if {$inverted} {
      set late [expr {[get_property $pin arrival_max_fall] - $fall_edge}]
      set early [expr {[get_property $pin arrival_min_fall] - $fall_edge}]
    } else {
      set late [get_property $pin arrival_max_rise]
      set early [get_property $pin arrival_min_rise]
    }
    if {abs($late) > 1e9 || abs($early) > 1e9} {
      lappend unclocked [get_full_name $pin]
      continue
    }
    dict set arrivals($tree) [get_full_name $pin] [expr {($late + $early) / 2.0}]
  }
  if {[llength $sinks($tree)] == 0} {
    verdict "sinks_clocked $tree" 0 "no sink on the tree"
  } elseif {[llength $unclocked] > 0} {
    verdict "sinks_clocked $tree" 0 "[llength $unclocked] of [llength $sinks($tree)] sinks not reached by $clock, first [lrange $unclocked 0 4]"
  }
}

# FIGURES
file mkdir $out_dir
set table [open $out_dir/${mode}_$corner.tsv w]
puts $table [join {mode corner tree min max spread sinks} \t]
proc tree_row {tree values} {
  global table mode corner corner_tag
  if {[llength $values] == 0} {
    return {}
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set spread [expr {$high - $low}]
  puts $table [join [list $mode $corner_tag($corner) $tree [format %.1f $low] [format %.1f $high] [format %.1f $spread] [llength $values]] \t]
  puts [format "%-40s %6d sinks  %7.1f to %7.1f ps, spread %6.1f ps" $tree [llength $values] $low $high $spread]
  return [list $low $high $spread]
}

set figures(clk) [tree_row clk [dict values $arrivals(clk)]]
set figures(clk\ gated) [tree_row "clk gated" [dict values $arrivals(clk\ gated)]]
set figures(clk\ registers) [tree_row "clk registers" [concat [dict values $arrivals(clk)] [dict values $arrivals(clk\ gated)]]]
set figures(clk\ port) [tree_row "clk port" [dict values $arrivals(clk\ port)]]
set figures(ctl_clk) [tree_row ctl_clk [dict values $arrivals(ctl_clk)]]
set figures(sram) [tree_row sram [dict values $arrivals(sram)]]

# REGISTER SPREAD
if {$corner in $register_spread_corners} {
  if {[llength $figures(clk\ registers)] == 0} {
    verdict register_spread 0 "no clk register measured"
  } else {
    lassign $figures(clk\ registers) low high spread
    verdict register_spread [expr {$spread <= $register_spread_max}] [format "%.1f ps (%.1f to %.1f ps), at most %.1f ps" $spread $low $high $register_spread_max]
  }
}
if {$corner in $control_spread_corners} {
  if {[llength $figures(ctl_clk)] == 0} {
    verdict control_spread 0 "no ctl_clk register measured"
  } else {
    lassign $figures(ctl_clk) low high spread
    verdict control_spread [expr {$spread <= $control_spread_max}] [format "%.1f ps (%.1f to %.1f ps), at most %.1f ps" $spread $low $high $control_spread_max]
  }
}

# PORT REGISTERS
# The port budgets count from the mean arrival of all clk registers, port registers included.
if {$corner in $port_lead_corners} {
  set all_registers [concat [dict values $arrivals(clk)] [dict values $arrivals(clk\ gated)] [dict values $arrivals(clk\ port)]]
  if {[llength $figures(clk\ port)] == 0 || [llength $all_registers] == 0} {
    verdict port_lead 0 "no port register on a branch of its own"
  } else {
    set mean [expr {[tcl::mathop::+ {*}$all_registers] / [llength $all_registers]}]
    set lead [expr {$mean - [lindex $figures(clk\ port) 1]}]
    verdict port_lead [expr {$lead >= $port_lead_min}] [format "latest port register %.1f ps ahead of the mean %.1f ps, at least %.1f ps" $lead $mean $port_lead_min]
    set skew [expr {$mean - [lindex $figures(clk\ port) 0]}]
    verdict port_skew [expr {$skew <= $port_skew_max}] [format "earliest port register %.1f ps ahead of the mean %.1f ps, at most %.1f ps" $skew $mean $port_skew_max]
  }
}

# INSERTION DELAY
if {$corner in $insertion_corners} {
  foreach tree {clk {clk gated} ctl_clk sram} {
    if {[llength $figures($tree)] == 0} {
      verdict "insertion $tree" 0 "no sink measured"
    } else {
      set high [lindex $figures($tree) 1]
      verdict "insertion $tree" [expr {$high <= $insertion_max}] [format "%.1f ps, at most %.1f ps" $high $insertion_max]
    }
  }
}

# SRAM CLOCK AGAINST COLLARS
# The collar registers of a macro are the registers that launch into its address, write data and
# enable pins, found through the logic in front of them.
set register_arrivals [dict merge $arrivals(clk) $arrivals(clk\ gated)]
foreach sink $sinks(sram) {
  set pin [lindex $sink 0]
  set macro [get_full_name [$pin instance]]
  set inputs {}
  foreach macro_pin [get_pins -of_objects [$pin instance]] {
    if {[get_property $macro_pin direction] eq "input" && $macro_pin ne $pin} {
      lappend inputs $macro_pin
    }
  }
  set collars {}
  foreach start [get_fanin -to $inputs -startpoints_only -flat] {
    set name [get_full_name $start]
    if {[dict exists $register_arrivals $name]} {
      dict set collars $name [dict get $register_arrivals $name]
    }
  }
  set collar_values [dict values $collars]
  set row [tree_row "$macro collars" $collar_values]
  if {![dict exists $arrivals(sram) [get_full_name $pin]] || [llength $row] == 0} {
    if {$corner in $sram_lead_corners} {
      verdict "sram_lead $macro" 0 "clock pin or collar registers not measured ([llength $collar_values] collar registers)"
    }
    continue
  }
  set arrival [dict get $arrivals(sram) [get_full_name $pin]]
  tree_row "$macro clk" [list $arrival]
  lassign $row earliest latest
  set lead [expr {$earliest - $arrival}]
  if {$corner in $sram_lead_corners} {
    verdict "sram_lead $macro" [expr {$lead >= $sram_lead_min($corner) && $lead <= $sram_lead_max}] \
      [format "%.1f ps (clock pin %.1f ps, %d collar registers %.1f to %.1f ps), %.1f to %.1f ps" \
        $lead $arrival [llength $collar_values] $earliest $latest $sram_lead_min($corner) $sram_lead_max]
  }
}
close $table

puts "wrote $out_dir/${mode}_$corner.tsv"
puts "run time [expr {[clock seconds] - $started}] s"
puts "$mode $corner_tag($corner): $passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
