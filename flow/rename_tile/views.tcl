source flow/common/open.tcl

read_db $::env(DATABASE)
set output $::env(OUTPUT)
file mkdir [file dirname $output]

# ABSTRACT
# The tile routes on M1 to M6, so the abstract blocks those layers whole and
# leaves only M7 over the tile to the top.
if {$::env(VIEW) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $output
  utl::info FLW 6 "Wrote $output."
  exit
}

# TIMING MODEL
# One corner a session: with several loaded, every view would take the slow
# corner's clock-to-output. A routed database brings its extracted parasitics
# and its built tree, so that the arcs carry the tree's insertion delay. The
# clock tree's database brings the tree alone, on estimated wires.
set corner [dict get {slow WC fast BC typical TC} $::env(VIEW)]
read_libraries $corner
read_sdc flow/rename_tile/views.sdc
if {[info exists ::env(SPEF)]} {
  set_propagated_clock [all_clocks]
  read_spef $::env(SPEF)
} else {
  if {[info exists ::env(CLOCK_TREE)]} {
    set_propagated_clock [all_clocks]
  }
  set_wire_parasitics
  estimate_parasitics -placement
}
write_timing_model -library_name rename_tile_$::env(VIEW) -cell_name rename_tile $output
utl::info FLW 6 "Wrote $output at $corner."
