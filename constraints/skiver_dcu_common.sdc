# CORE PERIOD
# The period of clk in func and mbist, in ps. The speed grade names its own period in the
# environment variable DCU_CLK_PERIOD_PS; without it the period is that of releases 1.1 to 1.3.
# The bounds of one core period on the crossings and reset inputs follow it.
set clk_period 943
if {[info exists ::env(DCU_CLK_PERIOD_PS)]} {
  set clk_period $::env(DCU_CLK_PERIOD_PS)
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5.0 [all_outputs]                 ;# fF, the unit of the ASAP7 cell libraries

# ON-CHIP VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM models have a typical view only, so their own delays carry twice the margin.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram*]

# PORT GROUPS
set pixel_inputs [get_ports pix_*]
set map_outputs [get_ports map_*]
set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set bist_inputs [get_ports {bist_en bist_start}]
set bist_outputs [get_ports {bist_done bist_fail[*]}]
set test_inputs [get_ports {scan_en test_mode scan_in[*]}]
set scan_outputs [get_ports scan_out[*]]
set reset_inputs [get_ports {rst_n ctl_rst_n}]
