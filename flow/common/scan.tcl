# SCAN FLOP SWAP
# The flow's scan_replace fails on ASAP7, so the flops are swapped by odb.
# SDFHx1 to x3 take the place of DFFHQNx1 to x3 pin for pin and add SE and SI.
# No scan flop has an asynchronous reset, so any other register stops the swap.
proc scan_swap {enable_port} {
  set block [ord::get_db_block]
  set enable [[$block findBTerm $enable_port] getNet]
  set flops {}
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^DFFHQNx[123]_} $name]} {
      lappend flops $inst
    } elseif {[regexp {^(DFF|DHL|DLL|SDF)} $name]} {
      error "[$inst getName] is a $name, which has no scan twin"
    }
  }

  foreach flop $flops {
    regsub {^DFFHQN} [[$flop getMaster] getName] SDFH scan_name
    set master [[ord::get_db] findMaster $scan_name]
    set name [$flop getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$flop findITerm $pin] getNet]
    }
    odb::dbInst_destroy $flop

    set scan [odb::dbInst_create $block $master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan findITerm $pin] connect $net
      }
    }
    [$scan findITerm SE] connect $enable
  }
  utl::info FLW 1 "Swapped [llength $flops] flops for scan flops."
  return [llength $flops]
}

# CHAIN STITCHING
# One strip of a chain in serpentine order: row by row, up or down, with the
# direction along each row alternating.
proc serpentine {flops direction} {
  set block [ord::get_db_block]
  set core_y [[$block getCoreArea] yMin]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set keyed {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set row [expr {($y - $core_y) / $row_height}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $flop]
  }
  set order [expr {$direction eq "up" ? "-increasing" : "-decreasing"}]
  set sorted [lsort -integer $order -index 0 [lsort -integer -index 1 $keyed]]
  return [lmap item $sorted {lindex $item 2}]
}

proc port_x {block name} {
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    error "no port $name"
  }
  set box [$port getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Removes cells whose outputs drive nothing, such as the tie cell and buffers
# that held a scan output low before stitching.
proc remove_dangling {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        return
      }
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_dangling $input
    }
  }
}

# Stitches every scan flop into chains by location, after global placement.
# The flops are split into equal chains from west to east, and each chain
# into two strips, up the strip nearer its scan input and down the other, so
# that both ends of a chain lie by the pin edge. SDFH has only QN, so the
# chain inverts at every flop and the order file gives each flop's polarity.
proc scan_stitch {chains order_file} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops [list [lindex [$inst getLocation] 0] $inst]
    }
  }
  set flops [lmap item [lsort -integer -index 0 $flops] {lindex $item 1}]
  set total [llength $flops]

  set orders {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set members [lrange $flops [expr {$chain * $total / $chains}] [expr {($chain + 1) * $total / $chains - 1}]]
    set half [expr {[llength $members] / 2}]
    set west [lrange $members 0 [expr {$half - 1}]]
    set east [lrange $members $half end]
    if {[port_x $block "scan_in\[$chain\]"] <= [port_x $block "scan_out\[$chain\]"]} {
      set order [concat [serpentine $west up] [serpentine $east down]]
    } else {
      set order [concat [serpentine $east up] [serpentine $west down]]
    }

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set head [$scan_in getNet]
    if {$head eq "NULL"} {
      set head [odb::dbNet_create $block "scan_in\[$chain\]"]
      $scan_in connect $head
    }
    set last [output_net [lindex $order end] QN]
    if {[llength [$last getBTerms]] > 0} {
      error "the last flop of chain $chain already drives a port"
    }
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set held [$scan_out getNet]
    connect_chain $order $head $scan_out
    if {$held ne "NULL"} {
      remove_dangling $held
    }
    lappend orders $order
    utl::info FLW 2 "Chain $chain holds [llength $order] flops."
  }
  write_chains $order_file $orders
}

