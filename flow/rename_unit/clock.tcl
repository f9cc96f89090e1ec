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

# CLOCK PINS
# The clock pins of registers and clock gates, the tiles' aside.
proc clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] || ![regexp {^(SDF|DFF|ICG)} [[$inst getMaster] getName]]} {
      continue
    }
    lappend pins [$inst findITerm CLK]
  }
  return $pins
}

proc sta_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc worst_clock_pin_slew {} {
  sta::worst_slack_cmd max
  set worst 0.0
  set name ""
  foreach iterm [clock_pins] {
    set slew [get_property [sta_pin $iterm] slew_max_rise]
    if {$slew > $worst} {
      set worst $slew
      set name [[$iterm getInst] getName]
    }
  }
  return [list $worst $name]
}

# Gives every clock pin, gates' included, that sees more than limit of slew
# a BUFx8 of its own halfway from the driver of its net. The builder takes
# the clock gates for macros, and left the list gates and the decode gate at
# the end of wires up to 150 um long, with 84 to 109 ps at TT. A register's
# buffer is fed from the input of its leaf buffer, beside which it stands,
# so that its clock comes about as early as its leaf's other registers: fed
# from the leaf itself, d_valid came 78.0 ps after the mean at WC, against
# sign-off's 55.5. A register alone behind a buffer of its own, such as the
# reset synchronizer, has no leaf to keep up with, and its buffer stays on
# its net: fed from above, the synchronizer's second buffer put 45 um of
# wire on the ungated group's delay chain again, and d_valid read +43.1 ps.
# A gate's registers are trimmed as a group afterwards, so a gate's buffer
# stays on its net. Once a net has lost a load to a buffer, its
# parasitics are estimated again before its next pin is measured, since the
# session drops a changed net's wire: four of the ten retire gates on one
# net then read 38.7 to 43.6 ps and keep their pin.
proc buffer_slow_clock_pins {limit} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  sta::worst_slack_cmd max
  set slow {}
  foreach iterm [clock_pins] {
    if {[get_property [sta_pin $iterm] slew_max_rise] > $limit} {
      lappend slow $iterm
    }
  }
  set changed {}
  set count 0
  foreach sink $slow {
    set net [$sink getNet]
    if {[dict exists $changed [$net getName]]} {
      estimate_parasitics -placement
      dict unset changed [$net getName]
    }
    set slew [get_property [sta_pin $sink] slew_max_rise]
    if {$slew <= $limit} {
      utl::info FLW 43 [format "%s: %.1f ps of clock slew at WC on %s once its net is unloaded, left there." \
        [[$sink getInst] getName] $slew [$net getName]]
      continue
    }
    set driver [[$net getFirstOutput] getInst]
    set source $net
    if {![is_gate [$sink getInst]] && [is_repeater $driver] && [llength [net_loads $net]] > 1} {
      set source [[$driver findITerm A] getNet]
    }
    lassign [$driver getLocation] driver_x driver_y
    lassign [[$sink getInst] getLocation] x y
    set name clock_pin_[incr ::clock_pin_buffers]
    set near [clock_buffer $name BUFx8_ASAP7_75t_L [expr {($driver_x + $x) / 2.0 / $dbu}] [expr {($driver_y + $y) / 2.0 / $dbu}] $source]
    $sink disconnect
    $sink connect $near
    dict set changed [$net getName] 1
    incr count
    utl::info FLW 36 [format "%s: %.1f ps of clock slew at WC on %s, now behind %s on %s." [[$sink getInst] getName] \
      $slew [$net getName] $name [$source getName]]
  }
  if {$count} {
    estimate_parasitics -placement
  }
  return $count
}

