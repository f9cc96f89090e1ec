proc pin_centre {iterm} {
  set box [$iterm getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc centroid {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [$inst getLocation] inst_x inst_y
    incr x $inst_x
    incr y $inst_y
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Places a clock buffer at x, y in um, fed from the input net, and returns
# the new net that it drives.
proc clock_buffer {name master x y input} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_buffer]
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $output
}

# Puts one buffer between a branch's loads and their net, at the first load,
# and returns the buffer's input as the branch's new load.
proc delay_buffer {name loads} {
  set block [ord::get_db_block]
  set input [[lindex $loads 0] getNet]
  lassign [[[lindex $loads 0] getInst] getLocation] x y
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] ${name}_buffer]
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  foreach load $loads {
    $load disconnect
    $load connect $output
  }
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return [list [$inst findITerm A]]
}

# Takes the newest buffer out of a chain again and returns its loads.
proc remove_delay_buffer {name} {
  set block [ord::get_db_block]
  set inst [$block findInst ${name}_buffer]
  set input [[$inst findITerm A] getNet]
  set output [$block findNet $name]
  set loads [net_loads $output]
  odb::dbInst_destroy $inst
  foreach load $loads {
    $load disconnect
    $load connect $input
  }
  odb::dbNet_destroy $output
  return $loads
}

# The tile's insertion delay at a corner is taken midway between the rising
# min_clock_tree_path and max_clock_tree_path of its clock pin in that
# corner's view, as the registers' arrivals are taken midway between early
# and late. A view of the routed tile gives both nearly alike. A view written
# before the tile's tree gives 0 and the unbuffered clock net's delay.
proc tile_insertion {corner} {
  set handle [open [tile_view $corner]]
  set text [read $handle]
  close $handle
  set values {}
  foreach side {min max} {
    set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)} $side]
    if {![regexp $pattern $text -> value]} {
      error "no ${side}_clock_tree_path in [tile_view $corner]"
    }
    lappend values $value
  }
  return [mean $values]
}

# Arrival at a pin midway between early and late, as the SDC's mean takes it.
# The caller brings the timing up to date first.
proc pin_arrival {pin clock corner} {
  set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [sta::time_sta_ui [dict get $arrival $clock $corner]]
}

