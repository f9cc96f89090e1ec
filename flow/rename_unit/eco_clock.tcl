source flow/common/open.tcl
source flow/rename_unit/corners.tcl
source flow/rename_unit/clock.tcl
source flow/rename_unit/eco_route.tcl

# CLOCK EDIT ROUND
# Two clock edits on the routed top, each found and sized with the extracted
# parasitics at WC, in one session of that corner alone, since two corners in
# a session mix their clock arrivals. An arrival is taken midway between
# early and late, as the SDC's mean takes it. The repair round after this one
# times the edits on their own routed wires and repairs the hold paths that
# they shorten.
set input $::env(BUILD)/results/$::env(ECO_INPUT)
set output $::env(BUILD)/results/$::env(ECO_OUTPUT)
set reports $::env(BUILD)/reports
open_routed $input.odb $input.spef WC flow/rename_unit/func.sdc
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
set early_limit $::env(ECO_CLOCK_EARLY)
set target_early $::env(ECO_CLOCK_TARGET)
set setup_margin $::env(ECO_CLOCK_SETUP_MARGIN)
set slew_limit $::env(ECO_CLOCK_PIN_SLEW)

proc mid_arrival {pin} {
  return [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
}

proc worst_slack {paths} {
  set worst 1e6
  foreach path_end $paths {
    set worst [expr {min($worst, [get_property $path_end slack])}]
  }
  return $worst
}

# The clock pins of a clock's registers and clock gates, by its tree from the
# port through buffers and gates; the tiles' pins are left out.
proc clock_sinks {net} {
  set sinks {}
  foreach load [net_loads $net] {
    set inst [$load getInst]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    if {[is_repeater $inst]} {
      lappend sinks {*}[clock_sinks [[$inst findITerm Y] getNet]]
      continue
    }
    lappend sinks $load
    if {[is_gate $inst]} {
      lappend sinks {*}[clock_sinks [[$inst findITerm GCLK] getNet]]
    }
  }
  return $sinks
}

proc sta_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# A register is on a port path if a path from a data input ends at it or a
# path from it ends at an output.
proc on_port_path {name} {
  set inputs [find_timing_paths -from [all_inputs -no_clocks] -to [get_cells $name] -path_delay max -group_path_count 1]
  set outputs [find_timing_paths -from [get_cells $name] -to [all_outputs] -path_delay max -group_path_count 1]
  return [expr {[llength $inputs] + [llength $outputs] > 0}]
}

# Puts a chain of count buffers between a net and some of its loads, at the
# loads' centroid, and returns the chain's buffers.
proc delay_chain {name net loads count} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [centroid [lmap load $loads {$load getInst}]] x y
  set input $net
  set buffers {}
  for {set index 0} {$index < $count} {incr index} {
    set input [clock_buffer ${name}_$index BUFx4_ASAP7_75t_L [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $input]
    lappend buffers [[ord::get_db_block] findInst ${name}_${index}_buffer]
  }
  foreach load $loads {
    $load disconnect
    $load connect $input
  }
  return $buffers
}

proc remove_chain {net loads buffers} {
  foreach load $loads {
    $load disconnect
    $load connect $net
  }
  foreach buffer [lreverse $buffers] {
    set output [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
  }
}

proc group_mean {loads} {
  sta::worst_slack_cmd max
  return [mean [lmap load $loads {mid_arrival [sta_pin $load]}]]
}

# The edits below add and take away cells while the global route is
# incremental, so that the reroute finds every net that they touched.
set before [eco_snapshot]
global_route -start_incremental

sta::worst_slack_cmd max
set clock_net [[$block findBTerm clk] getNet]
set sinks [clock_sinks $clock_net]
set arrivals [dict create]
foreach sink $sinks {
  dict set arrivals $sink [mid_arrival [sta_pin $sink]]
}
set mean [mean [dict values $arrivals]]
utl::info FLW 70 [format "clk: %d register and gate clock pins, mean arrival %.1f ps, from %.1f to %.1f ps." \
  [llength $sinks] $mean [tcl::mathfunc::min {*}[dict values $arrivals]] [tcl::mathfunc::max {*}[dict values $arrivals]]]

# EARLY PORT REGISTERS
# The free lists' count registers sit on the leaves of their list's clock
# gate, which also drives the column gates, so their clock came about 80 ps
# ahead of the mean arrival, while the trim of the clock groups at the tree
# stage brought the group's mean, which the column gates' entries set, to
# the target. The registers on a port path whose clock comes more than
# ECO_CLOCK_EARLY ahead of the mean go behind a chain of buffers on their
# leaf net, as many as bring their mean nearest ECO_CLOCK_TARGET ahead of
# it. Clock gates are left where they are, since their own registers are
# near the mean. A chain is cut short where setup out of its registers
# would keep less than ECO_CLOCK_SETUP_MARGIN; setup into them only gains.
set groups [dict create]
dict for {sink arrival} $arrivals {
  set inst [$sink getInst]
  if {[is_gate $inst] || $arrival > $mean - $early_limit} {
    continue
  }
  if {![on_port_path [$inst getName]]} {
    continue
  }
  dict lappend groups [[$sink getNet] getName] $sink
}

set chains 0
dict for {net_name loads} $groups {
  set net [$block findNet $net_name]
  set names [lmap load $loads {[$load getInst] getName}]
  set setup_out 1e6
  foreach name $names {
    set setup_out [expr {min($setup_out, [worst_slack [find_timing_paths -from [get_cells $name] -path_delay max -group_path_count 1]])}]
  }
  set start [group_mean $loads]
  set best_count 0
  set best_error [expr {abs($mean - $target_early - $start)}]
  set latency $start
  for {set count 1} {$count <= 8} {incr count} {
    set buffers [delay_chain eco_clock_${chains} $net $loads $count]
    set latency [group_mean $loads]
    remove_chain $net $loads $buffers
    if {$latency - $start > $setup_out - $setup_margin} {
      break
    }
    set error [expr {abs($mean - $target_early - $latency)}]
    if {$error >= $best_error} {
      break
    }
    set best_count $count
    set best_error $error
  }
  set summary [format "%d registers on %s at %.1f ps, setup out %.1f ps" [llength $loads] $net_name $start $setup_out]
  if {$best_count == 0} {
    utl::info FLW 71 "$summary; left alone."
    continue
  }
  delay_chain eco_clock_${chains} $net $loads $best_count
  incr chains
  utl::info FLW 72 [format "%s; %d buffers bring them to %.1f ps (%s)." $summary $best_count [group_mean $loads] [join $names {, }]]
}

# SLOW CLOCK PINS
# The ungated registers' tree put d_valid 79 um west of its leaf buffer,
# beside its fanout, and its clock pin saw 108 ps of slew at TT. A register's
# clock pin with more than ECO_CLOCK_PIN_SLEW at WC gets a buffer of its own
# halfway between its leaf buffer and the pin.
set slow {}
foreach net_name {clk axi_clk} {
  foreach sink [clock_sinks [[$block findBTerm $net_name] getNet]] {
    if {![is_gate [$sink getInst]] && [get_property [sta_pin $sink] slew_max_rise] > $slew_limit} {
      lappend slow $sink
    }
  }
}
set dbu [$block getDbUnitsPerMicron]
set index 0
foreach sink $slow {
  set net [$sink getNet]
  set driver [[$net getFirstOutput] getInst]
  lassign [$driver getLocation] driver_x driver_y
  lassign [[$sink getInst] getLocation] x y
  set pin [sta_pin $sink]
  set slew [get_property $pin slew_max_rise]
  set before_arrival [mid_arrival $pin]
  set name [[$sink getInst] getName]
  set near_net [clock_buffer eco_clock_pin_$index BUFx8_ASAP7_75t_L \
    [expr {($driver_x + $x) / 2.0 / $dbu}] [expr {($driver_y + $y) / 2.0 / $dbu}] $net]
  $sink disconnect
  $sink connect $near_net
  incr index
  sta::worst_slack_cmd max
  utl::info FLW 73 [format "%s: %.1f ps of slew on %s, now behind a buffer halfway from %s; arrival %.1f ps before, %.1f ps after without the new wires." \
    $name $slew [$net getName] [$driver getName] $before_arrival [mid_arrival $pin]]
}

# REROUTE
eco_legalize $before
eco_route $before $output $reports