# PORT REGISTERS
# Registers and clock gates on a path from a data input or to an output,
# found through the logic between them, by name. The clock, reset and scan
# enable ports are left out, as sign-off leaves them out.
proc port_registers {} {
  set block [ord::get_db_block]
  set found {}
  set nets {}
  foreach port [$block getBTerms] {
    if {[$port getIoType] eq "INPUT" && [$port getName] ni {clk axi_clk scan_en rst_n axi_rst_n} && [$port getNet] ne "NULL"} {
      lappend nets [$port getNet]
    }
  }
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [net_loads $net] {
      set inst [$iterm getInst]
      if {[is_sequential $inst]} {
        dict set found [$inst getName] 1
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }

  set nets {}
  foreach port [$block getBTerms] {
    if {[$port getIoType] eq "OUTPUT" && [$port getNet] ne "NULL"} {
      lappend nets [$port getNet]
    }
  }
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    if {[is_sequential $inst]} {
      dict set found [$inst getName] 1
      continue
    }
    foreach input [net_inputs $inst] {
      lappend nets $input
    }
  }
  return $found
}

proc is_sequential {inst} {
  return [expr {[[$inst getMaster] isBlock] || [regexp {^(SDF|DFF|ICG)} [[$inst getMaster] getName]]}]
}

