# ECO 2
# Read after flow/eco_settings.tcl when LAYOUT_VARIANT is eco2. ECO 2 repairs with the settings of
# ECO 1.
