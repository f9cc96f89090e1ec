read_db $::env(BUILD)/results/3_place.odb

# Cells are too small to draw at this scale, so their density is shown as a
# heat map under the tiles, the blockages and the pins. Wires and grid are hidden.
gui::set_display_controls "Layers/*" visible false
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
