source flow/common/open.tcl
source flow/rename_unit/corners.tcl
source flow/rename_unit/clock.tcl

set ::clock_tree_built 1
# Each round reads the routed database that the round before left, with
# its extracted parasitics, and writes the next.
set input $::env(BUILD)/results/$::env(ECO_INPUT)
set output $::env(BUILD)/results/$::env(ECO_OUTPUT)
open_corners $input.odb flow/rename_unit/func.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set reports $::env(BUILD)/reports
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# PARASITICS
# The routed wires' parasitics come from a session of their own, so that the
# repair below starts from the same figures as sign-off.
foreach corner {WC BC} {
  read_spef -corner $corner $input.spef
}
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -violators

# EDITS
# The placement and size of every cell is recorded, so that the nets of cells
# that the edits add, resize or move can be found afterwards.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
}
global_route -start_incremental

# REPAIR
# Buffer removal crashes the resizer on extracted parasitics, so setup repair
# runs without it. Hold buffers that drive long nets to the tiles and to the
# scan outputs broke the slew limit after the tree stage, so the electrical
# repair runs again after hold.
# scan_en is free for the electrical repairs, since with its case value set
# they skip its net, and the counter clock gates' scan enable pins in
# u_axi_regs read 335 ps of slew after the first detailed route. The first
# round keeps 20 ps of hold in hand, since flat timing read the retire
# inputs' hold 10 ps worse than sign-off did. Its new buffers have no wires
# while it repairs, and the retire inputs lost 24 ps of hold at BC once they
# were routed, so a second round repairs what is left on the routed wires.
# The second round keeps 30 ps of setup in hand, because flat timing read
# paths into the tiles' pins 13 to 21 ps worse than the tiles' views did
# after the first round.
# It also keeps 15% of slew in hand, since the first round's detailed route
# left 24 scan enable and logic pins up to 347 ps against 320 ps.
limit_tile_inputs
free_scan_enable
repair_design -slew_margin $::env(ECO_SLEW_MARGIN)
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffer_removal
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0
free_scan_enable
repair_design -slew_margin $::env(ECO_SLEW_MARGIN)
set_case_analysis 0 [get_ports scan_en]

# Cells that the edits left alone are locked while the new and resized ones
# are legalized, so that their wires stay.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
global_connect

# ROUTE
# Every net on a cell that was added, resized or moved loses its wires, so
# that the detailed router connects it afresh. The nets of the cells beside
# them go too, because with their old wires kept the router can find no
# access point on a neighbour's pin next to a new buffer (DRT-1231).
set changed {}
foreach inst [$block getInsts] {
  set now [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
  if {![dict exists $before [$inst getName]] || [dict get $before [$inst getName]] ne $now} {
    lappend changed $inst
  }
}
set margin [expr {[$block getDbUnitsPerMicron] / 2}]
set areas {}
foreach inst $changed {
  set box [$inst getBBox]
  lappend areas [list [expr {[$box xMin] - $margin}] [$box yMin] [expr {[$box xMax] + $margin}] [$box yMax]]
}
set nearby {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach area $areas {
    lassign $area x0 y0 x1 y1
    if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      lappend nearby $inst
      break
    }
  }
}
set touched {}
foreach inst $nearby {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 8 "Changed [llength $changed] cells, routing [dict size $touched] nets again."
global_route -end_incremental -congestion_report_file $reports/$::env(ECO_OUTPUT)_congestion.rpt
detailed_route -output_drc $reports/$::env(ECO_OUTPUT)_drc.rpt -verbose 1
check_antennas
if {![design_is_routed]} {
  error "the top has unrouted nets after the ECO"
}

write_stage $output.odb
