# ECO 2
# Read after flow/eco1_settings.tcl when LAYOUT_VARIANT is eco2. The repair of the BIST entry
# changes the next state of four registers: the flush position that dcu_pixel_in sends, and the
# back-projection's accept, which loads its first valid stage and the read enables of both ray
# tables through their collars. Their fan-in cones are taken from the repaired RTL's netlist onto
# the final database of ECO 1. No clock changes.
set eco_base_odb build/eco/flow/7_final.odb
set eco_dir build/eco2/flow
set eco_synth_netlist $eco_dir/1_synth.v
set eco_cone_file $eco_dir/7_0_cone.tcl
set eco_prefix eco2_
# Patterns of string match on the names in the database, which keep the escapes of the bit
# index, so each pattern stands in braces of its own.
set eco_registers [list \
  {u_pixel_in.px_valid$*} \
  {u_backproj.valid_pipe\\\[1\\\]$*} \
  {u_ray_col_collar.request_ce$*} \
  {u_ray_row_collar.request_ce$*} \
]
set eco_lead_macros {}

# The repaired functional constraints leave bist_en free, so the repair holds only test_mode by
# case analysis where it restores it, and times the budget of bist_en.
set eco_case_ports {test_mode}
