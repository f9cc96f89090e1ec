source flow/common/open.tcl
source flow/rename_unit/corners.tcl
source flow/rename_unit/clock.tcl
source flow/rename_unit/eco_route.tcl

# EDIT ROUND
# Edits on the routed top that the resizer does not make on extracted
# parasitics: it gives a new net no wire, and it buffers a routed net by its
# own wire estimate. Each edit is found from the extracted parasitics at WC
# and made by place. The repair round after this one times the edits on
# their own routed wires.
set input $::env(BUILD)/results/$::env(ECO_INPUT)
set output $::env(BUILD)/results/$::env(ECO_OUTPUT)
set reports $::env(BUILD)/reports
open_routed $input.odb $input.spef WC flow/rename_unit/func.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
limit_tile_inputs
report_worst_slack -max
report_check_types -max_slew -max_capacitance -violators

# Every edit below is found before any is made, since the cells that an edit
# adds have no parasitics in this session.

# SLOW SIGNAL NETS
# Pins over the slew limit with a margin in hand, from the timer's own slew
# check run against the tighter limit. The report is read line by line, and
# a line that is neither a heading nor a pin stops the round.
proc slow_pins {limit} {
  set_max_transition $limit [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators -max_count 100000
  set text [sta::redirect_string_end]
  limit_tile_inputs
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*$|^max slew$|^Pin\s+Limit\s+Slew\s+Slack$|^-+$} $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)$} $line -> name]} {
      error "unread line in the slew check: $line"
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      error "the slew check names $name, which is not one pin"
    }
    lappend pins $pin
  }
  return $pins
}

# Splits a net's loads into groups that lie close together: a group of more
# than eight loads, or spread over more than 40 um of half perimeter, is
# halved at the median of its longer side. Loads are the timer's pins.
proc load_groups {loads} {
  set places [lmap load $loads {pin_centre [sta::sta_to_db_pin $load]}]
  set xs [lmap place $places {lindex $place 0}]
  set ys [lmap place $places {lindex $place 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $loads] == 1 || ([llength $loads] <= 8 && $width + $height <= 40.0)} {
    return [list $loads]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set ranked {}
  foreach load $loads place $places {
    lappend ranked [list [lindex $place $axis] $load]
  }
  set ranked [lsort -real -index 0 $ranked]
  set half [expr {[llength $ranked] / 2}]
  set first [lmap entry [lrange $ranked 0 [expr {$half - 1}]] {lindex $entry 1}]
  set second [lmap entry [lrange $ranked $half end] {lindex $entry 1}]
  return [concat [load_groups $first] [load_groups $second]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Slews at the far loads of a routed net come from its wire: a BUFx10 that
# drove fourteen scan enable pins gave 25 to 43 ps at its output and 330 to
# 363 ps at the pins, up to 70 um away. Each group of loads gets a buffer of
# its own at its centre, so that the driver sees a few buffer inputs and
# every load a short wire. A group more than 60 um from the driver gets its
# buffer halfway instead, so that neither wire is long.
proc slow_net_groups {limit} {
  set nets {}
  foreach pin [slow_pins $limit] {
    set net [get_nets -of_objects $pin]
    if {[[sta::sta_to_db_net $net] getSigType] ne "SIGNAL"} {
      continue
    }
    dict set nets [get_full_name $net] $net
  }
  set edits {}
  dict for {name net} $nets {
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] != 1} {
      error "net $name has [llength $drivers] cell drivers"
    }
    set source [pin_centre [sta::sta_to_db_pin [lindex $drivers 0]]]
    foreach group [load_groups [get_pins -of_objects $net -filter "direction == input"]] {
      set places [lmap load $group {pin_centre [sta::sta_to_db_pin $load]}]
      set centre [list [expr {[tcl::mathop::+ {*}[lmap p $places {lindex $p 0}]] / [llength $places]}] \
        [expr {[tcl::mathop::+ {*}[lmap p $places {lindex $p 1}]] / [llength $places]}]]
      if {[distance $source $centre] > 60.0} {
        set centre [list [expr {([lindex $source 0] + [lindex $centre 0]) / 2.0}] [expr {([lindex $source 1] + [lindex $centre 1]) / 2.0}]]
      }
      lappend edits [list $group $centre]
    }
  }
  utl::info FLW 40 "[dict size $nets] signal nets reach a pin with more than $limit ps of slew, in [llength $edits] groups of loads."
  return $edits
}

proc split_net_groups {edits} {
  foreach edit $edits {
    lassign $edit group centre
    set cell [expr {[llength $group] > 4 ? "BUFx6f_ASAP7_75t_L" : "BUFx4_ASAP7_75t_L"}]
    insert_buffer -buffer_cell $cell -load_pins $group -location $centre -buffer_name eco_split
  }
  utl::info FLW 41 "Added [llength $edits] buffers for groups of loads."
}

# LONG WIRES ON OUTPUT PATHS
# The dec_ready register sits at x = 304 um among the free lists whose state
# it follows, and its output reaches the west edge through three repeaters
# 90 to 118 um apart, whose stages took 72, 99 and 105 ps at WC; the resizer
# could not buffer them (RSZ-0075). For each output that misses its setup
# margin, the stages back from the port through single-input cells up to the
# first register are followed, and a stage whose load lies more than 60 um
# from its driver gets a buffer halfway.
proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [$master isSequential] || [regexp {^(SDF|DFF|DHL|DLL|ICG)} [$master getName]]}]
}

