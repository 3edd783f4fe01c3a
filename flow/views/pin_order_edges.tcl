if {$argc != 2} {
  puts stderr "usage: tclsh flow/views/pin_order_edges.tcl EXPECTED_CSV PLACED_CSV"
  exit 2
}
lassign $argv expected_file placed_file

proc fail {message} {
  puts "FAIL edge order: $message"
  exit 1
}

# The signal pins of a pin order file by edge, each with the value of the given column
proc signal_pins {file column} {
  if {![file isfile $file]} {
    fail "no file $file"
  }
  set channel [open $file]
  set lines [split [read -nonewline $channel] "\n"]
  close $channel
  set pins {}
  set number 0
  foreach line $lines {
    incr number
    if {[string match "#*" $line] || $line eq "pin,direction,edge,layer,offset_um,order"} continue
    set fields [split $line ,]
    lassign $fields name direction edge layer offset order
    if {[llength $fields] != 6 || $name eq "" || $direction ni {input output inout} \
          || $edge ni {west east south north area} || ![string is double -strict $offset] \
          || ![string is integer -strict $order]} {
      fail "line $number of $file is not a pin line: $line"
    }
    if {$direction eq "inout"} continue
    dict lappend pins $edge [list [lindex $fields $column] $name]
  }
  return $pins
}

# Pin names along one edge, by the column's value
proc along_edge {pins edge file} {
  if {![dict exists $pins $edge]} {
    return {}
  }
  set sorted [lsort -real -index 0 [dict get $pins $edge]]
  set keys [lmap entry $sorted {lindex $entry 0}]
  if {[llength [lsort -unique -real $keys]] != [llength $keys]} {
    fail "two signal pins on the $edge edge of $file share one place"
  }
  return [lmap entry $sorted {lindex $entry 1}]
}

set expected [signal_pins $expected_file 5]
set placed [signal_pins $placed_file 4]

# COMPARISON
set counts {}
set notes {}
set total 0
foreach edge {west east south north} {
  set want [along_edge $expected $edge $expected_file]
  set have [along_edge $placed $edge $placed_file]
  lappend counts "$edge [llength $have]"
  incr total [llength $want]
  if {$want ne $have} {
    set at 0
    while {$at < [llength $want] && [lindex $want $at] eq [lindex $have $at]} {
      incr at
    }
    set found [expr {$at < [llength $have] ? [lindex $have $at] : "none"}]
    set wanted [expr {$at < [llength $want] ? [lindex $want $at] : "none"}]
    lappend notes "$edge edge: [llength $have] pins against [llength $want], first difference at place [expr {$at + 1}] ($found for $wanted)"
  }
}
if {$total == 0} {
  fail "no signal pins in $expected_file"
}
if {[llength $notes]} {
  puts "FAIL edge order of $placed_file differs from $expected_file ([join $counts {, }] signal pins): [join $notes {; }]"
  exit 1
}
puts "PASS edge order of $placed_file equals $expected_file ([join $counts {, }] signal pins)"
