source flow/settings.tcl
source flow/procs.tcl
source flow/eco1_settings.tcl

# LOAD
# The resynthesized netlist of the patched RTL, linked on the kit's views
read_physical_libraries
read_libraries
read_verilog $eco_synth_netlist
link_design $design

proc is_register {inst} {
  global eco_sequential_masters
  return [regexp $eco_sequential_masters [[$inst getMaster] getName]]
}

# The source of a net outside the cone: a pin of a register or macro, or a port
proc boundary_source {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [list pin [[$term getInst] getName] [[$term getMTerm] getName]]
    }
  }
  error "net [$net getName] has no driver"
}

# CHANGED REGISTERS
set registers {}
foreach pattern $eco_registers {
  foreach inst [[block] getInsts] {
    if {[string match $pattern [$inst getName]] && [is_register $inst]} {
      lappend registers $inst
    }
  }
}
set registers [lsort -unique $registers]
if {![llength $registers]} {
  error "no register matches $eco_registers"
}

# FAN-IN CONE
# Every gate between the changed registers' D pins and the registers, macros and ports behind
# them. Gates that the cone shares with other logic are copied, so the frozen design's gates stay
# untouched outside the cone.
set cone {}
set pending {}
foreach register $registers {
  lappend pending [[$register findITerm D] getNet]
}
set nets {}
while {[llength $pending]} {
  set net [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  if {[dict exists $nets [$net getName]]} continue
  set driver ""
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver [$term getInst]
    }
  }
  if {$driver eq "" || [is_register $driver] || [[$driver getMaster] isBlock]} {
    dict set nets [$net getName] [boundary_source $net]
    continue
  }
  dict set nets [$net getName] [list cone]
  dict set cone [$driver getName] $driver
  foreach term [$driver getITerms] {
    if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
      lappend pending [$term getNet]
    }
  }
}

# CHANGE LIST
# Cells and nets of the cone get new names. A pin outside the cone is named by its register or
# port, which keep their names in the frozen design.
set file [open $eco_cone_file w]
set index 0
set net_names {}
dict for {name source} $nets {
  if {[lindex $source 0] eq "cone"} {
    dict set net_names $name [list net ${eco_prefix}net_[incr index]]
  } else {
    dict set net_names $name $source
  }
}
puts $file "# cone of [llength $registers] registers, [dict size $cone] cells, written from $eco_synth_netlist"
foreach register $registers {
  puts $file [list eco_register [$register getName]]
}
set index 0
dict for {name inst} [lsort -stride 2 -index 0 $cone] {
  set cell ${eco_prefix}cell_[incr index]
  puts $file [list eco_cell $cell [[$inst getMaster] getName] $name]
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set pin [[$term getMTerm] getName]
    if {[$term isOutputSignal]} {
      puts $file [list eco_output $cell $pin [lindex [dict get $net_names [$net getName]] 1]]
    } else {
      puts $file [list eco_input $cell $pin {*}[dict get $net_names [$net getName]]]
    }
  }
}
foreach register $registers {
  set net [[$register findITerm D] getNet]
  puts $file [list eco_input [$register getName] D {*}[dict get $net_names [$net getName]]]
}
close $file
puts "ECO cone: [llength $registers] registers, [dict size $cone] cells, [dict size $nets] nets, written to $eco_cone_file"
