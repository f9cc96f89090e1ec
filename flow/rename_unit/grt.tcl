source flow/common/open.tcl
source flow/rename_unit/corners.tcl

set ::clock_tree_built 1
open_corners $::env(BUILD)/results/4_cts.odb flow/rename_unit/func.sdc
set_propagated_clock [all_clocks]
set reports $::env(BUILD)/reports
file mkdir $reports

# LAYERS
# Signals route on M2 to M7 and the clock on M4 to M7. M1 serves only pin
# access inside the cells, and M8 and M9 carry the grid alone.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# GLOBAL ROUTE
global_route -congestion_report_file $reports/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -violators

# REPAIR
# No repair runs here. The global route's parasitics gave -906.7 ps of setup
# and slews of up to 2.2 ns at the merge columns, and repair_design on them
# reported no progress on 50,536 nets in 13 minutes, with or without
# incremental routing. The misses are repaired in the ECO stage on the
# extracted parasitics of the routed wires.

# ANTENNAS
# The ASAP7 technology LEF has no antenna rules, so this finds nothing, and it
# is kept so that a kit update with rules shows here first.
repair_antennas
check_antennas

write_stage $::env(BUILD)/results/5_1_grt.odb
