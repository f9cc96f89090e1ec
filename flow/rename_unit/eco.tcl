source flow/common/open.tcl
source flow/rename_unit/corners.tcl
source flow/rename_unit/clock.tcl
source flow/rename_unit/eco_route.tcl

# The round reads the detailed route's database with its extracted
# parasitics, and writes the repaired and routed database.
set input $::env(BUILD)/results/$::env(ECO_INPUT)
set output $::env(BUILD)/results/$::env(ECO_OUTPUT)
set reports $::env(BUILD)/reports

# PARASITICS
# The parasitics are read ahead of the SDC, as sign-off reads them, so that
# the port budgets count from the same reference register.
open_routed $input.odb $input.spef {WC BC} flow/rename_unit/func.sdc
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

# HOLD BUFFERS ON SETUP PATHS
# The tree and global-route stages read the SDC before their parasitics, so
# their port budgets count from another reference register than sign-off's,
# and they read the decode inputs' setup about 40 ps better than it is. Their
# hold repair put up to three buffers ahead of the input buffer of
# dec_src_valid[14], and the group enable flops that it feeds read -46.9 ps
# at WC after the route. The resizer cannot take a buffer out on extracted
# parasitics, so a hold buffer on the worst path of an endpoint with less
# than ECO_UNBUFFER_SETUP_MARGIN of setup at WC goes here, if every hold path
# through it keeps ECO_UNBUFFER_HOLD_MARGIN at BC without its delay. One
# goes at a time, the one that leaves the most hold, and the paths are timed
# again before the next. The nets that a removal joins have only their own
# parasitics until the route.
proc is_hold_buffer {inst} {
  if {![string match hold* [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} {
    return 0
  }
  return [expr {[llength [[[$inst findITerm Y] getNet] getBTerms]] == 0}]
}

proc setup_candidates {margin} {
  set block [ord::get_db_block]
  set found {}
  foreach path_end [find_timing_paths -path_delay max -corner WC -slack_max $margin \
                      -group_path_count 1000 -endpoint_path_count 1] {
    foreach point [get_property $path_end points] {
      set name [get_full_name [get_property $point pin]]
      set slash [string last / $name]
      if {$slash < 0} {
        continue
      }
      set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
      if {$inst ne "NULL" && [is_hold_buffer $inst] && $inst ni $found} {
        lappend found $inst
      }
    }
  }
  return $found
}

proc fast_delay {inst} {
  set name [$inst getName]
  set delays {}
  foreach edge {rise fall} {
    lappend delays [expr {[get_property [get_pins $name/Y] arrival_min_$edge] - [get_property [get_pins $name/A] arrival_min_$edge]}]
  }
  return [tcl::mathfunc::max {*}$delays]
}

proc remove_buffer {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  set loads [net_loads $output]
  odb::dbInst_destroy $inst
  foreach load $loads {
    $load disconnect
    $load connect $input
  }
  odb::dbNet_destroy $output
  if {[$input getWire] ne "NULL"} {
    odb::dbWire_destroy [$input getWire]
  }
}

set removed 0
for {set step 0} {$step < 40} {incr step} {
  set best NULL
  set best_hold -1e6
  foreach inst [setup_candidates $::env(ECO_UNBUFFER_SETUP_MARGIN)] {
    set hold [worst_path_slack [find_timing_paths -through [get_pins [$inst getName]/Y] -path_delay min -corner BC -group_path_count 1]]
    set left [expr {$hold - [fast_delay $inst]}]
    if {$left >= $::env(ECO_UNBUFFER_HOLD_MARGIN) && $left > $best_hold} {
      set best $inst
      set best_hold $left
    }
  }
  if {$best eq "NULL"} {
    break
  }
  set name [$best getName]
  remove_buffer $best
  incr removed
  utl::info FLW 81 [format "Removed %s, leaving %.1f ps of hold through it at BC; setup now %.2f ps at WC." \
    $name $best_hold [sta::time_sta_ui [sta::worst_slack_cmd max]]]
}
utl::info FLW 82 "Removed $removed hold buffers."

# REPAIR
# Buffer removal crashes the resizer on extracted parasitics, so setup repair
# runs without it. Hold buffers that drive long nets to the tiles and to the
# scan outputs broke the slew limit after the tree stage, so the electrical
# repair runs again after hold. scan_en is free for the electrical repairs,
# since with its case value set they skip its net, and the counter clock
# gates' scan enable pins in u_axi_regs read 335 ps of slew after a detailed
# route. The repair keeps 15% of slew in hand, since a detailed route once
# left 24 scan enable and logic pins up to 347 ps against 320 ps. With the
# parasitics read first, the final report of the last signed-off top read
# hold at BC within 0.1 ps of sign-off's at FF, so hold keeps only
# ECO_HOLD_MARGIN, a few ps, in hand, which every input register keeps too.
proc repair_slews {} {
  free_scan_enable
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN)
  set_case_analysis 0 [get_ports scan_en]
}

# A net that the repair splits keeps its extracted wire to every old load,
# and the nets of new cells have no wire at all. In the release run the slew
# repair moved nine loads of g_retire[5].free_q[6] behind a buffer, the
# session still read 14.8 fF on its output and +27 ps of hold on its scan
# hop to g_retire[2].entry_q[9], and the whole route left 3.8 fF and
# -2.18 ps at FF. The nets of every added cell are therefore estimated from
# placement before each timing repair.
proc estimate_new_nets {before} {
  set nets {}
  foreach inst [eco_changed $before] {
    if {[dict exists $before [$inst getName]]} {
      continue
    }
    foreach pin [get_pins -of_objects [get_cells [string map {\\ {}} [$inst getName]]]] {
      set net [get_nets -quiet -of_objects $pin]
      if {[llength $net] == 1} {
        dict set nets [get_full_name $net] $net
      }
    }
  }
  foreach net [dict values $nets] {
    est::estimate_parasitic_net $net
  }
  sta::delays_invalid
  utl::info FLW 83 "Estimated the wires of [dict size $nets] nets on added cells."
}

limit_tile_inputs
repair_slews
estimate_new_nets $before

# A pin swap moves a net onto an input that the extracted wire has no node
# for, so the repair reads it without wire delay. In the release build one
# swap read +76.3 ps and routed at -12.64 ps, with 62 ps of wire on the new
# pin. The repair therefore swaps no pins.
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffer_removal -skip_pin_swap
estimate_new_nets $before
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0
repair_slews

eco_legalize $before
eco_route $before $output $reports
