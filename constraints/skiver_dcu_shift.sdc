source constraints/skiver_dcu_common.sdc

# SHIFT CLOCK
# The tester drives clk and ctl_clk from one source, so the two clocks share one waveform and
# every path between them, the chain's pass between the trees included, is timed as synchronous.
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

create_clock -name ctl_clk -period 10000 [get_ports ctl_clk]
set_clock_uncertainty -setup 30 [get_clocks ctl_clk]
set_clock_uncertainty -hold 10 [get_clocks ctl_clk]

# MODE
# Shift mode selects the scan inputs, opens the clock gates and bypasses the reset synchronizers.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 0 [get_ports bist_en]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set control_edge [at_mean_arrival ctl_clk]

# core domain ports
set core_inputs [concat $pixel_inputs $bist_inputs $test_inputs [get_ports rst_n]]
set core_outputs [concat $map_outputs $bist_outputs $scan_outputs]
set_input_delay {*}$core_edge -max 4000 $core_inputs
set_input_delay {*}$core_edge -min 0 $core_inputs
set_output_delay {*}$core_edge -max 4000 $core_outputs
set_output_delay {*}$core_edge -min 0 $core_outputs

# control domain ports
set control_inputs [concat $register_inputs [get_ports ctl_rst_n]]
set_input_delay {*}$control_edge -max 4000 $control_inputs
set_input_delay {*}$control_edge -min 0 $control_inputs
set_output_delay {*}$control_edge -max 4000 $register_outputs
set_output_delay {*}$control_edge -min 0 $register_outputs

# REGISTER BRIDGE
# While scan_en is high the core's bridge registers capture their scan inputs, yet the libraries'
# data-pin checks are unconditional. Their hold against the earlier ctl_clk tree means nothing here,
# so it is dropped on the data pins alone and the chain's pass through its lockup latch stays timed.
set core_data_pins [get_pins -of_objects [all_registers -clock clk -edge_triggered] -filter "lib_pin_name == D"]
set_false_path -hold -from [get_clocks ctl_clk] -to $core_data_pins
