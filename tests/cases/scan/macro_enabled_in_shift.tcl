# The ce_in pin of prev_row is driven from scan_en in place of its collar, so the macro is
# enabled in every shift cycle.
set macro ""
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] isBlock] && [string match *prev_row* [$inst getName]]} {
    set macro $inst
  }
}
if {$macro eq ""} {
  error "no prev_row macro"
}
[$macro findITerm ce_in] disconnect
[$macro findITerm ce_in] connect [[[block] findBTerm scan_en] getNet]
puts "prev_row macro [$macro getName]: ce_in on scan_en"
