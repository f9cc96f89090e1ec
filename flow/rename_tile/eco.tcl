source flow/common/open.tcl
source flow/rename_tile/corners.tcl

set ::clock_tree_built 1
open_corners $::env(BUILD)/results/5_route.odb flow/rename_tile/func.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set reports $::env(BUILD)/reports
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25

# PARASITICS
# The routed wires' parasitics come from a session of their own, so that the
# repair below starts from the same figures as sign-off.
foreach corner {WC BC} {
  read_spef -corner $corner $::env(BUILD)/results/5_route.spef
}

# The SDC picks the port budgets' reference register from the clock arrivals
# while it is read, so it is read again with the parasitics in place, as
# sign-off reads it. On the top, reading it first moved a port's slack by
# 17 ps against sign-off's.
read_sdc flow/rename_tile/func.sdc
set_propagated_clock [all_clocks]
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

# EDITS
# The placement and size of every cell is recorded, so that the nets of cells
# that the edits add, resize or move can be found afterwards.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
}
global_route -start_incremental

# The input gate enable's last gate sits by the grp_load pin at the west end
# of the tile, 35 um from the buffer that drives the gate clones, so it moves
# beside that buffer.
set buffer [$block findInst input_enable_buffer]
foreach iterm [[[$buffer findITerm A] getNet] getITerms] {
  if {[$iterm isOutputSignal]} {
    set enable_gate [$iterm getInst]
  }
}
$enable_gate setLocation {*}[$buffer getLocation]

# REPAIR
# Buffer removal crashes the resizer on extracted parasitics, so setup repair
# runs without it.
# Slew is repaired at both corners, since the repair's clones left nine pins
# at FF over the limit (340 ps against 320).
repair_design -slew_margin 10
repair_timing -setup -setup_margin 5 -skip_buffer_removal
repair_timing -hold -hold_margin 10 -setup_margin 0

# Cells that the edits left alone are locked while the new and resized ones
# are legalized, so that their wires stay.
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

# ROUTE
# Every net on a cell that was added, resized or moved loses its wires, so
# that the detailed router connects it afresh. The nets of the cells beside
# them go too: with their old wires kept, the router found no access point on
# a neighbour's pin next to a new hold buffer (DRT-1231) and stopped.
set changed {}
foreach inst [$block getInsts] {
  set now [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
  if {![dict exists $before [$inst getName]] || [dict get $before [$inst getName]] ne $now} {
    lappend changed $inst
  }
}
set margin [expr {[$block getDbUnitsPerMicron] / 2}]
set areas {}
foreach inst $changed {
  set box [$inst getBBox]
  lappend areas [list [expr {[$box xMin] - $margin}] [$box yMin] [expr {[$box xMax] + $margin}] [$box yMax]]
}
set nearby {}
foreach inst [$block getInsts] {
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
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set touched [$net getName] $net
    }
  }
}
# Pins on which an earlier run of this stage found no access point
# (DRT-1231, below) add their nets.
set access_file $::env(BUILD)/results/5_3_eco.access
if {[file exists $access_file]} {
  set file [open $access_file]
  foreach pin [split [string trim [read $file]] \n] {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $pin [expr {$slash + 1}] end]]}]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "5_3_eco.access names $pin, which is not a connected pin"
    }
    dict set touched [[$iterm getNet] getName] [$iterm getNet]
  }
  close $file
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 8 "Routing [dict size $touched] nets again."
global_route -end_incremental -congestion_report_file $reports/5_3_eco_congestion.rpt

# The router can stop on a pin without an access point (DRT-1231) on a net
# that the edits did not touch, since only the pins of nets without wires get
# access points when the route starts. A second detailed_route in the same
# session then reopened the whole tile (11,061 violations in its first pass),
# so the stage names the pins in 5_3_eco.access and stops, and make runs it
# again from the start, with those pins' nets among the nets that lose their
# wires above.
if {[catch {detailed_route -output_drc $reports/5_3_eco_drc.rpt -verbose 1} message]} {
  # The error carries only its ID, so the pin is read from the stage's log.
  set log [open $::env(BUILD)/logs/5_3_eco.log]
  set text [read $log]
  close $log
  set pins {}
  foreach {line pin} [regexp -all -inline {Pin (\S+) does not have access point} $text] {
    lappend pins $pin
  }
  set known {}
  if {[file exists $access_file]} {
    set file [open $access_file]
    set known [split [string trim [read $file]] \n]
    close $file
  }
  set pins [lmap pin [lsort -unique $pins] {expr {$pin in $known ? [continue] : $pin}}]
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

write_stage $::env(BUILD)/results/5_3_eco.odb
