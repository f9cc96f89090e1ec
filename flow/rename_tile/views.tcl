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

# The least transition at clk is taken for early paths and the largest for
# late ones, so that each arc reads the worse end of what the top delivers.
source flow/rename_tile/view_transitions.tcl
set transitions [dict get $view_transitions $corner]
lassign [dict get $transitions clock] clock_early clock_late
set_input_transition -min $clock_early [get_ports clk]
set_input_transition -max $clock_late [get_ports clk]

write_timing_model -library_name rename_tile_$::env(VIEW) -cell_name rename_tile $output
utl::info FLW 6 "Wrote $output at $corner."
if {![info exists ::env(FIGURES)]} {
  exit
}

# PORT FIGURES
# The design's own port timing under the model's conditions, against which
# the model is compared and its outputs' wire is folded in.
source flow/common/view_figures.tcl
set figures $::env(FIGURES)
write_port_figures $figures.ports {} $::env(SPEF)

# CALIBRATION
# write_timing_model ignores derates and gives each input check one value at
# the input transition of the session. The checks are therefore timed again
# with the tile's own derates at each transition of the index, and
# scripts/view_calibrate.py writes them into the view as tables. The top
# applies its own derates to the clock-to-output arcs, so those stay as
# written.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

set calibration [open $figures.calibration w]
set inputs [dict get $transitions inputs]
puts $calibration "max_transition [lindex $inputs end]"
foreach transition $inputs {
  set_input_transition $transition [all_inputs -no_clocks]
  write_port_figures $figures.derated_$transition.ports {} $::env(SPEF)
  puts $calibration "figures $transition $figures.derated_$transition.ports"
}
close $calibration
utl::info FLW 63 "Wrote the calibration figures to $figures.calibration."
