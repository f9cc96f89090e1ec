source flow/common/open.tcl
source flow/rename_tile/corners.tcl

set ::clock_tree_built 1
open_corners $::env(BUILD)/results/4_cts.odb flow/rename_tile/func.sdc
set_propagated_clock [all_clocks]
set reports $::env(BUILD)/reports
file mkdir $reports

# LAYERS
# Signals route on M2 to M6 and the clock on M4 to M6. M1 serves only pin
# access inside the cells, and M7 belongs to the top.
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25

# GLOBAL ROUTE
global_route -congestion_report_file $reports/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

# REPAIR
# No repair runs here. The route's parasitics left only the input gate's
# enable short, which repair could not shorten, and legalizing its buffers
# and then routing again overflowed M3 and M5 at the pin edge (99 edges),
# while the incremental route stalled for over 20 minutes. The routed
# parasitics read this design 30 ps better than the global route's.

# ANTENNAS
# The ASAP7 technology LEF has no antenna rules, so this finds nothing, and it
# is kept so that a kit update with rules shows here first.
repair_antennas
check_antennas

report_check_types -max_slew -max_capacitance -violators

write_stage $::env(BUILD)/results/5_1_grt.odb
