source flow/common/open.tcl
source flow/rename_unit/corners.tcl
source flow/rename_unit/clock.tcl
source flow/rename_unit/eco_route.tcl

set input $::env(BUILD)/results/$::env(ECO_INPUT)
set output $::env(BUILD)/results/$::env(ECO_OUTPUT)
set reports $::env(BUILD)/reports
open_routed $input.odb $input.spef {WC BC} flow/rename_unit/func.sdc
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
set setup_margin $::env(ECO_SKEW_SETUP_MARGIN)
set hold_margin $::env(ECO_SKEW_HOLD_MARGIN)

proc worst_slack {paths} {
  set worst 1e6
  foreach path_end $paths {
    set worst [expr {min($worst, [get_property $path_end slack])}]
  }
  return $worst
}

# LAUNCH REGISTERS
# A tile's rst_n asks for its value about 565 ps ahead of the tile's clock
# at WC, because inside the tile it opens every checkpoint row gate, and the
# top's reset synchronizer, on a leaf of the tree like any register, missed
# setup at the farthest tiles after every repair round. A top register that
# launches into a tile pin and misses setup there is clocked from the net
# one level up its clock tree instead, where its clock arrives one buffer
# earlier. The move is made only if setup into the register and hold out of
# it keep their margins with the earlier clock.
set registers {}
foreach path_end [find_timing_paths -to [get_pins u_tile_*/*] -path_delay max -corner WC \
                    -group_path_count 200 -endpoint_path_count 1 -slack_max $setup_margin] {
  set start [get_full_name [get_property $path_end startpoint]]
  set slash [string last / $start]
  if {$slash < 0} {
    continue
  }
  set name [string range $start 0 [expr {$slash - 1}]]
  set inst [$block findInst $name]
  if {$inst eq "NULL" || $name in $registers || [$inst findITerm CLK] eq "NULL"
      || ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    continue
  }
  lappend registers $name
}

set moves {}
foreach name $registers {
  set inst [$block findInst $name]
  set clock_iterm [$inst findITerm CLK]
  set leaf [$clock_iterm getNet]
  set driver NULL
  foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
    utl::info FLW 50 "$name: clock net [$leaf getName] has no buffer driver, left alone."
    continue
  }
  set parent [[$driver findITerm A] getNet]

  # The earlier clock is the arrival at the leaf buffer's input against that
  # at the register, the latest of the two corners for WC and the earliest
  # for BC.
  set register_clock [get_pins $name/CLK]
  set buffer_input [get_pins [$driver getName]/A]
  set shift [dict create \
    WC [expr {[get_property $register_clock arrival_max_rise] - [get_property $buffer_input arrival_max_rise]}] \
    BC [expr {[get_property $register_clock arrival_min_rise] - [get_property $buffer_input arrival_min_rise]}]]

  set setup_out [worst_slack [find_timing_paths -from $name -path_delay max -corner WC -group_path_count 1]]
  set setup_in [worst_slack [find_timing_paths -to $name -path_delay max -corner WC -group_path_count 1]]
  set hold_out [worst_slack [find_timing_paths -from $name -path_delay min -corner BC -group_path_count 1]]
  set summary [format "%s: setup out %.1f, setup in %.1f, hold out %.1f ps; clock %.1f ps earlier at WC, %.1f at BC" \
    $name $setup_out $setup_in $hold_out [dict get $shift WC] [dict get $shift BC]]
  if {$setup_in - [dict get $shift WC] < $setup_margin || $hold_out - [dict get $shift BC] < $hold_margin} {
    utl::info FLW 51 "$summary; left alone."
    continue
  }
  utl::info FLW 52 "$summary; clocked from [$parent getName]."
  lappend moves [list $inst $clock_iterm $leaf $parent]
}

# REROUTE
# The register keeps its place, so the two clock nets lose their wires here
# and eco_route connects them again.
set before [eco_snapshot]
global_route -start_incremental
foreach move $moves {
  lassign $move inst clock_iterm leaf parent
  $clock_iterm disconnect
  $clock_iterm connect $parent
  foreach net [list $leaf $parent] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
utl::info FLW 53 "Moved [llength $moves] registers up their clock tree."
eco_route $before $output $reports
