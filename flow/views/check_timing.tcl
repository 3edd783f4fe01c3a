source flow/settings.tcl
source flow/views/libraries.tcl
source flow/views/check_procs.tcl
set views_dir $::env(VIEWS_DIR)
set tag $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set check timing-$tag-$mode

# LIBRARIES
foreach lib [corner_libraries $tag] {
  read_liberty $lib
}

# VIEWS
# Any warning while the views are read counts against them, as a name in the constraints that
# matches nothing or a net of the parasitics that the netlist lacks.
sta::redirect_string_begin
set status [catch {
  read_verilog $views_dir/$design.v
  link_design $design
  read_spef $views_dir/${design}_$tag.spef
  read_sdc $views_dir/${design}_$mode.sdc
} error]
set messages [sta::redirect_string_end]
set warnings [lsearch -all -inline -regexp [split $messages \n] {^(Warning|Error)}]
if {$status} {
  verdict $check-read 0 $error
  stop
}
verdict $check-read [expr {![llength $warnings]}] \
  [expr {[llength $warnings] ? "[llength $warnings] warnings, first: [lindex $warnings 0]" : "netlist, $tag parasitics and $mode constraints read"}]

# PARASITICS
# Clock tree dummy loads drive no net, and the report lists their outputs too.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $report -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $report -> partial]} {
  verdict $check-parasitics 0 "unread annotation report: [string range $report 0 200]"
  stop
}
set nets {}
set floating 0
foreach line [split $report \n] {
  if {![regexp {^\s+(\S+)$} $line -> name]} continue
  set net [get_nets -quiet -of_objects [get_pins $name]]
  if {[llength $net] && $net ne "NULL"} {
    lappend nets [get_full_name $net]
  } else {
    incr floating
  }
}
if {[llength $nets] + $floating != $unannotated + $partial} {
  verdict $check-parasitics 0 "report lists [expr {[llength $nets] + $floating}] drivers, counts [expr {$unannotated + $partial}]"
} else {
  verdict $check-parasitics [expr {![llength $nets]}] [expr {[llength $nets]
    ? "[llength $nets] nets unannotated or partly annotated, first: [lrange $nets 0 4]"
    : "every net annotated ($floating drivers without a net)"}]
}

# CONSTRAINTS
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -loops
set report [string trim [sta::redirect_string_end]]
verdict $check-constrained [expr {$report eq ""}] \
  [expr {$report eq "" ? "no unconstrained endpoint, unclocked register or loop" : [join [lrange [split $report \n] 0 4] { | }]}]

puts "info $check: worst setup slack [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps, worst hold slack [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"
stop
