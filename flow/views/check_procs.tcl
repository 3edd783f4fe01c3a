set passed 0
set failed 0
proc verdict {name ok detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS $name: $detail"
  } else {
    incr failed
    puts "FAIL $name: $detail"
  }
}

# Ends the session after a step that leaves nothing to judge.
proc stop {} {
  global passed failed
  puts "$passed passed, $failed failed"
  exit [expr {$failed > 0}]
}

# The ports of a netlist's top module as {bit direction}, from its declarations.
proc netlist_ports {file} {
  set ports {}
  set netlist [open $file]
  while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;} $line -> direction high low name]} {
      if {$high eq ""} {
        dict set ports $name $direction
      } else {
        for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
          dict set ports "$name\[$bit\]" $direction
        }
      }
    } elseif {[dict size $ports] && ![regexp {^\s*(wire|$)} $line]} {
      break
    }
  }
  close $netlist
  return $ports
}

# The differences between two {name direction} dictionaries, at most a few of each kind.
proc port_differences {expected found} {
  set missing {}
  set extra {}
  set turned {}
  dict for {name direction} $expected {
    if {![dict exists $found $name]} {
      lappend missing $name
    } elseif {[dict get $found $name] ne $direction} {
      lappend turned "$name [dict get $found $name] for $direction"
    }
  }
  dict for {name direction} $found {
    if {![dict exists $expected $name]} {
      lappend extra $name
    }
  }
  set text {}
  foreach {label names} [list missing $missing extra $extra direction $turned] {
    if {[llength $names]} {
      lappend text "$label [llength $names]: [join [lrange $names 0 4] {, }]"
    }
  }
  return [join $text {; }]
}
