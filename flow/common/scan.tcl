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

  set out [open $order_file w]
  puts $out "# chain position instance polarity"
  puts $out "# polarity: the flop's QN holds the bit shifted in at scan_in (true) or its complement (inverted)"
  for {set chain 0} {$chain < $chains} {incr chain} {
    set members [lrange $flops [expr {$chain * $total / $chains}] [expr {($chain + 1) * $total / $chains - 1}]]
    set half [expr {[llength $members] / 2}]
    set west [lrange $members 0 [expr {$half - 1}]]
    set east [lrange $members $half end]
    set scan_in "scan_in\[$chain\]"
    set scan_out "scan_out\[$chain\]"
    if {[port_x $block $scan_in] <= [port_x $block $scan_out]} {
      set order [concat [serpentine $west up] [serpentine $east down]]
    } else {
      set order [concat [serpentine $east up] [serpentine $west down]]
    }

    set previous [[$block findBTerm $scan_in] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block $scan_in]
      [$block findBTerm $scan_in] connect $previous
    }
    set position 0
    foreach flop $order {
      [$flop findITerm SI] connect $previous
      set previous [output_net $flop QN]
      set output [expr {$position % 2 ? "true" : "inverted"}]
      puts $out "$chain $position [string map {\\ {}} [$flop getName]] $output"
      incr position
    }

    if {[llength [$previous getBTerms]] > 0} {
      error "the last flop of chain $chain already drives a port"
    }
    set port [$block findBTerm $scan_out]
    set held [$port getNet]
    $port disconnect
    $port connect $previous
    if {$held ne "NULL"} {
      remove_dangling $held
    }
    utl::info FLW 2 "Chain $chain holds [llength $order] flops."
  }
  close $out
}
