source flow/settings.tcl
source flow/procs.tcl

# DESIGN
read_physical_libraries
read_verilog $build_dir/1_synth.v
link_design $design
set db [ord::get_db]

# THRESHOLD FLAVOR
set converted 0
foreach inst [[block] getInsts] {
  if {[regsub {_ASAP7_75t_R$} [[$inst getMaster] getName] {_ASAP7_75t_L} lvt_name]} {
    replace_instance $inst [$db findMaster $lvt_name]
    incr converted
  }
}
puts "RVT cells turned into LVT: $converted"

# SCAN FLOPS
# Each flop becomes its scan twin under the same name, with SE on scan_en and SI left open until
# the chains are stitched after global placement. Twins of flops with Q have QN only, so an
# inverter rebuilds Q. Flops with an asynchronous reset have no twin and stay out of the chains.
set scan_enable [[[block] findBTerm scan_en] getNet]
set swapped 0
set inverters 0
foreach inst [[block] getInsts] {
  if {![regexp {^(\w+?)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> function flavor]} continue
  if {![dict exists $scan_twins $function]} continue
  set twin [$db findMaster [dict get $scan_twins $function]_ASAP7_75t_$flavor]
  lassign [replace_instance $inst $twin] scan_flop missing
  [$scan_flop findITerm SE] connect $scan_enable
  if {[dict exists $missing Q]} {
    set name [$scan_flop getName]
    set inverted [odb::dbNet_create [block] ${name}_qn]
    set inverter [odb::dbInst_create [block] [$db findMaster ${scan_inverter}_ASAP7_75t_$flavor] ${name}_q]
    [$scan_flop findITerm QN] connect $inverted
    [$inverter findITerm A] connect $inverted
    [$inverter findITerm Y] connect [dict get $missing Q]
    incr inverters
  }
  incr swapped
}
puts "scan flops: $swapped, inverters rebuilding Q: $inverters"

set left {}
foreach inst [[block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master] || [string match DLL* $master] || [string match DHL* $master]} {
    lappend left "[$inst getName] ($master)"
  }
}
puts "flops and latches outside the chains: [llength $left]"
foreach entry $left {
  puts "  $entry"
}

write_stage 2_1_scan
