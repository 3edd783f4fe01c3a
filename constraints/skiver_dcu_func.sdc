source constraints/skiver_dcu_common.sdc

# CORE CLOCK
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# CONTROL CLOCK
create_clock -name ctl_clk -period 5000 [get_ports ctl_clk]
set_clock_uncertainty -setup 30 [get_clocks ctl_clk]
set_clock_uncertainty -hold 10 [get_clocks ctl_clk]

# MODE
# Functional mode holds scan, the reset bypass and the BIST muxes off.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports bist_en]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set control_edge [at_mean_arrival ctl_clk]

# pixel input, west
set_input_delay {*}$core_edge -max 380 $pixel_inputs
set_input_delay {*}$core_edge -min 0 $pixel_inputs

# map output, east
set_output_delay {*}$core_edge -max 470 $map_outputs
set_output_delay {*}$core_edge -min 0 $map_outputs

# BIST control, south
set_input_delay {*}$core_edge -max 425 $bist_inputs
set_input_delay {*}$core_edge -min 0 $bist_inputs
set_output_delay {*}$core_edge -max 425 $bist_outputs
set_output_delay {*}$core_edge -min 0 $bist_outputs

# register port, south
set_input_delay {*}$control_edge -max 2250 $register_inputs
set_input_delay {*}$control_edge -min 0 $register_inputs
set_output_delay {*}$control_edge -max 2250 $register_outputs
set_output_delay {*}$control_edge -min 0 $register_outputs

# scan and test, south
set_input_delay {*}$core_edge -max 4000 $test_inputs
set_input_delay {*}$core_edge -min 0 $test_inputs
set_output_delay {*}$core_edge -max 4000 $scan_outputs
set_output_delay {*}$core_edge -min 0 $scan_outputs

# With scan_en low no scan flop selects its scan input, so scan_in reaches no state. The
# libraries' scan-input checks are unconditional, so the 4 ns tester budget is bounded by the
# control period here rather than timed at the core period. Hold stays timed.
set_max_delay 5000 -ignore_clock_latency -from [get_ports scan_in[*]]

# REGISTER BRIDGE
# The bridge passes its request and acknowledge levels through two-flop synchronizers, and holds
# address and data stable while a level is up. Bound every path between the asynchronous clocks
# to one core period, clock latency aside, and drop the hold check.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks ctl_clk] -to [get_clocks clk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ctl_clk]
set_false_path -hold -from [get_clocks ctl_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ctl_clk]

# RESETS
# rst_n and ctl_rst_n are asserted asynchronously and released through each domain's reset
# synchronizer. Bound their wires to one core period and drop the hold check.
set_max_delay $clk_period -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs
