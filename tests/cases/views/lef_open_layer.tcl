# Abstract without its M5 obstruction, which would let the top route over the block on M5
set checks block-TT
set text [read_view skiver_dcu.lef]
if {![regsub {\n    LAYER M5 ;\n     RECT [^\n]*\n(?=    LAYER)} $text "\n" text]} {
  error "no M5 obstruction in the abstract"
}
write_view skiver_dcu.lef $text
