# Functional constraints without the output delays of the map port
set checks timing-SS-func
set text [read_view skiver_dcu_func.sdc]
set lines [lsearch -all -inline -not -regexp [split $text \n] {^set_output_delay .*map_data}]
if {[llength $lines] == [llength [split $text \n]]} {
  error "no map_data output delay in the func constraints"
}
write_view skiver_dcu_func.sdc [join $lines \n]
