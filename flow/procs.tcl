proc read_libraries {} {
  global platform_dir corners libraries
  source $platform_dir/liberty_suppressions.tcl
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib $libraries($corner) {
      read_liberty -corner $corner $lib
    }
  }
}

proc read_physical_libraries {} {
  global tech_lef cell_lefs macro_lefs
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
}

# Reads a stage's database, with the timing views, the functional constraints and the wire
# models where the stage needs timing.
proc load_stage {odb {timing 1}} {
  global platform_dir func_sdc
  if {$timing} {
    read_libraries
  }
  read_db $odb
  if {$timing} {
    read_sdc $func_sdc
    source $platform_dir/setRC.tcl
  }
}

proc write_stage {name} {
  global build_dir
  write_db $build_dir/$name.odb
  puts "wrote $build_dir/$name.odb"
}

proc block {} {
  return [ord::get_db_block]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Rebuilds an instance under the same name on another master and reconnects the pins that both
# masters have. Returns the new instance and the nets of the pins that the new master lacks.
proc replace_instance {inst master} {
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set replaced [odb::dbInst_create [block] $master $name]
  set missing {}
  dict for {pin net} $nets {
    set iterm [$replaced findITerm $pin]
    if {$iterm eq "NULL"} {
      dict set missing $pin $net
    } else {
      $iterm connect $net
    }
  }
  return [list $replaced $missing]
}

# The macros of one bank group, sorted by bank index: a list of {index instance}.
# Instance names carry the group and, for a group of several, the index (u_l0_bank_3 or l0_bank[3]).
proc macro_group {group master count} {
  set found {}
  foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {[string first $group $name] < 0} continue
    if {[[$inst getMaster] getName] ne $master} {
      error "macro $name of group $group is a [[$inst getMaster] getName], not a $master"
    }
    if {$count == 1} {
      lappend found [list 0 $inst]
    } elseif {[regexp "${group}\\D*(\\d+)" $name -> index]} {
      lappend found [list $index $inst]
    } else {
      error "macro $name carries no bank index"
    }
  }
  if {[llength $found] != $count} {
    error "found [llength $found] macros of group $group, expected $count"
  }
  set found [lsort -integer -index 0 $found]
  for {set index 0} {$index < $count} {incr index} {
    if {[lindex $found $index 0] != $index} {
      error "group $group has no bank $index"
    }
  }
  return $found
}

# The clock port that reaches a register clock pin, through buffers, inverters and clock gates.
# Results are kept by net, since a clock net has thousands of pins to search.
proc clock_root {iterm} {
  global clock_roots
  set net [$iterm getNet]
  set path {}
  set root ""
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    if {[info exists clock_roots($net)]} {
      set root $clock_roots($net)
      break
    }
    lappend path $net
    set driver ""
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set root [$bterm getName]
      }
    }
    if {$root ne ""} break
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
        break
      }
    }
    if {$driver eq ""} break
    set cell [$driver getInst]
    set input [$cell findITerm CLK]
    if {$input eq "NULL"} {
      set input [$cell findITerm A]
    }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  foreach visited $path {
    set clock_roots($visited) $root
  }
  return $root
}

# The instance that drives a net, seen through buffers and inverters.
proc source_instance {net} {
  for {set depth 0} {$net ne "NULL" && $depth < 16} {incr depth} {
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}