proc tile_arrivals {tiles corner} {
  sta::worst_slack_cmd max
  set insertion [tile_insertion $corner]
  set arrivals {}
  foreach tile $tiles {
    set pin [get_pins [$tile getName]/clk]
    lappend arrivals [expr {[pin_arrival $pin clk $corner] + $insertion}]
  }
  return $arrivals
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc branch_latency {branch tiles corner} {
  if {$branch eq "tiles"} {
    return [mean [tile_arrivals $tiles $corner]]
  }
  return [mean_clock_arrival $branch $corner]
}

# Delays every early branch to the latest one with a chain of buffers at its
# root. The first buffer takes over the root's wire and says little about
# the others, so the chain grows in rounds, each sized by the delay that the
# buffers of the round before added, once they are legalized.
proc balance_branches {branches tiles} {
  set latencies {}
  dict for {branch loads} $branches {
    dict set latencies $branch [branch_latency $branch $tiles WC]
  }
  set target [tcl::mathfunc::max {*}[dict values $latencies]]
  dict for {branch loads} $branches {
    set latency [dict get $latencies $branch]
    set count 0
    set add [expr {$target - $latency > 3.0}]
    for {set round 0} {$round < 8 && $add != 0} {incr round} {
      for {set index 0} {$index < $add} {incr index} {
        set loads [delay_buffer ${branch}_delay_$count $loads]
        incr count
      }
      for {set index 0} {$index > $add} {incr index -1} {
        incr count -1
        set loads [remove_delay_buffer ${branch}_delay_$count]
      }
      detailed_placement
      estimate_parasitics -placement
      set previous $latency
      set latency [branch_latency $branch $tiles WC]
      set step [expr {($latency - $previous) / $add}]
      if {$step <= 0} {
        error "delay buffers on $branch did not change its latency"
      }
      set add [expr {round(($target - $latency) / $step)}]
    }
    utl::info FLW 30 [format "Branch %s: %d delay buffers, %.1f ps from %.1f ps at WC." \
      $branch $count [expr {$latency - $target}] $target]
  }
}

proc report_branches {tiles} {
  foreach corner {WC BC} {
    set insertion [tile_insertion $corner]
    set line [format "%s: clk %.1f, axi_clk %.1f, tiles %.1f ps (insertion %.1f);" $corner \
      [mean_clock_arrival clk $corner] [mean_clock_arrival axi_clk $corner] \
      [mean [tile_arrivals $tiles $corner]] $insertion]
    foreach tile $tiles arrival [tile_arrivals $tiles $corner] {
      append line [format " %s %.1f" [$tile getName] $arrival]
    }
    utl::info FLW 31 $line
  }
}

# CLOCK GROUPS
# The builder takes the clock gates for macros and balances them against its
# own estimate of the trees below them, which left the gates' registers from
# 54 ps before to 71 ps after the mean. Each gate's tree, and each largest
# subtree without a gate, is a group here, and every group is brought to the
# latest group's mean arrival at WC by a chain ahead of its root.
proc is_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

proc is_repeater {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc gated_below {net} {
  foreach load [net_loads $net] {
    set inst [$load getInst]
    if {[is_gate $inst]} {
      return 1
    }
    if {[is_repeater $inst] && [gated_below [[$inst findITerm Y] getNet]]} {
      return 1
    }
  }
  return 0
}

proc group_roots {net} {
  set roots {}
  foreach load [net_loads $net] {
    set inst [$load getInst]
    if {[is_repeater $inst] && [gated_below [[$inst findITerm Y] getNet]]} {
      lappend roots {*}[group_roots [[$inst findITerm Y] getNet]]
    } else {
      lappend roots $load
    }
  }
  return $roots
}

proc group_registers {root} {
  set inst [$root getInst]
  if {[is_gate $inst] || [is_repeater $inst]} {
    set output [[$inst findITerm [expr {[is_gate $inst] ? "GCLK" : "Y"}]] getNet]
    set registers {}
    foreach load [net_loads $output] {
      lappend registers {*}[group_registers $load]
    }
    return $registers
  }
  return [list [get_pins [$inst getName]/[[$root getMTerm] getName]]]
}

proc group_latency {registers clock} {
  return [mean [lmap pin $registers {pin_arrival $pin $clock WC}]]
}

proc trim_groups {clock} {
  set block [ord::get_db_block]
  set roots [group_roots [[$block findBTerm $clock] getNet]]
  set groups {}
  set index 0
  foreach root $roots {
    dict set groups $index [dict create loads [list $root] registers [group_registers $root] count 0 step 25.0 added 0]
    incr index
  }
  sta::worst_slack_cmd max
  set latencies {}
  dict for {index group} $groups {
    dict set latencies $index [group_latency [dict get $group registers] $clock]
  }
  set target [tcl::mathfunc::max {*}[dict values $latencies]]
  set early [expr {$target - [tcl::mathfunc::min {*}[dict values $latencies]]}]

  for {set round 0} {$round < 4} {incr round} {
    set changed 0
    dict for {index group} $groups {
      set add [expr {round(($target - [dict get $latencies $index]) / [dict get $group step])}]
      set count [dict get $group count]
      set loads [dict get $group loads]
      if {$add < -$count} {
        set add [expr {-$count}]
      }
      for {set step 0} {$step < $add} {incr step} {
        set loads [delay_buffer ${clock}_group_${index}_delay_$count $loads]
        incr count
      }
      for {set step 0} {$step > $add} {incr step -1} {
        incr count -1
        set loads [remove_delay_buffer ${clock}_group_${index}_delay_$count]
      }
      dict set groups $index loads $loads
      dict set groups $index count $count
      dict set groups $index added $add
      if {$add != 0} {
        incr changed
      }
    }
    if {!$changed} {
      break
    }
    detailed_placement
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    dict for {index group} $groups {
      set latency [group_latency [dict get $group registers] $clock]
      set add [dict get $group added]
      if {$add != 0 && ($latency - [dict get $latencies $index]) / $add > 5.0} {
        dict set groups $index step [expr {($latency - [dict get $latencies $index]) / $add}]
      }
      dict set latencies $index $latency
    }
  }

  set buffers 0
  dict for {index group} $groups {
    incr buffers [dict get $group count]
  }
  set late [expr {[tcl::mathfunc::max {*}[dict values $latencies]] - $target}]
  set short [expr {$target - [tcl::mathfunc::min {*}[dict values $latencies]]}]
  utl::info FLW 32 [format "Clock %s: %d groups, from %.1f ps early to %.1f ps early and %.1f ps late of %.1f ps with %d delay buffers." \
    $clock [dict size $groups] $early $short $late $target $buffers]
}

# Tree nets between buffers whose loads see more than the limit of slew, with
# the parasitics of the session.
proc slow_tree_nets {limit} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
      continue
    }
    if {![is_repeater [[$net getFirstOutput] getInst]]} {
      continue
    }
    set loads [net_loads $net]
    if {[llength $loads] < 4} {
      continue
    }
    set slews {}
    foreach load $loads {
      if {![is_repeater [$load getInst]]} {
        set slews {}
        break
      }
      lappend slews [get_property [get_pins [[$load getInst] getName]/A] slew_max_rise]
    }
    if {[llength $slews] > 0 && [tcl::mathfunc::max {*}$slews] > $limit} {
      lappend nets $net
    }
  }
  return $nets
}

# Splits a tree net's loads at their median x into two halves, each behind a
# buffer of the driver's size at its centroid, and moves the driver between
# them. The registers below then see their clock earlier, by about 78 ps on
# average in the one case met, and timing repair after the split takes up
# the difference.
proc split_tree_net {net} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set name [$net getName]
  set driver [[$net getFirstOutput] getInst]
  set master [[$driver getMaster] getName]
  set loads [net_loads $net]
  set xs [lsort -real [lmap load $loads {lindex [pin_centre $load] 0}]]
  set middle [lindex $xs [expr {[llength $xs] / 2}]]
  set halves [dict create west {} east {}]
  foreach load $loads {
    dict lappend halves [expr {[lindex [pin_centre $load] 0] < $middle ? "west" : "east"}] $load
  }
  set buffers {}
  dict for {half members} $halves {
    lassign [centroid [lmap load $members {$load getInst}]] x y
    set output [clock_buffer ${name}_$half $master [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $net]
    foreach load $members {
      $load disconnect
      $load connect $output
    }
    lappend buffers [$block findInst ${name}_${half}_buffer]
  }
  $driver setLocation {*}[centroid $buffers]
  utl::info FLW 35 "Split $name: [llength $loads] loads behind two buffers."
}
