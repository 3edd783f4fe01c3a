# ECO 1
# Saturating drop and truncation counters, and a later clock for the early collar registers of
# the first two level-0 banks. The ECO starts from the frozen design's final database.
set eco_base_odb build/flow/6_final.odb
set eco_dir build/eco/flow
set eco_synth_netlist $eco_dir/1_synth.v
set eco_cone_file $eco_dir/7_0_cone.tcl
set eco_prefix eco1_
set eco_registers {u_regs.frames_dropped* u_regs.frames_truncated*}
set eco_sequential_masters {^(DFF|SDF|DHL|DLL|ICG|ASYNC)}

# CLOCK LEAD
set eco_lead_macros {u_l0_bank_0.u_macro u_l0_bank_1.u_macro}
set eco_lead_min 25.0              ;# ps at FF, clock pin ahead of the earliest collar register
set eco_lead_margin 2.0            ;# ps, for the new buffers' own wires
set eco_lead_sizes {
  BUFx12_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx5_ASAP7_75t_L
  BUFx4f_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx2_ASAP7_75t_L
}

# DERIVATIVE LAYOUT
# A derivative that routes its repair with the ECO's route stage names its own report folder here.
variant_settings eco1_settings
