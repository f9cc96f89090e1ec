source flow/common/open.tcl
source flow/rename_unit/corners.tcl
source flow/rename_unit/clock.tcl
source flow/rename_unit/eco_route.tcl

set ::clock_tree_built 1
# Each round reads the routed database that the round before left, with
# its extracted parasitics, and writes the next.
set input $::env(BUILD)/results/$::env(ECO_INPUT)
set output $::env(BUILD)/results/$::env(ECO_OUTPUT)
set reports $::env(BUILD)/reports

# PARASITICS
# The routed wires' parasitics come from a session of their own, so that the
# repair below starts from the same figures as sign-off. The first two
# rounds read them after the SDC (ECO_SPEF_FIRST=0), which gave the port
# budgets another reference register than sign-off's (see open_routed); the
# later rounds read them first.
if {$::env(ECO_SPEF_FIRST)} {
  open_routed $input.odb $input.spef {WC BC} flow/rename_unit/func.sdc
} else {
  open_corners $input.odb flow/rename_unit/func.sdc
  set_propagated_clock [all_clocks]
  foreach corner {WC BC} {
    read_spef -corner $corner $input.spef
  }
}
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -violators

# EDITS
set before [eco_snapshot]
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
# On extracted parasitics the electrical repair gives a new net no wire, so
# it finds its own buffers right and the detailed route breaks them again,
# and on a routed net it buffers by its own wire estimate, which it read as
# within the limit on nets that the extraction put at 330 to 360 ps. The
# second round's repair left 20 such pins as they were. The rounds after it
# skip this repair (ECO_SLEW_MARGIN=none); the edit round before them splits
# such nets by place (eco_edit.tcl).
proc repair_slews {} {
  if {$::env(ECO_SLEW_MARGIN) eq "none"} {
    return
  }
  free_scan_enable
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN)
  set_case_analysis 0 [get_ports scan_en]
}

limit_tile_inputs
repair_slews
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffer_removal
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0
repair_slews

eco_legalize $before
eco_route $before $output $reports
