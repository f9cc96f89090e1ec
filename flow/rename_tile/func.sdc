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
# The register numbers and valids come straight from the top's D register and
# take 0.45 of the period across the spine. The new entries and the checkpoint
# ID pass through stage A's tag select and take 0.60.
# The minimum delays are the earliest arrivals that the top delivers, less
# the margin for its port register skew and a rebuild, from the plan's tile
# budgets. The register numbers and valids have none left and stay at 0.
set group_fields [get_ports {grp_valid grp_load grp_src_valid* grp_src_reg* grp_dst_valid* grp_dst_reg* grp_checkpoint}]
set_input_delay {*}$outside -max 500 $group_fields
set_input_delay {*}$outside -min 0 $group_fields

set stage_a_results [get_ports {grp_dst_entry* grp_checkpoint_id*}]
set_input_delay {*}$outside -max 667 $stage_a_results
set_input_delay {*}$outside -min 14 $stage_a_results

# FLUSH AND COMMITS
# The top's flush, retire and hold registers drive these across the spine.
set_input_delay {*}$outside -max 333 [get_ports {restore_* commit_* class_active}]
set_input_delay {*}$outside -min 0 [get_ports {restore_* commit_* class_active}]

# RESET AND TILE NUMBER
# rst_n comes from the top's reset synchronizer across the spine. tile_id is
# tied off at the top but feeds the ownership compares as data, so it is timed
# like the other spine inputs rather than held by case analysis.
set_input_delay {*}$outside -max 333 [get_ports rst_n]
set_input_delay {*}$outside -min 52 [get_ports rst_n]
set_input_delay {*}$outside -max 333 [get_ports tile_id*]
set_input_delay {*}$outside -min 0 [get_ports tile_id*]

# RESULTS TO STAGE M
# The top's merge and its dispatch queue write take 0.60 of the period.
set_output_delay {*}$outside -max 667 [get_ports res_*]
set_output_delay {*}$outside -min 0 [get_ports res_*]

# SCAN
set_input_delay {*}$outside -max 555 [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max 555 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
