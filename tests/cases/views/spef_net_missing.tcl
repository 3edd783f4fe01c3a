# FF parasitics without the first net's section, a file that still parses
set checks timing-FF-func
set input [open [original skiver_dcu_FF.spef]]
set output [open [replace skiver_dcu_FF.spef] w]
set skipping 0
set dropped 0
while {[gets $input line] >= 0} {
  if {!$dropped && [string match {\*D_NET *} $line]} {
    set skipping 1
    set dropped 1
  }
  if {!$skipping} {
    puts $output $line
  } elseif {$line eq "*END"} {
    set skipping 0
  }
}
close $input
close $output