# Connects a chain's flops in order, the first to the head net and the last
# one's QN to the tail pin, which is a port or a buffer's input.
proc connect_chain {order head tail} {
  set previous $head
  foreach flop $order {
    set pin [$flop findITerm SI]
    if {[$pin getNet] ne "NULL"} {
      $pin disconnect
    }
    $pin connect $previous
    set previous [output_net $flop QN]
  }
  if {[$tail getNet] ne "NULL"} {
    $tail disconnect
  }
  $tail connect $previous
}

proc write_chains {order_file orders} {
  set out [open $order_file w]
  puts $out "# chain position instance polarity"
  puts $out "# polarity: the flop's QN holds the bit shifted in at scan_in (true) or its complement (inverted)"
  set chain 0
  foreach order $orders {
    set position 0
    foreach flop $order {
      set polarity [expr {$position % 2 ? "true" : "inverted"}]
      puts $out "$chain $position [string map {\\ {}} [$flop getName]] $polarity"
      incr position
    }
    incr chain
  }
  close $out
}

# The order file names each flop as the netlist writes it, without the
# database's escapes, so the flops are looked up by that form.
proc read_chains {order_file} {
  set block [ord::get_db_block]
  set scan_flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      dict set scan_flops [string map {\\ {}} [$inst getName]] $inst
    }
  }
  set orders {}
  set file [open $order_file]
  foreach line [split [read $file] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    lassign $line chain position name
    if {![dict exists $scan_flops $name]} {
      error "$order_file names $name, which is no scan flop of the design"
    }
    while {[llength $orders] <= $chain} {
      lappend orders {}
    }
    lset orders $chain [linsert [lindex $orders $chain] end [dict get $scan_flops $name]]
  }
  close $file
  return $orders
}

# The pin that the last flop of a chain drives towards its scan output,
# found from the port back through the port's buffers.
proc chain_tail {chain} {
  set block [ord::get_db_block]
  set pin [$block findBTerm "scan_out\[$chain\]"]
  set net [$pin getNet]
  while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
    set inst [[$net getFirstOutput] getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      return $pin
    }
    set pin [$inst findITerm A]
    if {$pin eq "NULL"} {
      error "scan_out\[$chain\] is driven through [$inst getName], which is no buffer"
    }
    set net [$pin getNet]
  }
  error "scan_out\[$chain\] has no scan flop behind it"
}

