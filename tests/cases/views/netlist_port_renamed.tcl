# Netlist whose pix_sof port is named pix_start, against the abstract and the constraints
set checks {block-SS timing-SS-mbist}
set text [read_view skiver_dcu.v]
if {![regsub -all {\mpix_sof\M} $text pix_start text]} {
  error "no pix_sof in the netlist"
}
write_view skiver_dcu.v $text
