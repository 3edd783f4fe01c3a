# COMPACT DERIVATIVE
# Read after flow/eco_settings.tcl when LAYOUT_VARIANT is compact.

# RESET REMOVAL IN SHIFT
# Release 1.2 met the removal of rst_n at the core reset synchronizer in shift at FF by 4.3 ps.
# The shift check listed it only below 8 ps in the flow's own extraction, which reads that
# removal up to 8 ps above sign-off's, so it was never delayed. The check here lists every
# endpoint below the target with that gap and 8 ps more, and the repair brings each to it.
set shift_check_gap 16             ;# ps
set shift_extraction_gap 16        ;# ps