proc net_inputs {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# Puts a chain of count BUFx4 between a net and some of its loads, at the
# loads' centroid, and returns the chain's buffers.
proc delay_chain {name net loads count} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [centroid [lmap load $loads {$load getInst}]] x y
  set input $net
  set buffers {}
  for {set index 0} {$index < $count} {incr index} {
    set input [clock_buffer ${name}_$index BUFx4_ASAP7_75t_L [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $input]
    lappend buffers [$block findInst ${name}_${index}_buffer]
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

# Offsets of a clock's port registers from the mean arrival at WC, by the
# clock pin's iterm, gates left out.
proc port_offsets {clock names} {
  set mean [mean_clock_arrival $clock WC]
  set offsets {}
  foreach iterm [clock_pins] {
    set inst [$iterm getInst]
    if {[is_gate $inst] || ![dict exists $names [$inst getName]]} {
      continue
    }
    set arrival [::clock_arrival::at_vertex [lindex [[sta_pin $iterm] vertices] 0] rise]
    if {![dict exists $arrival $clock WC]} {
      continue
    }
    dict set offsets $iterm [expr {[sta::time_sta_ui [dict get $arrival $clock WC]] - $mean}]
  }
  return $offsets
}

# The port registers of clk whose clock comes more than limit ahead of the
# mean at WC go behind a chain of BUFx4 on their leaf net, with the fewest
# buffers that bring the earliest of them within limit. The other loads of
# the leaf, clock gates among them, stay where they are.
proc delay_early_port_registers {limit names} {
  set block [ord::get_db_block]
  set groups {}
  dict for {iterm offset} [port_offsets clk $names] {
    if {$offset < -$limit} {
      dict lappend groups [[$iterm getNet] getName] $iterm
    }
  }
  set chains {}
  set index 0
  dict for {net_name loads} $groups {
    dict set chains $index [dict create net [$block findNet $net_name] loads $loads count 0 buffers {} step 20.0]
    incr index
  }

  for {set round 0} {$round < 5} {incr round} {
    sta::worst_slack_cmd max
    set offsets [port_offsets clk $names]
    set changed 0
    dict for {index chain} $chains {
      set times [lmap load [dict get $chain loads] {dict get $offsets $load}]
      set earliest [tcl::mathfunc::min {*}$times]
      set latest [tcl::mathfunc::max {*}$times]
      set count [dict get $chain count]
      if {$count == 0} {
        dict set chains $index start $earliest
      } else {
        dict set chains $index step [expr {max(5.0, ($earliest - [dict get $chain start]) / $count)}]
      }
      dict set chains $index earliest $earliest
      if {$round == 4} {
        continue
      }
      set add 0
      if {$earliest < -$limit} {
        set add [expr {int(ceil((-$limit - $earliest) / [dict get $chains $index step]))}]
      } elseif {$count > 0 && ($latest > $limit || $earliest - [dict get $chains $index step] >= -$limit)} {
        set add -1
      }
      if {$add == 0} {
        continue
      }
      set net [dict get $chain net]
      set loads [dict get $chain loads]
      if {$count > 0} {
        remove_chain $net $loads [dict get $chain buffers]
      }
      incr count $add
      dict set chains $index buffers [delay_chain clk_port_${index}_${round} $net $loads $count]
      dict set chains $index count $count
      incr changed
    }
    if {!$changed} {
      break
    }
    detailed_placement
    estimate_parasitics -placement
  }

  set buffers 0
  dict for {index chain} $chains {
    incr buffers [dict get $chain count]
    utl::info FLW 37 [format "%d port registers on %s behind %d buffers, the earliest from %.1f to %.1f ps off the mean." \
      [llength [dict get $chain loads]] [[dict get $chain net] getName] [dict get $chain count] \
      [dict get $chain start] [dict get $chain earliest]]
  }
  return $buffers
}

proc report_port_offsets {names} {
  sta::worst_slack_cmd max
  set offsets [port_offsets clk $names]
  set worst 0.0
  set name ""
  set over 0
  dict for {iterm offset} $offsets {
    if {abs($offset) > abs($worst)} {
      set worst $offset
      set name [[$iterm getInst] getName]
    }
    if {abs($offset) > 35.0} {
      incr over
    }
  }
  utl::info FLW 38 [format "clk port registers at WC: %d, %d more than 35 ps off the mean of %.1f ps, the farthest %s at %+.1f ps." \
    [dict size $offsets] $over [mean_clock_arrival clk WC] $name $worst]
}

# RESET SYNCHRONIZER
# The core reset synchronizer's second stage gets a leaf buffer of its own,
# fed from the first net up its tree at which setup out of it, into the
# tiles' rst_n pins, keeps target at WC. The tiles ask for rst_n about
# 565 ps ahead of their clock, and global routing took 48 ps from this path
# in the last build, so its clock must come early rather than its data
# faster. Hold out of it shrinks by the same step at BC and is reported.
# The buffer stands beside the driver of the net that feeds it, and drives
# the wire to the synchronizer itself: standing at the synchronizer, its
# 89 um of wire loaded the ungated group's delay chain, whose registers then
# came 35 to 43 ps after the mean at WC, every one a port register.
proc early_reset_clock {target} {
  set block [ord::get_db_block]
  set sync ""
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  dict for {first second} [first_stages $flops] {
    if {[source_port [[$block findInst $first] findITerm D]] eq "rst_n"} {
      set sync $second
    }
  }
  set name [$sync getName]
  set clock_iterm [$sync findITerm CLK]
  set leaf [$clock_iterm getNet]
  set setup [reset_setup $name]
  set hold [reset_hold $name]
  set start [get_property [sta_pin $clock_iterm] arrival_max_rise]
  if {$setup >= $target} {
    utl::info FLW 39 [format "%s: setup %.1f ps at WC, left on %s." $name $setup [$leaf getName]]
    return
  }

  set dbu [$block getDbUnitsPerMicron]
  lassign [$sync getLocation] x y
  set net [clock_buffer reset_clock BUFx8_ASAP7_75t_L [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $leaf]
  set buffer [$block findInst reset_clock_buffer]
  $clock_iterm disconnect
  $clock_iterm connect $net
  set candidate $leaf
  while {1} {
    set driver [[$candidate getFirstOutput] getInst]
    if {![is_repeater $driver]} {
      break
    }
    set candidate [[$driver findITerm A] getNet]
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $candidate
    $buffer setLocation {*}[[[$candidate getFirstOutput] getInst] getLocation]
    estimate_parasitics -placement
    if {[reset_setup $name] >= $target} {
      break
    }
  }
  utl::info FLW 40 [format "%s: clocked through reset_clock_buffer from %s, %.1f ps earlier at WC; setup into the tiles %.1f to %.1f ps at WC, hold out %.1f to %.1f ps at BC." \
    $name [$candidate getName] [expr {$start - [get_property [sta_pin $clock_iterm] arrival_max_rise]}] \
    $setup [reset_setup $name] $hold [reset_hold $name]]
}

proc reset_setup {name} {
  return [worst_path_slack [find_timing_paths -from [get_cells $name] -to [get_pins u_tile_*/rst_n] -path_delay max -corner WC]]
}

proc reset_hold {name} {
  return [worst_path_slack [find_timing_paths -from [get_cells $name] -path_delay min -corner BC -group_path_count 10]]
}

proc worst_path_slack {paths} {
  set worst 1e6
  foreach path_end $paths {
    set worst [expr {min($worst, [get_property $path_end slack])}]
  }
  return $worst
}
