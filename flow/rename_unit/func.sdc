# CLOCKS
create_clock -name clk -period 1111 [get_ports clk]
create_clock -name axi_clk -period 2222 -waveform {0 1111} [get_ports axi_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# The chip brings clk and axi_clk to the block on separate routes, so paths
# between them also carry the 10 ps of skew allowed between the two pins.
set_clock_uncertainty -setup 40 -from [get_clocks clk] -to [get_clocks axi_clk]
set_clock_uncertainty -setup 40 -from [get_clocks axi_clk] -to [get_clocks clk]
set_clock_uncertainty -hold 18 -from [get_clocks clk] -to [get_clocks axi_clk]
set_clock_uncertainty -hold 18 -from [get_clocks axi_clk] -to [get_clocks clk]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 3 [all_outputs]

# MODE
# Shift is off in the functional mode: scan muxes select D and clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

source /opt/signoff/sdc.tcl

# CLK PORTS
set core_outside [at_mean_arrival clk]

set decode_inputs [get_ports -filter "direction == input" dec_*]
set decode_outputs [get_ports -filter "direction == output" dec_*]
set_input_delay {*}$core_outside -max 720 $decode_inputs
set_input_delay {*}$core_outside -min 0 $decode_inputs
set_output_delay {*}$core_outside -max 720 $decode_outputs
set_output_delay {*}$core_outside -min 0 $decode_outputs

set dispatch_inputs [get_ports -filter "direction == input" dispatch_*]
set dispatch_outputs [get_ports -filter "direction == output" dispatch_*]
set_input_delay {*}$core_outside -max 450 $dispatch_inputs
set_input_delay {*}$core_outside -min 0 $dispatch_inputs
set_output_delay {*}$core_outside -max 450 $dispatch_outputs
set_output_delay {*}$core_outside -min 0 $dispatch_outputs

set_input_delay {*}$core_outside -max 500 [get_ports retire_*]
set_input_delay {*}$core_outside -min 0 [get_ports retire_*]

set_input_delay {*}$core_outside -max 450 [get_ports flush_*]
set_input_delay {*}$core_outside -min 0 [get_ports flush_*]

set core_scan_inputs [get_ports -filter {full_name != scan_in[21]} scan_in*]
set core_scan_outputs [get_ports -filter {full_name != scan_out[21]} scan_out*]
set_input_delay {*}$core_outside -max 555.5 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max 555.5 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs

# AXI_CLK PORTS
set axi_outside [at_mean_arrival axi_clk]

set axi_inputs [get_ports -filter "direction == input" s_axi_*]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set_input_delay {*}$axi_outside -max 1111 $axi_inputs
set_input_delay {*}$axi_outside -min 0 $axi_inputs
set_output_delay {*}$axi_outside -max 1111 $axi_outputs
set_output_delay {*}$axi_outside -min 0 $axi_outputs

set_input_delay {*}$axi_outside -max 1111 [get_ports {scan_in[21]}]
set_input_delay {*}$axi_outside -min 0 [get_ports {scan_in[21]}]
set_output_delay {*}$axi_outside -max 1111 [get_ports {scan_out[21]}]
set_output_delay {*}$axi_outside -min 0 [get_ports {scan_out[21]}]

# ASYNCHRONOUS RESETS
# rst_n reaches only the first stage of its clk synchronizer, so the path is
# bounded to one clk period, with clock latency left out, and has no hold check.
set_max_delay 1111 -ignore_clock_latency -from [get_ports rst_n]
# No hold relation at the rst_n synchronizer: the input is asynchronous to clk.
set_false_path -hold -from [get_ports rst_n]

# axi_rst_n reaches only the first stage of its axi_clk synchronizer, so the path
# is bounded like rst_n, to one clk period, and has no hold check.
set_max_delay 1111 -ignore_clock_latency -from [get_ports axi_rst_n]
# No hold relation at the axi_rst_n synchronizer: the input is asynchronous to axi_clk.
set_false_path -hold -from [get_ports axi_rst_n]
