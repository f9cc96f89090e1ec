source flow/common/open.tcl
source flow/rename_unit/corners.tcl
source flow/rename_unit/clock.tcl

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

# The SDC is read again on the routes' parasitics, here and before timing
# repair, so that the port budgets count from the register that sign-off
# would take as the mean. Read on the tree's database without wires, it took
# another register, and repair worked to budgets that sign-off does not use.
read_sdc_after_tree flow/rename_unit/func.sdc
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -violators

# CLOCK TREE NETS
# These edits ran in the ECO at first, where the new nets had no extracted
# parasitics, so that its hold repair saw the split registers' clock without
# wire and sign-off then read -25.3 ps at the retire inputs. They now run on
# the global route's parasitics, ahead of every repair, inside the first
# incremental route so that their nets are routed again with the repair's.
# One buffer of the ungated registers' tree drove ten leaf buffers from the
# east end of their 100 x 60 um spread, with 480 to 510 ps of slew at their
# inputs at WC after global route and 140 ps between the arrivals at its
# nearest and farthest registers. Split, the slews were 29 to 70 ps and the
# arrivals within 28 ps, 78 ps earlier on average, which cost 8 ps of
# setup and gave 1.4 ps of hold at global route before repair.
global_route -start_incremental
set edited 0
foreach net [slow_tree_nets 250.0] {
  split_tree_net $net
  incr edited
}

# CLOCK LEAVES
# A few leaf buffers of the tree sit at one end of their registers (slot 5
# of the retire register is driven from x = 257 um, its registers reach back
# to 199 um), which gave 135 ps of clock slew at TC with placement
# parasitics, against sign-off's 60 ps. A buffer whose registers see more
# than 60 ps at WC moves to their centroid.
set slow {}
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin slew_max_rise] > 60.0} {
    set net [[sta::sta_to_db_pin $pin] getNet]
    set driver [[$net getFirstOutput] getInst]
    if {[regexp {^BUF} [[$driver getMaster] getName]]} {
      dict set slow [$driver getName] $driver
    }
  }
}
foreach driver [dict values $slow] {
  set loads [lmap iterm [net_loads [[$driver findITerm Y] getNet]] {$iterm getInst}]
  $driver setLocation {*}[centroid $loads]
  incr edited
}
utl::info FLW 34 "Moved [dict size $slow] clock buffers to their registers' centroid."

# After these edits the electrical repair stopped with inconsistent
# parasitics (EST-0104) on the incremental route's parasitics, even with the
# edited nets legalized and routed. A full route from the legalized
# placement cleared it, so an edit is followed by one.
if {$edited} {
  detailed_placement
  global_route -end_incremental
  global_route
  estimate_parasitics -global_routing
  global_route -start_incremental
}

# REPAIR
# The global route's parasitics on the 75 um spine read -82.7 ps of setup,
# -54.1 ps of hold and slews of about 770 ps on the scan enable's branches
# (make rename_unit-grt at the spine's widening). Repair runs in the order of
# the stock flow: slew and capacitance, legalize, route the touched nets;
# then setup and hold on the routes' parasitics, legalize, route again.
# scan_en is free for the electrical repair, as in placement, since with its
# case value set the repair skips its net. Hold keeps 10 ps in hand, since the
# tiles' views read hold 4 to 6 ps better than flat timing. Setup keeps 10 ps,
# since the second incremental route took 21 ps from a 5 ps margin, and is
# repaired again after hold.
# No wire runs more than 100 um without a buffer. Placement buffered the
# scan ports' nets to the far tiles every 150 um or so on its estimate, and
# on the global routes their buffers' inputs saw 166 to 219 ps of slew and
# 54 to 72 ps of wire delay each: scan_in[14] to u_tile_7 read -30.53 ps
# after repair, which timing repair did not mend. With the limit the repair
# added 2,867 buffers on 2,666 nets and the stage ended at +2.95 ps of setup
# and +5.61 ps of hold (build integ, 1,924 s against 764 s).
free_scan_enable
repair_design -slew_margin 10 -max_wire_length 100
set_case_analysis 0 [get_ports scan_en]
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_design.rpt
estimate_parasitics -global_routing
read_sdc_after_tree flow/rename_unit/func.sdc
repair_timing -setup -setup_margin 10 -skip_buffer_removal
repair_timing -hold -hold_margin 10 -setup_margin 0 -max_buffer_percent 20
repair_timing -setup -setup_margin 10 -skip_buffer_removal
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_timing.rpt
estimate_parasitics -global_routing
puts "after repair"
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -violators
report_checks -path_delay min -format end -group_path_count 10
report_checks -path_delay max -format end -group_path_count 10

# ANTENNAS
# The ASAP7 technology LEF has no antenna rules, so this finds nothing, and it
# is kept so that a kit update with rules shows here first.
repair_antennas
check_antennas

write_stage $::env(BUILD)/results/5_1_grt.odb
