source flow/common/open.tcl

read_db $::env(BUILD)/results/5_1_grt.odb
set reports $::env(BUILD)/reports
file mkdir $reports

# DETAILED ROUTE
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -output_drc $reports/5_route_drc.rpt -verbose 1

# CHECKS
check_antennas -report_file $reports/5_route_antennas.rpt
if {![design_is_routed]} {
  error "the top has unrouted nets"
}

write_stage $::env(BUILD)/results/5_route.odb