# Flops of one clock leaf in a walk that always takes the nearest flop left,
# starting from the point where the chain stands.
proc nearest_walk {flops x y} {
  set left {}
  foreach flop $flops {
    lassign [$flop getLocation] flop_x flop_y
    lappend left [list $flop_x $flop_y $flop]
  }
  set order {}
  while {[llength $left]} {
    set best 0
    set best_distance 1e18
    set index 0
    foreach item $left {
      set distance [expr {abs([lindex $item 0] - $x) + abs([lindex $item 1] - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lassign [lindex $left $best] x y flop
    lappend order $flop
    set left [lreplace $left $best $best]
  }
  return $order
}

# Leaves of one strip in bands of the given height, up or down the strip,
# with the direction along each band alternating.
proc leaf_serpentine {leaves band direction} {
  set keyed {}
  foreach leaf $leaves {
    lassign $leaf x y
    set row [expr {int($y / $band)}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $leaf]
  }
  set order [expr {$direction eq "up" ? "-increasing" : "-decreasing"}]
  set sorted [lsort -integer $order -index 0 [lsort -real -index 1 $keyed]]
  return [lmap item $sorted {lindex $item 2}]
}

# Splits items of {x y flops} in x order into the given number of parts of
# about equal flop counts, keeping each item whole.
proc split_by_count {items parts} {
  set total 0
  foreach item $items {
    incr total [llength [lindex $item 2]]
  }
  set result [lrepeat $parts {}]
  set running 0
  foreach item [lsort -real -index 0 $items] {
    set size [llength [lindex $item 2]]
    set part [expr {min($parts - 1, int(($running + $size / 2.0) * $parts / $total))}]
    lset result $part [linsert [lindex $result $part] end $item]
    incr running $size
  }
  return $result
}

# Stitches the chains again once the clock tree is built, so that
# consecutive flops share a clock leaf wherever they can: a scan path from
# one leaf to another carries the skew between them into its hold check.
# The leaves are shared out between the chains from west to east and each
# chain runs up the western half of its leaves and down the eastern half, as
# at placement, taking the flops of one leaf after another. The chains keep
# their count and their scan ports with the buffers on them.
proc scan_order_by_leaf {placed_file order_file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set placed [read_chains $placed_file]
  set chains [llength $placed]

  set heads {}
  set tails {}
  set flops {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set order [lindex $placed $chain]
    lappend heads [[[lindex $order 0] findITerm SI] getNet]
    lappend tails [chain_tail $chain]
    lappend flops {*}$order
  }
  set scan_flops 0
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      incr scan_flops
    }
  }
  if {$scan_flops != [llength $flops]} {
    error "$placed_file holds [llength $flops] flops, the design $scan_flops scan flops"
  }

  # LEAVES
  set members {}
  foreach flop $flops {
    dict lappend members [[[$flop findITerm CLK] getNet] getName] $flop
  }
  set leaves {}
  dict for {name leaf_flops} $members {
    set x 0.0
    set y 0.0
    foreach flop $leaf_flops {
      lassign [$flop getLocation] flop_x flop_y
      set x [expr {$x + $flop_x}]
      set y [expr {$y + $flop_y}]
    }
    set count [llength $leaf_flops]
    lappend leaves [list [expr {$x / $count}] [expr {$y / $count}] $leaf_flops]
  }

  # ORDER
  # Bands of 6 um keep the step from one leaf to the next short.
  set band [expr {6.0 * $dbu}]
  set orders {}
  set chain 0
  foreach part [split_by_count $leaves $chains] {
    lassign [split_by_count $part 2] west east
    if {[port_x $block "scan_in\[$chain\]"] <= [port_x $block "scan_out\[$chain\]"]} {
      set strips [concat [leaf_serpentine $west $band up] [leaf_serpentine $east $band down]]
    } else {
      set strips [concat [leaf_serpentine $east $band up] [leaf_serpentine $west $band down]]
    }
    set x [port_x $block "scan_in\[$chain\]"]
    set y [[$block getCoreArea] yMin]
    set order {}
    foreach leaf $strips {
      set walk [nearest_walk [lindex $leaf 2] $x $y]
      lassign [[lindex $walk end] getLocation] x y
      lappend order {*}$walk
    }
    lappend orders $order
    incr chain
  }

  # STITCHING
  # Every scan input is freed first, so that a buffer that repair put on a
  # scan path only and that now drives nothing can be removed.
  set freed {}
  foreach flop $flops {
    set pin [$flop findITerm SI]
    dict set freed [[$pin getNet] getName] [$pin getNet]
    $pin disconnect
  }
  for {set chain 0} {$chain < $chains} {incr chain} {
    connect_chain [lindex $orders $chain] [lindex $heads $chain] [lindex $tails $chain]
  }
  foreach name [dict keys $freed] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getITermCount] == 1 && [llength [$net getBTerms]] == 0} {
      remove_dangling $net
    }
  }

  set shared 0
  foreach order $orders {
    foreach previous [lrange $order 0 end-1] flop [lrange $order 1 end] {
      if {[[$previous findITerm CLK] getNet] eq [[$flop findITerm CLK] getNet]} {
        incr shared
      }
    }
  }
  write_chains $order_file $orders
  utl::info FLW 13 "Chains by clock leaf: [dict size $members] leaves, [lmap order $orders {llength $order}] flops, $shared of [expr {[llength $flops] - $chains}] scan paths within a leaf."
}
