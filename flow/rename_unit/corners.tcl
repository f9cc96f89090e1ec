set tile_views {WC slow BC fast TC typical}

# Opens a stage's database with the slow and the fast corner in one session,
# the tile's own view in each, so that repair sees setup at WC and hold at BC.
# Reports take one corner a session, because the corners' clock arrivals mix
# when both are loaded.
proc open_corners {database sdc} {
  read_db $database
  define_corners WC BC
  foreach corner {WC BC} {
    set pvt [dict get {WC SS BC FF} $corner]
    foreach lib [[ord::get_db] getLibs] {
      if {![regexp {^asap7sc7p5t_28_([A-Z]+)_} [$lib getName] -> flavor]} {
        continue
      }
      foreach family {AO INVBUF OA SIMPLE SEQ} {
        foreach file [glob $::platform_dir/lib/NLDM/asap7sc7p5t_${family}_${flavor}VT_${pvt}_nldm_*.lib*] {
          read_liberty -corner $corner $file
        }
      }
    }
    read_liberty -corner $corner [tile_view $corner]
  }
  read_sdc $sdc
  set_wire_parasitics
  set_dont_use $::env(DONT_USE_CELLS)
}

proc open_corner {database corner sdc} {
  read_db $database
  read_libraries $corner
  read_liberty [tile_view $corner]
  read_sdc $sdc
  set_wire_parasitics
  set_dont_use $::env(DONT_USE_CELLS)
}

proc tile_view {corner} {
  return $::env(TILE_VIEWS)/rename_tile_[dict get $::tile_views $corner].lib
}

# The functional SDC measures the port budgets from the registers' mean clock
# arrival once the tree exists, so a stage after the tree sets this flag
# before the SDC is read, and the tree stage reads the SDC again.
proc read_sdc_after_tree {sdc} {
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
}

# The tile's views set no slew limit on its inputs, so repair left nets that
# run along the spine edge to four tiles with 600 ps at the far pins. Repair
# holds every pin of the block to the kit's 320 ps, which the cells behind
# the tile pins need as well.
proc limit_tile_inputs {} {
  set_max_transition 320 [current_design]
}
