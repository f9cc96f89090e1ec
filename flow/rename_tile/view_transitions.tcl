# Transitions at the tile's pins, in ps, from scripts/tile_pin_slew.tcl on the
# routed top of flow commit e0d3496 with the tile of flow commit 69f9537. The
# input index runs from 0 to the largest transition at any data pin, 261.8 ps
# at SS (grp_load), 216.2 at FF and 231.0 at TT, with 20% added and rounded
# up. The clock pair is the least and the largest transition at the tiles'
# clk pins (18.3 to 19.2 ps at SS, 10.8 to 11.4 at FF, 13.1 to 13.9 at TT),
# with 25% taken off and added.
set view_transitions {
  WC {clock {13 24} inputs {0 40 80 120 160 240 320}}
  BC {clock {8 15} inputs {0 30 60 100 140 200 260}}
  TC {clock {9 18} inputs {0 40 80 120 160 220 280}}
}
