# Layout cut off after its first megabyte
set checks gds
set input [open [original skiver_dcu.gds] rb]
set output [open [replace skiver_dcu.gds] wb]
fcopy $input $output -size 1000000
close $input
close $output
