source flow/common/open.tcl
source flow/common/scan.tcl

# NETLIST
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $::env(TILE_VIEWS)/rename_tile.lef
read_verilog $::env(BUILD)/results/1_synth.v
link_design rename_unit

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SCAN FLOPS
scan_swap scan_en

# SYNTHESIS BUFFERS
# Placement buffers the nets again from real distances.
read_libraries WC
remove_buffers

# OUTLINE
# The die is 8520 sites by 704 rows, with a core four rows in from every edge.
initialize_floorplan -site asap7sc7p5t \
  -die_area {0 0 460.08 190.08} \
  -core_area {1.08 1.08 459.0 189.0}
source $platform_dir/openRoad/make_tracks.tcl

set die [$block getDieArea]
set die_width [$die dx]
set die_height [$die dy]

# TILES
set tile_names {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rename_tile"} {
    lappend tile_names [$inst getName]
  }
}
set tile_names [lsort -dictionary $tile_names]
if {[llength $tile_names] != 8} {
  error "found [llength $tile_names] rename_tile instances, expected 8"
}
set tile_master [[$block findInst [lindex $tile_names 0]] getMaster]
set tile_width [$tile_master getWidth]
set tile_height [$tile_master getHeight]

# Tile origins step in 0.432 um in x, a common multiple of the site and of the
# M3 and M5 track pitches, so that every tile pin lands on a top-level track.
# In y they step in whole rows.
set step_x [expr {round(0.432 * $dbu)}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set channel_goal [expr {round(10.0 * $dbu)}]
# A 55 um spine overflowed its horizontal capacity at the first global route
# of the top, and repair detoured its buses onto M2 and M3.
set spine_goal [expr {round(75.0 * $dbu)}]

set tile_pitch [expr {round(double($tile_width + $channel_goal) / $step_x) * $step_x}]
set row_width [expr {3 * $tile_pitch + $tile_width}]
set west_x [expr {round(($die_width - $row_width) / 2.0 / $step_x) * $step_x}]
set spine [expr {round(double($spine_goal) / $row_height) * $row_height}]
set south_y [expr {round(($die_height - $spine - 2.0 * $tile_height) / 2.0 / $row_height) * $row_height}]
set north_y [expr {$south_y + $tile_height + $spine}]
set north_y [expr {round(double($north_y) / $row_height) * $row_height}]

# North row pins face south in R0. The south row is mirrored about the x axis
# so that its pins face north into the spine.
foreach name $tile_names {
  set index [regsub {.*_} $name ""]
  set column [expr {$index % 4}]
  set x [expr {$west_x + $column * $tile_pitch}]
  if {$index < 4} {
    set y $north_y
    set orientation R0
  } else {
    set y $south_y
    set orientation MX
  }
  place_macro -macro_name $name -orientation $orientation -exact \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  [$block findInst $name] setPlacementStatus FIRM
}

utl::info FLW 10 [format "Tiles at x %.3f + n * %.3f um, channels %.3f um." \
  [expr {double($west_x) / $dbu}] [expr {double($tile_pitch) / $dbu}] \
  [expr {double($tile_pitch - $tile_width) / $dbu}]]
utl::info FLW 11 [format "South row at y %.3f um, north row at y %.3f um, spine %.3f um." \
  [expr {double($south_y) / $dbu}] [expr {double($north_y) / $dbu}] \
  [expr {double($north_y - $south_y - $tile_height) / $dbu}]]

# PIN TRACK CHECK
set off_track 0
foreach name $tile_names {
  foreach iterm [[$block findInst $name] getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
    if {[$layer getDirection] ne "VERTICAL"} {
      continue
    }
    lassign [[$block findTrackGrid $layer] getGridPatternX 0] origin count step
    set box [$iterm getBBox]
    set center [expr {([$box xMin] + [$box xMax]) / 2}]
    if {($center - $origin) % $step != 0} {
      incr off_track
    }
  }
}
if {$off_track} {
  error "$off_track tile pins are off the top-level tracks"
}

# CHANNEL BLOCKAGES
foreach first {0 1 2 4 5 6} {
  set left [[$block findInst [lindex $tile_names $first]] getBBox]
  set right [[$block findInst [lindex $tile_names [expr {$first + 1}]]] getBBox]
  create_blockage -region [list \
    [expr {double([$left xMax]) / $dbu}] [expr {double([$left yMin]) / $dbu}] \
    [expr {double([$right xMin]) / $dbu}] [expr {double([$left yMax]) / $dbu}]]
}

# ROWS AND TAPS
# Rows shorter than 12 um, which are only those inside the channels, are removed.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 1.08 -halo_width_y 1.08 \
  -row_min_width 12

write_stage $::env(BUILD)/results/2_1_floorplan.odb
