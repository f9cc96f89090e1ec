source flow/common/open.tcl
source flow/rename_unit/corners.tcl
source flow/rename_unit/clock.tcl
source flow/rename_unit/eco_route.tcl

# HOLD BUFFER REMOVAL ROUND
# The eighth round's hold repair put a fourth hold buffer ahead of the input
# buffer of dec_src_reg[59], whose register had moved later on its clock,
# and after the route the four group enable flops that the same input feeds
# missed setup by up to 1.1 ps at WC, while every hold path through that
# buffer kept 48 ps at BC. The resizer's setup repair cannot take a buffer
# out on extracted parasitics (see eco.tcl), so this round does: a hold
# buffer on a path with less than ECO_UNBUFFER_SETUP_MARGIN of setup at WC
# goes if every hold path through it keeps ECO_UNBUFFER_HOLD_MARGIN at BC
# without its delay. One buffer goes at a time, the one that leaves the most
# hold, and the paths are timed again before the next; the nets that it
# joined have only their own parasitics until the route.
set input $::env(BUILD)/results/$::env(ECO_INPUT)
set output $::env(BUILD)/results/$::env(ECO_OUTPUT)
set reports $::env(BUILD)/reports
open_routed $input.odb $input.spef {WC BC} flow/rename_unit/func.sdc
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
set setup_margin $::env(ECO_UNBUFFER_SETUP_MARGIN)
set hold_margin $::env(ECO_UNBUFFER_HOLD_MARGIN)

proc worst_slack {paths} {
  set worst 1e6
  foreach path_end $paths {
    set worst [expr {min($worst, [get_property $path_end slack])}]
  }
  return $worst
}

# A hold buffer is one that the hold repair added: a buffer named hold*
# whose output drives no port.
proc is_hold_buffer {inst} {
  if {![string match hold* [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} {
    return 0
  }
  return [expr {[llength [[[$inst findITerm Y] getNet] getBTerms]] == 0}]
}

# The hold buffers on the worst setup path of every endpoint that keeps
# less than the margin at WC.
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

# The buffer's delay at BC, the larger of its rising and falling arcs.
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

set before [eco_snapshot]
global_route -start_incremental

sta::worst_slack_cmd max
utl::info FLW 80 [format "Setup %.2f ps at WC before the round." [sta::time_sta_ui [sta::worst_slack_cmd max]]]
set removed 0
for {set step 0} {$step < 20} {incr step} {
  set best NULL
  set best_hold -1e6
  foreach inst [setup_candidates $setup_margin] {
    set hold [worst_slack [find_timing_paths -through [get_pins [$inst getName]/Y] -path_delay min -corner BC -group_path_count 1]]
    set left [expr {$hold - [fast_delay $inst]}]
    if {$left >= $hold_margin && $left > $best_hold} {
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
  sta::worst_slack_cmd max
  utl::info FLW 81 [format "Removed %s, leaving %.1f ps of hold through it at BC; setup now %.2f ps at WC." \
    $name $best_hold [sta::time_sta_ui [sta::worst_slack_cmd max]]]
}
utl::info FLW 82 "Removed $removed hold buffers."

# REROUTE
# The removed buffers' input nets lost their wires above and are routed
# again with the loads that they took over.
eco_legalize $before
eco_route $before $output $reports
