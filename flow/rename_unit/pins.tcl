read_db $::env(BUILD)/results/2_1_floorplan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {double([[$block getDieArea] dx]) / $dbu}]
set die_height [expr {double([[$block getDieArea] dy]) / $dbu}]
set centre [expr {$die_width / 2}]

# CLOCKS AND RESETS
# Core clock and reset enter at the south centre, the AXI pair at the north
# centre, so that each tree starts in the middle of the tiles it feeds.
place_pin -pin_name clk -layer M5 -location [list $centre 0] \
  -pin_size {0.024 0.48} -force_to_die_boundary
place_pin -pin_name rst_n -layer M5 -location [list [expr {$centre + 1.2}] 0] \
  -pin_size {0.024 0.48} -force_to_die_boundary
place_pin -pin_name axi_clk -layer M5 -location [list $centre $die_height] \
  -pin_size {0.024 0.48} -force_to_die_boundary
place_pin -pin_name axi_rst_n -layer M5 -location [list [expr {$centre + 1.2}] $die_height] \
  -pin_size {0.024 0.48} -force_to_die_boundary

# INTERFACE EDGES
source flow/rename_unit/pin_edges.tcl

write_db $::env(BUILD)/results/2_2_pins.odb
