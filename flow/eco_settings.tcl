# ECO SETTINGS
# Read by the ECO's shift-mode check and by its repair. The ECO runs where the routed design is
# below eco_hold_margin (closure.tcl), and repairs hold to eco_route_hold_loss beyond it: the
# repair's estimates of its own new wires were up to 7 ps kind to hold against the routed result.
set eco_route_hold_loss 5          ;# ps
set shift_delay_buffer BUFx2_ASAP7_75t_L
set shift_buffer_delay 7           ;# ps at the fast corner, routed, counted low
set shift_extraction_gap 8         ;# ps, the sign-off extraction read the rst_n removal this much lower at FF
set shift_check_gap 0              ;# ps, added to the shift check's target

# A derivative layout may change the settings above (settings.tcl).
variant_settings eco_settings
