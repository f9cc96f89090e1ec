# Walks back from a pin's net through buffers, inverters and clock gates to
# the port that drives it, or returns an empty name.
proc source_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set ports [$net getBTerms]
    if {[llength $ports]} {
      return [[lindex $ports 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Returns the flop whose D pin is reached from a net through buffers and
# inverters only.
proc next_flop {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "D"} {
      return $inst
    }
    if {[regexp {^(BUF|INV|HB)} $master]} {
      set found [next_flop [[$inst findITerm Y] getNet]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

# The reset synchronizers' first stages, each with the second stage that
# its output feeds, by name.
proc first_stages {flops} {
  set stages {}
  foreach inst $flops {
    if {[source_port [$inst findITerm D]] in {rst_n axi_rst_n}} {
      set second [next_flop [[$inst findITerm QN] getNet]]
      if {$second eq ""} {
        error "no second stage found after [$inst getName]"
      }
      dict set stages [$inst getName] $second
    }
  }
  if {[dict size $stages] != 2} {
    error "found [dict size $stages] reset synchronizers, expected 2"
  }
  return $stages
}

# Puts each first stage just ahead of its second stage, if that is in the order.
proc place_first_stages {order stages} {
  set block [ord::get_db_block]
  dict for {name second} $stages {
    set position [lsearch -exact $order $second]
    if {$position >= 0} {
      set order [linsert $order $position [$block findInst $name]]
    }
  }
  return $order
}

proc remove_first_stages {flops stages} {
  return [lmap inst $flops {
    if {[dict exists $stages [$inst getName]]} continue
    set inst
  }]
}

# LEAF ORDER
# Orders flops by the clock net at their clock pin. The leaves are cut into
# count chains of equal length from west to east by their centroids, and each
# chain runs east through its southern leaves and back west through its
# northern ones, since both of its scan pins are on the west edge. Inside a
# leaf the flops follow the direction of travel.
proc leaf_chains {flops count} {
  set leaves {}
  foreach flop $flops {
    dict lappend leaves [[[$flop findITerm CLK] getNet] getName] $flop
  }
  set keyed {}
  dict for {name members} $leaves {
    lappend keyed [list [lindex [centroid $members] 0] $name]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 $keyed] {
    lappend ordered {*}[lsort -command by_x [dict get $leaves [lindex $item 1]]]
  }

  set chains {}
  set total [llength $ordered]
  for {set index 0} {$index < $count} {incr index} {
    set members [lrange $ordered [expr {$index * $total / $count}] [expr {($index + 1) * $total / $count - 1}]]
    lappend chains [serpentine_leaves $members]
  }
  return $chains
}

proc by_x {a b} {
  return [expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}]
}

proc serpentine_leaves {flops} {
  set pieces {}
  foreach flop $flops {
    dict lappend pieces [[[$flop findITerm CLK] getNet] getName] $flop
  }
  set keyed {}
  dict for {name members} $pieces {
    lassign [centroid $members] x y
    lappend keyed [list $y $x $name]
  }
  set south {}
  set north {}
  set seen 0
  foreach item [lsort -integer -index 0 $keyed] {
    lassign $item y x name
    if {$seen < [llength $flops] / 2} {
      lappend south [list $x $name]
    } else {
      lappend north [list $x $name]
    }
    incr seen [llength [dict get $pieces $name]]
  }
  set order {}
  foreach item [lsort -integer -index 0 $south] {
    lappend order {*}[lsort -command by_x [dict get $pieces [lindex $item 1]]]
  }
  foreach item [lsort -integer -decreasing -index 0 $north] {
    lappend order {*}[lreverse [lsort -command by_x [dict get $pieces [lindex $item 1]]]]
  }
  return $order
}

# RESTITCHING
# The net that reaches the first flop's scan input from a scan input port,
# through the port buffer and any repair buffers.
proc chain_head {port_name} {
  set net [[[ord::get_db_block] findBTerm $port_name] getNet]
  for {set depth 0} {$depth < 20} {incr depth} {
    set next ""
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return $net
      }
      if {[regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
        set next [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    if {$next eq ""} {
      break
    }
    set net $next
  }
  error "no scan input reached from $port_name"
}

# The flop whose output reaches a scan output port through buffers.
proc chain_tail {port_name} {
  set net [[[ord::get_db_block] findBTerm $port_name] getNet]
  for {set depth 0} {$depth < 20} {incr depth} {
    set inst [[$net getFirstOutput] getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      return $inst
    }
    if {![regexp {^(BUF|HB)} $master]} {
      break
    }
    set net [[$inst findITerm A] getNet]
  }
  error "no flop found behind $port_name"
}

proc chain_head_flop {port_name} {
  foreach iterm [[chain_head $port_name] getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
      return [$iterm getInst]
    }
  }
}

# Moves each chain's given first and last flop to its ends, out of whichever
# chain the leaf order put them in.
proc keep_ends {chains heads tails} {
  set ends [concat $heads $tails]
  set chains [lmap members $chains {
    lmap flop $members {
      if {$flop in $ends} continue
      set flop
    }
  }]
  return [lmap members $chains head $heads tail $tails {
    concat [list $head] $members [list $tail]
  }]
}

# Removes buffers that drive nothing, and the buffers that fed only them.
proc prune_buffers {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
    return
  }
  set inst [$driver getInst]
  set input [[$inst findITerm A] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  if {$input ne "NULL"} {
    prune_buffers $input
  }
}

# Stitches each chain of the dict {chain flops} again in its new order, from
# the net that fed its old first flop to the buffer at its scan output port,
# and writes the order file. A chain that keeps its last flop keeps the path
# from it to the port as it is. Returns the names of the nets of the old
# order, on which buffers may now drive nothing (prune_old_nets).
proc restitch {chain_flops order_path} {
  set block [ord::get_db_block]
  set heads {}
  set tails {}
  dict for {chain members} $chain_flops {
    dict set heads $chain [chain_head "scan_in\[$chain\]"]
    set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set buffer [[$port_net getFirstOutput] getInst]
    if {![regexp {^BUF} [[$buffer getMaster] getName]]} {
      error "scan_out\[$chain\] has no port buffer"
    }
    dict set tails $chain $buffer
  }

  set old_nets {}
  dict for {chain members} $chain_flops {
    foreach flop $members {
      set iterm [$flop findITerm SI]
      if {[$iterm getNet] ne "NULL"} {
        dict set old_nets [[$iterm getNet] getName] [$iterm getNet]
        $iterm disconnect
      }
    }
  }

  set order_file [open $order_path w]
  puts $order_file "# chain position instance output"
  dict for {chain members} $chain_flops {
    set previous [dict get $heads $chain]
    set position 0
    foreach flop $members {
      [$flop findITerm SI] connect $previous
      set previous [output_net $flop QN]
      puts $order_file "$chain $position [$flop getName] [expr {$position % 2 ? "true" : "inverted"}]"
      incr position
    }
    set input [[dict get $tails $chain] findITerm A]
    if {[chain_tail "scan_out\[$chain\]"] ne [lindex $members end]} {
      set old [$input getNet]
      $input disconnect
      $input connect $previous
      dict set old_nets [$old getName] $old
    }
  }
  close $order_file
  return [dict keys $old_nets]
}

# Removes the buffers that drive nothing on the nets of the old order, and
# returns how many went. The tree stage calls it after its last repair. The
# resizer keeps its list of drivers from the tree builder's repair until it
# edits the netlist itself, and a buffer destroyed in the database before
# then stays on that list: repair_design read a freed pin and crashed
# (signal 11). The resizer's own remove_buffers stopped on EST-0104
# (inconsistent parasitics) in the tree stage's session.
proc prune_old_nets {names} {
  set block [ord::get_db_block]
  set before [llength [$block getInsts]]
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      prune_buffers $net
    }
  }
  return [expr {$before - [llength [$block getInsts]]}]
}
