source flow/common/open.tcl
source flow/rename_unit/corners.tcl
source flow/common/view_figures.tcl

read_db $::env(DATABASE)
set output $::env(OUTPUT)
file mkdir [file dirname $output]

# ABSTRACT
# The top routes signals on M1 to M7 and its grid covers the block on M8 and
# M9, so every layer is blocked whole, except the M9 straps. They are the
# supply pins where the chip's bumps land, and a blockage over them would
# stop the bump vias, so the M9 blockage is cut to the gaps between them.
if {$::env(VIEW) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $output

  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set straps {}
  foreach name {VDD VSS} {
    foreach bpin [[$block findBTerm $name] getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] eq "M9" && [$box yMin] == [$die yMin] && [$box yMax] == [$die yMax]} {
          lappend straps [list [$box xMin] [$box xMax]]
        }
      }
    }
  }
  if {[llength $straps] == 0} {
    error "no M9 supply strap spans the block"
  }

  set gaps {}
  set x [$die xMin]
  foreach strap [lsort -integer -index 0 $straps] {
    lassign $strap left right
    if {$left > $x} {
      lappend gaps [format "     RECT  %.3f %.3f %.3f %.3f ;" [expr {double($x) / $units}] \
        [expr {double([$die yMin]) / $units}] [expr {double($left) / $units}] [expr {double([$die yMax]) / $units}]]
    }
    set x [expr {max($x, $right)}]
  }
  if {$x < [$die xMax]} {
    lappend gaps [format "     RECT  %.3f %.3f %.3f %.3f ;" [expr {double($x) / $units}] \
      [expr {double([$die yMin]) / $units}] [expr {double([$die xMax]) / $units}] [expr {double([$die yMax]) / $units}]]
  }

  set handle [open $output]
  set text [read $handle]
  close $handle
  set obstruction [string first "\n  OBS\n" $text]
  set head [string range $text 0 $obstruction]
  set tail [string range $text [expr {$obstruction + 1}] end]
  if {$obstruction < 0 || ![regsub {\n    LAYER M9 ;\n[^\n]*RECT[^\n]*\n} $tail "\n    LAYER M9 ;\n[join $gaps \n]\n" tail]} {
    error "$output has no M9 blockage to cut"
  }
  set handle [open $output w]
  puts -nonewline $handle $head$tail
  close $handle
  utl::info FLW 60 "Wrote $output, with the M9 blockage cut around [llength $straps] supply straps."
  exit
}

# TIMING MODEL
# One corner a session, with the tiles' view of the same corner: with
# several corners loaded, the fast view took the slow clock-to-output. The
# SPEF is read again after the SDC, since a load set after the first read is
# timed wrongly until then.
set corner [dict get {slow WC fast BC typical TC} $::env(VIEW)]
read_libraries $corner
read_liberty [tile_view $corner]
read_spef $::env(SPEF)
read_sdc flow/common/unit_views.sdc
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
write_timing_model -library_name rename_unit_$::env(VIEW) -cell_name rename_unit $output
utl::info FLW 61 "Wrote $output at $corner with [tile_view $corner]."

# DESIGN FIGURES
# write_timing_model sweeps the output loads, so the SPEF is read once more
# before the design is timed against the model.
write_port_figures $::env(FIGURES) \
  [get_ports {s_axi_* axi_rst_n scan_in[21] scan_out[21]}] $::env(SPEF)
