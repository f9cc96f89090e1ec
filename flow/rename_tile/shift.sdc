# CLOCK
create_clock -name scan_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# Shift holds every scan mux on its scan input and opens every clock gate
# through its test enable.
set_case_analysis 1 [get_ports scan_en]

# LOADS AND DRIVERS
set_load 3 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]

# PORTS
# The top launches the new entries, the checkpoint ID and rst_n from the same
# registers on the same tree in shift, so these keep their functional
# minimum delays.
set inputs [get_ports {grp_valid grp_load grp_src_valid* grp_src_reg* grp_dst_valid* grp_dst_reg* grp_checkpoint
  restore_* commit_* class_active tile_id* scan_en scan_in*}]
set_input_delay {*}$outside -max 5000 $inputs
set_input_delay {*}$outside -min 0 $inputs

set stage_a_results [get_ports {grp_dst_entry* grp_checkpoint_id*}]
set_input_delay {*}$outside -max 5000 $stage_a_results
set_input_delay {*}$outside -min 14 $stage_a_results

set_input_delay {*}$outside -max 5000 [get_ports rst_n]
set_input_delay {*}$outside -min 52 [get_ports rst_n]

set_output_delay {*}$outside -max 5000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
