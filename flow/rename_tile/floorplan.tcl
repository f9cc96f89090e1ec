source flow/common/open.tcl
source flow/common/scan.tcl

read_db $::env(BUILD)/results/1_synth.odb

# SCAN FLOPS
scan_swap scan_en

# OUTLINE
# The die is an exact 2:1 rectangle whose core holds the scan netlist at 52%
# utilization or a little above. The core keeps 4 rows on every side for the pin escapes.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
}

foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite asap7sc7p5t]
  if {$site ne "NULL"} break
}
set row_height [expr {double([$site getHeight]) / $units}]
set site_width [expr {double([$site getWidth]) / $units}]
set margin [expr {4 * $row_height}]

# The core is h by 2h + 2 margins wide, so its height solves 2h^2 + 2mh = area.
# The row count is rounded down, so that the die stays within the outline of
# 4,750 um2 and the utilization starts at 52% or a little above.
set core_area [expr {$cell_area / 0.52}]
set rows [expr {int(floor((sqrt($margin * $margin + 2 * $core_area) - $margin) / 2 / $row_height))}]
set core_height [expr {$rows * $row_height}]
set die_height [expr {$core_height + 2 * $margin}]
set die_width [expr {2 * $die_height}]
set core_width [expr {floor(($die_width - 2 * $margin) / $site_width) * $site_width}]
set core_x [expr {($die_width - $core_width) / 2}]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x $margin [expr {$core_x + $core_width}] [expr {$margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

utl::info FLW 3 [format "Cell area %.1f um2, die %.3f x %.3f um, core %.3f x %.3f um, utilization %.3f." \
  $cell_area $die_width $die_height $core_width $core_height [expr {$cell_area / $core_width / $core_height}]]

# TAPS
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L

write_stage $::env(BUILD)/results/2_1_floorplan.odb
