# CLOCKS
# One tester clock drives both clock ports during shift.
create_clock -name scan_clk -period 10000 [get_ports {clk axi_clk}]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 3 [all_outputs]

# MODE
# Shift mode: every scan mux selects SI and every clock gate is held open.
set_case_analysis 1 [get_ports scan_en]

source /opt/signoff/sdc.tcl

# SCAN_CLK PORTS
set scan_outside [at_mean_arrival scan_clk]

set clocked_inputs [get_ports -filter "direction == input" {dec_* dispatch_* retire_* flush_* s_axi_* scan_in*}]
set_input_delay {*}$scan_outside -max 5000 $clocked_inputs
set_input_delay {*}$scan_outside -min 0 $clocked_inputs
set_output_delay {*}$scan_outside -max 5000 [all_outputs]
set_output_delay {*}$scan_outside -min 0 [all_outputs]

# ASYNCHRONOUS RESETS
# rst_n reaches only the first stage of its synchronizer, so the path is
# bounded to one clk period, with clock latency left out, and has no hold check.
set_max_delay 1111 -ignore_clock_latency -from [get_ports rst_n]
# No hold relation at the rst_n synchronizer: the input is asynchronous to the clock.
set_false_path -hold -from [get_ports rst_n]

# axi_rst_n is bounded and left without a hold check for the same reason as rst_n.
set_max_delay 1111 -ignore_clock_latency -from [get_ports axi_rst_n]
# No hold relation at the axi_rst_n synchronizer: the input is asynchronous to the clock.
set_false_path -hold -from [get_ports axi_rst_n]