proc output_stages {margin} {
  set block [ord::get_db_block]
  set stages {}
  foreach port [get_ports -filter "direction == output" *] {
    set ends [find_timing_paths -to $port -path_delay max -group_path_count 1]
    if {![llength $ends] || [sta::time_sta_ui [[lindex $ends 0] slack]] >= $margin} {
      continue
    }
    set net [get_nets -quiet [list [[[$block findBTerm [get_full_name $port]] getNet] getName]]]
    set load ""
    while {1} {
      set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
      if {[llength $drivers] != 1} {
        break
      }
      set driver [lindex $drivers 0]
      if {$load ne ""} {
        set from [pin_centre [sta::sta_to_db_pin $driver]]
        set to [pin_centre [sta::sta_to_db_pin $load]]
        if {[distance $from $to] > 60.0} {
          lappend stages [list $load [list [expr {([lindex $from 0] + [lindex $to 0]) / 2.0}] [expr {([lindex $from 1] + [lindex $to 1]) / 2.0}]]]
        }
      }
      set cell [get_cells -of_objects $driver]
      set inputs [get_pins -of_objects $cell -filter "direction == input"]
      if {[is_register [sta::sta_to_db_inst $cell]] || [llength $inputs] != 1} {
        break
      }
      set load [lindex $inputs 0]
      set net [get_nets -of_objects $load]
    }
  }
  return $stages
}

proc split_output_stages {stages} {
  foreach stage $stages {
    lassign $stage load centre
    insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -load_pins $load -location $centre -buffer_name eco_wire
  }
  utl::info FLW 42 "Added [llength $stages] buffers halfway along long wires of outputs that miss setup."
}

# CLOCK TREE NETS
# One tree net of the ungated registers ran from its buffer at x = 245 um to
# ten leaf buffers between 148 and 252 um; the six at the west end saw 235 to
# 258 ps of slew and their registers arrived 70 ps after the others, up to
# 461 ps against a mean of 399.5 ps. The leaf buffers of a tree net that see
# more than ECO_TREE_SLEW go behind one new buffer of the driver's size at
# their centroid, and the driver and its other loads stay where they are.
# Splitting the whole net in two and moving its driver between the halves,
# as global route does, put the near half's registers 30 to 40 ps later at
# BC and the retire inputs' hold 67 ps short.
proc slow_tree_loads {limit} {
  set found {}
  foreach net [slow_tree_nets $limit] {
    set slow {}
    foreach load [net_loads $net] {
      if {[get_property [get_pins [[$load getInst] getName]/A] slew_max_rise] > $limit} {
        lappend slow $load
      }
    }
    lappend found [list $net $slow]
  }
  return $found
}

proc buffer_tree_loads {net loads} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set master [[[$net getFirstOutput] getInst] getMaster]
  lassign [centroid [lmap load $loads {$load getInst}]] x y
  set output [clock_buffer [$net getName]_far [$master getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $net]
  foreach load $loads {
    $load disconnect
    $load connect $output
  }
  utl::info FLW 43 "Moved [llength $loads] of [expr {[llength [net_loads $net]] + [llength $loads] - 1}] loads of [$net getName] behind a buffer at their centroid."
}

free_scan_enable
set slow_groups [slow_net_groups [expr {320.0 * (1.0 - $::env(ECO_SLEW_MARGIN) / 100.0)}]]
set_case_analysis 0 [get_ports scan_en]
set long_stages [output_stages $::env(ECO_OUTPUT_MARGIN)]
set slow_trees [slow_tree_loads $::env(ECO_TREE_SLEW)]

set before [eco_snapshot]
global_route -start_incremental
split_net_groups $slow_groups
split_output_stages $long_stages
foreach tree $slow_trees {
  buffer_tree_loads {*}$tree
}
eco_legalize $before
eco_route $before $output $reports
