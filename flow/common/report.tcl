source flow/common/open.tcl

# Reports a stage's database at one corner in a session of its own, with the
# mode's SDC as committed.
set corner $::env(CORNER)
open_stage $::env(DATABASE) $corner $::env(SDC)
estimate_parasitics -placement

set report $::env(REPORT)
file mkdir [file dirname $report]
set block [ord::get_db_block]

# CELLS
set counts [dict create all 0 sequential 0 clock_gate 0 buffer 0 inverter 0 tap 0 slvt 0]
set area 0.0
set units [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[string match TAPCELL* $name]} {
    dict incr counts tap
    continue
  }
  dict incr counts all
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
  switch -glob $name {
    SDF* - DFF* { dict incr counts sequential }
    ICG* { dict incr counts clock_gate }
    BUF* - HB* { dict incr counts buffer }
    INV* { dict incr counts inverter }
  }
  if {[string match *_SL $name]} {
    dict incr counts slvt
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]

utl::redirectFileBegin $report
puts "Database $::env(DATABASE)"
puts "Corner $corner, constraints $::env(SDC)"
puts ""
puts "CELLS"
puts [format "%-28s %8d" "cells (taps aside)" [dict get $counts all]]
puts [format "%-28s %8d" "registers" [dict get $counts sequential]]
puts [format "%-28s %8d" "clock gates" [dict get $counts clock_gate]]
puts [format "%-28s %8d" "buffers" [dict get $counts buffer]]
puts [format "%-28s %8d" "inverters" [dict get $counts inverter]]
puts [format "%-28s %8d" "taps" [dict get $counts tap]]
puts [format "%-28s %8.1f %%" "SLVT share" [expr {100.0 * [dict get $counts slvt] / [dict get $counts all]}]]
puts [format "%-28s %8.1f um2" "cell area (taps aside)" $area]
puts [format "%-28s %8.1f um2" "core area" $core_area]
puts [format "%-28s %8.1f %%" "utilization (taps aside)" [expr {100.0 * $area / $core_area}]]
puts ""
puts "SLACK"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
puts ""
puts "CHECKS"
set constrained [check_setup]
puts "check_setup: [expr {$constrained ? "clean" : "problems listed above"}]"
puts "max slew violations: [sta::max_slew_violation_count]"
puts "max capacitance violations: [sta::max_capacitance_violation_count]"
report_check_types -max_fanout -violators
puts ""
puts "SETUP BY BOUNDARY"
set inputs [all_inputs -no_clocks]
set starts [all_registers -clock_pins]
set ends [all_registers -data_pins]
puts "Inputs to registers and clock gates"
report_checks -path_delay max -from $inputs -group_path_count 3 -format end -digits 1
puts "Registers to registers and clock gates"
report_checks -path_delay max -from $starts -group_path_count 3 -format end -digits 1
puts "Registers to outputs"
report_checks -path_delay max -to [all_outputs] -group_path_count 3 -format end -digits 1
puts ""
puts "SETUP PATHS"
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1
puts ""
puts "HOLD PATHS"
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1

# ROUTING ESTIMATE
# Before routing, a global route gives the congestion and the slack with its
# parasitics, at the platform's derating of 0.25 on every layer.
if {[info exists ::env(ROUTING_LAYERS)]} {
  lassign [split $::env(ROUTING_LAYERS) -] bottom top
  set_global_routing_layer_adjustment $bottom-$top 0.25
  set_routing_layers -signal $bottom-$top -clock M4-$top
  puts ""
  puts "GLOBAL ROUTE"
  global_route -allow_congestion -verbose
  estimate_parasitics -global_routing
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  report_checks -path_delay max -group_path_count 5 -format end -digits 1
}
utl::redirectFileEnd

if {!$constrained} {
  error "check_setup found unconstrained or unclocked paths, see $report"
}

utl::info FLW 5 "Wrote $report."
