# SS parasitics cut off halfway through the nets
set checks timing-SS-func
set input [open [original skiver_dcu_SS.spef] rb]
set output [open [replace skiver_dcu_SS.spef] wb]
fcopy $input $output -size [expr {[file size [original skiver_dcu_SS.spef]] / 2}]
close $input
close $output
