read_db $::env(DATABASE)

# Cells are too small to draw at this scale, so their density is shown as a
# heat map under the tiles, the blockages and the pins. The grid and the
# signal wires are hidden. A routed database shows its clock wires.
gui::set_display_controls "Layers/*" visible [info exists ::env(CLOCK_WIRES)]
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Nets/Clock" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Blockages/*" visible true
gui::set_heatmap Placement GridX 4
gui::set_heatmap Placement GridY 4
gui::set_heatmap Placement ShowLegend 0
gui::set_display_controls "Heat Maps/Placement Density" visible true
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
save_image -width 700 \
  -area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $units}}] \
  $::env(PICTURE)
