# CLOCK
create_clock -name clk -period 1111 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# Shift is off in functional mode, so the scan muxes and the clock gates'
# test enables pass only functional data.
set_case_analysis 0 [get_ports scan_en]

# LOADS AND DRIVERS
set_load 3 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# GROUP FROM STAGE A
# Stage A and the broadcast across the spine take 0.60 of the period.
set_input_delay {*}$outside -max 667 [get_ports grp_*]
set_input_delay {*}$outside -min 0 [get_ports grp_*]

# FLUSH AND COMMITS
# The top's flush and retire registers drive these across the spine.
set_input_delay {*}$outside -max 333 [get_ports {restore_* commit_*}]
set_input_delay {*}$outside -min 0 [get_ports {restore_* commit_*}]

# RESET AND TILE NUMBER
# rst_n comes from the top's reset synchronizer across the spine. tile_id is
# tied off at the top but feeds the ownership compares as data, so it is timed
# like the other spine inputs rather than held by case analysis.
set_input_delay {*}$outside -max 333 [get_ports {rst_n tile_id*}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n tile_id*}]

# RESULTS TO STAGE M
# The top's merge and its dispatch queue write take 0.60 of the period.
set_output_delay {*}$outside -max 667 [get_ports res_*]
set_output_delay {*}$outside -min 0 [get_ports res_*]

# SCAN
set_input_delay {*}$outside -max 555 [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max 555 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
