source flow/common/open.tcl

read_db $::env(BUILD)/results/2_1_floorplan.odb
set block [ord::get_db_block]

# Places a list of ports evenly along the south edge on one layer's tracks,
# in the order given, from the west end of the core to its east end.
proc spread_south {layer offset pitch size ports} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set west [expr {double([$core xMin]) / $units}]
  set east [expr {double([$core xMax]) / $units}]
  set step [expr {($east - $west) / [llength $ports]}]
  set x [expr {$west + $step / 2}]
  foreach port $ports {
    set track [expr {$offset + round(($x - $offset) / $pitch) * $pitch}]
    place_pin -pin_name $port -layer $layer -pin_size $size \
      -location [list $track [expr {[lindex $size 1] / 2}]] -force_to_die_boundary
    set x [expr {$x + $step}]
  }
}

proc bits {port first count} {
  set names {}
  for {set bit $first} {$bit < $first + $count} {incr bit} {
    lappend names "$port\[$bit\]"
  }
  return $names
}

# INPUTS ON M3
# In data-flow order: the group slot by slot, then the commits slot by slot,
# then the restore. tile_id sits between the group and the commits, since
# both compare their register numbers with it, and the clock wake beside it
# nearest the root clock gate.
set inputs [list grp_valid grp_load grp_checkpoint {*}[bits grp_checkpoint_id 0 5]]
for {set slot 0} {$slot < 10} {incr slot} {
  lappend inputs {*}[bits grp_src_valid [expr {3 * $slot}] 3]
  lappend inputs {*}[bits grp_src_reg [expr {18 * $slot}] 18]
  lappend inputs "grp_dst_valid\[$slot\]"
  lappend inputs {*}[bits grp_dst_reg [expr {6 * $slot}] 6]
  lappend inputs {*}[bits grp_dst_entry [expr {10 * $slot}] 10]
}
lappend inputs {*}[bits tile_id 0 3] class_active
for {set slot 0} {$slot < 10} {incr slot} {
  lappend inputs "commit_valid\[$slot\]"
  lappend inputs {*}[bits commit_reg [expr {6 * $slot}] 6]
  lappend inputs {*}[bits commit_entry [expr {10 * $slot}] 10]
}
lappend inputs restore_valid restore_committed {*}[bits restore_checkpoint 0 5]
spread_south M3 0.009 0.036 {0.018 0.2} $inputs

# RESULTS, CLOCK AND SCAN ON M5
# The 40 read-port results spread over the whole edge, slot by slot, so that
# each slot's read muxes and result register sit along the edge under its pins
# beside the map entries. The clock, reset and scan enable take the middle of
# the edge, and each scan chain runs between its two pins.
set results {}
for {set slot 0} {$slot < 10} {incr slot} {
  set slot_results [concat [bits res_src_entry [expr {30 * $slot}] 30] [bits res_old_tag [expr {9 * $slot}] 9]]
  lappend results $slot_results
}
set middle [list {*}[bits scan_out 0 1] {*}[bits scan_in 1 1] rst_n clk scan_en]
set edge [concat [bits scan_in 0 1] {*}[lrange $results 0 4] $middle {*}[lrange $results 5 9] [bits scan_out 1 1]]
spread_south M5 0.012 0.048 {0.024 0.2} $edge

# CHECK
set placed 0
foreach port [$block getBTerms] {
  set pins [$port getBPins]
  if {[llength $pins] == 0 || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
    error "port [$port getName] has no place"
  }
  incr placed
}
utl::info FLW 4 "Placed $placed ports on the south edge."

write_stage $::env(BUILD)/results/2_2_pins.odb
