# Steps that every ECO round on the routed top shares: opening the routed
# database with its parasitics, recording the cells before the edits,
# legalizing what the edits added, moved or resized, and routing their nets
# again.

# Opens a routed database with its extracted parasitics at each corner named,
# the tile's own view in each. The parasitics are read before the SDC,
# because the SDC measures the port budgets from the registers' mean clock
# arrival while it is read: read first, the SDC picked a reference register
# from arrivals without wires, 17 ps later at FF than the one that sign-off
# picks, and the retire inputs' hold read 17 ps better than sign-off's.
proc open_routed {database spef corners sdc} {
  read_db $database
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    set pvt [dict get {WC SS BC FF TC TT} $corner]
    set scope [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    foreach lib [[ord::get_db] getLibs] {
      if {![regexp {^asap7sc7p5t_28_([A-Z]+)_} [$lib getName] -> flavor]} {
        continue
      }
      foreach family {AO INVBUF OA SIMPLE SEQ} {
        foreach file [glob $::platform_dir/lib/NLDM/asap7sc7p5t_${family}_${flavor}VT_${pvt}_nldm_*.lib*] {
          read_liberty {*}$scope $file
        }
      }
    }
    read_liberty {*}$scope [tile_view $corner]
  }
  foreach corner $corners {
    set scope [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    read_spef {*}$scope $spef
  }
  set_wire_parasitics
  set_dont_use $::env(DONT_USE_CELLS)
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
}

# The placement, size and orientation of every cell, so that the cells that
# the edits add, resize or move can be found afterwards.
proc eco_snapshot {} {
  set before {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
  }
  return $before
}

proc eco_changed {before} {
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set now [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
    if {![dict exists $before [$inst getName]] || [dict get $before [$inst getName]] ne $now} {
      lappend changed $inst
    }
  }
  return $changed
}

# Cells that the edits left alone are locked while the new and resized ones
# are legalized, so that their wires stay.
proc eco_legalize {before} {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
  global_connect
}

# Every net on a cell that was added, resized or moved loses its wires, so
# that the detailed router connects it afresh. The nets of the cells beside
# them go too, because with their old wires kept the router can find no
# access point on a neighbour's pin next to a new buffer (DRT-1231). The
# caller has started an incremental global route before the edits.
proc eco_route {before output reports} {
  set block [ord::get_db_block]
  set changed [eco_changed $before]
  set margin [expr {[$block getDbUnitsPerMicron] / 2}]
  set areas {}
  foreach inst $changed {
    set box [$inst getBBox]
    lappend areas [list [expr {[$box xMin] - $margin}] [$box yMin] [expr {[$box xMax] + $margin}] [$box yMax]]
  }
  set nearby {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    foreach area $areas {
      lassign $area x0 y0 x1 y1
      if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
        lappend nearby $inst
        break
      }
    }
  }
  set touched {}
  foreach inst $nearby {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set touched [$net getName] $net
      }
    }
  }
  # Pins on which an earlier run of this round found no access point
  # (DRT-1231, below) add their nets.
  set access_file $output.access
  set known {}
  if {[file exists $access_file]} {
    set file [open $access_file]
    set known [split [string trim [read $file]] \n]
    close $file
  }
  foreach pin $known {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $pin [expr {$slash + 1}] end]]}]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "[file tail $access_file] names $pin, which is not a connected pin"
    }
    dict set touched [[$iterm getNet] getName] [$iterm getNet]
  }
  # Every net on a scan flop's SE pin loses its wires too. That pin is an M2
  # bar across the cell, which wires often meet on M2 itself, and the router
  # cuts a wire where it crosses the edge of one of its boxes. Where such a
  # cut lies on the bar, a later route stopped on DRT-1231 at the pin in the
  # pass with that edge, once it ripped the net up. Nets routed in the same
  # session never stopped so, and routing a stopped pin's net again only
  # moved the stop to another such pin.
  set scan_enable 0
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    set iterm [$inst findITerm SE]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {![dict exists $touched [$net getName]]} {
      dict set touched [$net getName] $net
      incr scan_enable
    }
  }
  utl::info FLW 14 "Routing $scan_enable scan enable nets again."
  # With ECO_FULL_ROUTE set, every net loses its wires and the router routes
  # the whole top again on the global route's guides.
  if {[info exists ::env(ECO_FULL_ROUTE)] && $::env(ECO_FULL_ROUTE)} {
    foreach net [$block getNets] {
      if {[$net getSigType] in {SIGNAL CLOCK}} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  set name [file tail $output]
  utl::info FLW 8 "Changed [llength $changed] cells, routing [dict size $touched] nets again."
  # The incremental route may leave overflow where new cells crowd a full
  # region, as 26 hold buffers among the retire registers once did; the
  # detailed router works it out, and the check below and sign-off's routing
  # check stop a round that it cannot.
  global_route -end_incremental -allow_congestion -congestion_report_file $reports/${name}_congestion.rpt
  # The router can stop on a pin without an access point (DRT-1231) on a
  # net that the edits did not touch, since only the pins of nets without
  # wires get access points when the route starts. A second detailed_route
  # in the same session reopened the whole design on the tile, so the round
  # names the pins in its access file and stops, and make runs it again from
  # the start with those pins' nets among the nets above.
  if {[catch {detailed_route -output_drc $reports/${name}_drc.rpt -drc_report_iter_step 1 -verbose 1} message]} {
    set log [open $::env(BUILD)/logs/$name.log]
    set text [read $log]
    close $log
    set pins {}
    foreach {line pin} [regexp -all -inline {Pin (\S+) does not have access point} $text] {
      if {$pin ni $known && $pin ni $pins} {
        lappend pins $pin
      }
    }
    if {$message eq "DRT-1231" && [llength $pins] > 0} {
      set file [open $access_file a]
      foreach pin $pins {
        puts $file $pin
        utl::info FLW 11 "DRT-1231 at $pin: its net is routed again in the next run."
      }
      close $file
    }
    error $message
  }
  check_antennas
  if {![design_is_routed]} {
    error "the top has unrouted nets after the ECO"
  }
  write_stage $output.odb
}
