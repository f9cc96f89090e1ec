source flow/common/open.tcl
source flow/rename_unit/corners.tcl
source flow/rename_unit/clock.tcl

# Reports the final database at one corner, with the extracted parasitics and
# the functional SDC as sign-off reads them.
set corner $::env(CORNER)
set results $::env(BUILD)/results
read_db $results/6_final.odb
read_libraries $corner
read_liberty [tile_view $corner]
read_spef $results/6_final.spef
set ::clock_tree_built 1
read_sdc flow/rename_unit/func.sdc
read_spef $results/6_final.spef

set report $::env(REPORT)
file mkdir [file dirname $report]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# CELLS
set cells 0
set hold_buffers 0
set area 0.0
set fill_area 0.0
set tiles {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend tiles $inst
    continue
  }
  set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
  switch -glob [$master getName] {
    TAPCELL* { continue }
    FILLER* {
      set fill_area [expr {$fill_area + $cell_area}]
      continue
    }
  }
  if {[string match hold* [$inst getName]]} {
    incr hold_buffers
  }
  incr cells
  set area [expr {$area + $cell_area}]
}
set tiles [lmap name [lsort -dictionary [lmap tile $tiles {$tile getName}]] {$block findInst $name}]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]
set tile_area 0.0
foreach tile $tiles {
  set box [$tile getBBox]
  set tile_area [expr {$tile_area + double([$box getDX]) * [$box getDY] / $units / $units}]
}
set free_area [expr {$core_area - $tile_area}]

# CLOCK PINS
set latencies {}
set worst_slew 0.0
foreach pin [all_registers -clock_pins] {
  if {[get_property [$pin instance] ref_name] eq "rename_tile"} {
    continue
  }
  lappend latencies [get_property $pin arrival_max_rise]
  set slew [get_property $pin slew_max_rise]
  if {$slew > $worst_slew} {
    set worst_slew $slew
  }
}
set latencies [lsort -real $latencies]

utl::redirectFileBegin $report
puts "Database $results/6_final.odb, parasitics $results/6_final.spef"
puts "Corner $corner, constraints flow/rename_unit/func.sdc, tile view [tile_view $corner]"
puts ""
puts "CELLS"
puts [format "%-36s %8d" "cells (tiles, taps and fill aside)" $cells]
puts [format "%-36s %8d" "hold buffers" $hold_buffers]
puts [format "%-36s %8.1f um2" "cell area" $area]
puts [format "%-36s %8.1f %%" "utilization outside the tiles" [expr {100.0 * $area / $free_area}]]
puts [format "%-36s %8.1f %%" "utilization with fill" [expr {100.0 * ($area + $fill_area) / $free_area}]]
puts ""
puts "CLOCK"
puts [format "%-36s %8.1f ps" "mean arrival at clk registers" [mean_clock_arrival clk]]
puts [format "%-36s %8.1f ps" "mean arrival at axi_clk registers" [mean_clock_arrival axi_clk]]
puts [format "%-36s %8.1f ps" "tile insertion from the view" [tile_insertion $corner]]
sta::worst_slack_cmd max
foreach tile $tiles {
  set arrival [dict get [::clock_arrival::at_vertex [lindex [[get_pins [$tile getName]/clk] vertices] 0] rise] clk]
  set arrival [expr {[sta::time_sta_ui [lindex [dict values $arrival] 0]] + [tile_insertion $corner]}]
  puts [format "%-36s %8.1f ps" "[$tile getName] registers" $arrival]
}
puts [format "%-36s %8.1f ps" "earliest register" [lindex $latencies 0]]
puts [format "%-36s %8.1f ps" "latest register" [lindex $latencies end]]
puts [format "%-36s %8.1f ps" "worst slew at a clock pin" $worst_slew]
report_clock_skew -digits 1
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
puts ""
puts "SETUP ENDPOINTS"
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
puts ""
puts "HOLD ENDPOINTS"
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
puts ""
puts "SETUP PATH"
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1
puts ""
puts "HOLD PATH"
report_checks -path_delay min -format full_clock_expanded -digits 1

utl::redirectFileEnd

utl::info FLW 7 "Wrote $report."
