source flow/common/open.tcl
source flow/common/scan.tcl

open_stage $::env(BUILD)/results/2_3_pdn.odb WC flow/rename_tile/func.sdc
set block [ord::get_db_block]

# MAP ENTRIES
# The 80 speculative entry flops are held in two rows a quarter of the way up
# from the pin edge while the cells are spread, so the 40 read muxes and the
# override gather between them and the result pins. Bit b of the eight entries
# shares one tenth of the width, which keeps each 8:1 read mux's inputs
# together. Capture and restore are the only paths into the checkpoint rows,
# and none of them touches a pin, so the placer leaves those rows in the half
# away from the pins without a fence.
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set entry_row [expr {round(0.25 * [$core dy] / $row_height)}]
set slice [expr {[$core dx] / 10.0}]
set entries {}
foreach cell [get_cells g_speculative*] {
  if {[regexp {^g_speculative\[(\d)\]\.stored\[(\d)\]} [get_full_name $cell] -> entry bit]} {
    set inst [sta::sta_to_db_inst $cell]
    set row [expr {$entry_row + 2 * ($entry / 4)}]
    set x [expr {[$core xMin] + round(($bit + ($entry % 4 + 0.5) / 4.0) * $slice / $site_width) * $site_width}]
    $inst setLocation $x [expr {[$core yMin] + $row * $row_height}]
    $inst setPlacementStatus FIRM
    lappend entries $inst
  }
}
if {[llength $entries] != 80} {
  error "found [llength $entries] speculative entry flops, expected 80"
}

# GLOBAL PLACEMENT
# Synthesis buffers are taken out so that repair buffers the nets where they
# are placed.
remove_buffers
global_placement -timing_driven -routability_driven -density 0.60
foreach inst $entries {
  $inst setPlacementStatus PLACED
}

# SCAN CHAINS
# The chains are stitched again by clock leaf once the tree is built, and
# this order file holds the placement's order until then.
scan_stitch 2 $::env(BUILD)/results/3_place.chains
write_stage $::env(BUILD)/results/3_1_place_gp.odb

# REPAIR
# scan_en is left free here so that its port gets a buffer and its net, which
# reaches every flop, gets a buffer tree. Functional mode is restored for the
# rest of the stage.
free_scan_enable
buffer_ports
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_en]

# Setup is repaired to a 100 ps margin. Global routing read the worst path of
# the first placement 57 ps slower than the placement estimate, mostly on the
# reset's large fanout, and the clock gates lose their own insertion delay once
# the tree is built.
repair_timing -setup -setup_margin 100

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement

# SUPPLIES
# Port and repair buffers come after the grid's global_connect.
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_stage $::env(BUILD)/results/3_place.odb
