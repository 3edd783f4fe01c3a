source flow/settings.tcl
source flow/procs.tcl
source flow/closure.tcl
load_stage $build_dir/5_4_eco_finish.odb 0

# FILL
# Timing repair used SLVT cells, whose implant needs fillers of its own flavor.
lappend filler_cells FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL
filler_placement $filler_cells
check_placement -verbose
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

write_stage 6_final
write_def $build_dir/6_final.def
