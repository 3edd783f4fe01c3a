# Abstract without its pix_sof pin
set checks block-SS
set text [read_view skiver_dcu.lef]
if {![regsub {\n  PIN pix_sof\n.*?\n  END pix_sof\n} $text "\n" text]} {
  error "no pix_sof pin in the abstract"
}
write_view skiver_dcu.lef $text
