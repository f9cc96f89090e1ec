Tile hold buffers at their causes
=================================

Main's routed tile (flow commit 69f9537, tile RTL of commit 8b9c3bf) holds
21,545 cells, of which 5,128 are hold buffers (23.8%). We followed every hold
buffer of that database back to the start of its path, through any hold
buffers before it, and found three causes. Each is fixed in the stage where it
lies, and the tile was rebuilt from synthesis to its views and signed off
again in the build folder ``/var/cache/ozarkridge-tile-hold``.

Causes and fixes
----------------

Scan paths across clock leaves. The placement stage stitches the chains by
location before the tree exists, so consecutive flops sit on different leaves
and a scan path carries the skew between them into its hold check. Main's
tile had 3,934 hold buffers behind a flop's output, and 3,930 of them end at
a scan input.
The tree stage now stitches the chains again by clock leaf, before its timing
repair (``scan_order_by_leaf`` in ``flow/common/scan.tcl``). The leaves are
shared out between the two chains from west to east, each chain runs up its
western leaves and down its eastern ones, and each leaf's flops are walked
nearest first. The chains keep their count, their scan ports and the port
buffers. The placement's order now goes to ``3_place.chains``, and the tree
stage writes the final order to ``rename_tile.chains``. The tile holds no
synchronizer, so no chain end needs to be kept off one. The stage logged::

  [INFO FLW-0013] Chains by clock leaf: 257 leaves, 1300 1300 flops, 2343 of 2598 scan paths within a leaf.

Before repair the scan paths within a leaf read 14.6 ps of hold at least and
17.9 ps at the median, and those between leaves down to -34.7 ps, in the
tree stage's two-corner session.

Hold margin at the tree. The tree stage repaired hold to 18 ps. We read the
hold slack of every register data pin and gate enable at three stages, in
two-corner sessions: the tree database with placement parasitics, a fresh
global route of it, and the routed database with its extracted parasitics.
The differences at the same endpoints, in ps, for the endpoints under 30 ps at
the tree:

=====================  ==========  ======  ======  ======  ======
Build, difference      Endpoints   Worst   1st %   5th %   Median
=====================  ==========  ======  ======  ======  ======
main, routed - tree    2,452       -8.1    -5.4    -3.9    0.0
main, grt - tree       2,452       -7.6    -4.2    -2.4    +0.5
this run, routed -     2,738       -8.1    -3.6    -2.4    0.0
tree
this run, grt - tree   2,738       -8.8    -2.6    -1.0    +0.4
=====================  ==========  ======  ======  ======  ======

Routing takes up to 8 ps, and flat timing read hold inside a block 4 to 6 ps
worse than the block alone, so the tree now repairs to 14 ps. The ECO keeps
its 10 ps. With 14 ps the scan paths within a leaf need no buffer.

Minimum input delays. Every tile input had a minimum delay of 0 ps from the
tile's mean register clock arrival, while the input register is clocked
through its gates about 25 ps later. We measured what the routed top delivers
and set the budgets that it can be held to, with a margin for its port
register skew limit and a rebuild (plan, Tile budgets for hold).
``grp_dst_entry`` and ``grp_checkpoint_id`` now take 14 ps and ``rst_n``
52 ps, in both modes. The register numbers and valids come out at -4.2 ps
before the rebuild margin, so they keep 0 ps and their hold buffers. The tile's
sign-off configuration takes the same minimum budgets.

Results
-------

Setup is at WC and hold at BC, both read in one two-corner session at the
tree, global route and routed stages, and from the final reports at finish.
Cells leave taps and fill aside.

=====================  ========================  ========================
Stage                  main (69f9537)            this run
=====================  ========================  ========================
Placed cells           16,021                    16,021
Tree: cells, hold      21,540, 5,126             17,613, 1,199
buffers
Tree: setup, hold      +66.92 ps, +15.19 ps      +67.19 ps, +12.96 ps
Global route: setup,   -29.17 ps, +9.80 ps,      -30.08 ps, +10.59 ps,
hold, overflow         0                         0
Routed, at the ECO's    -64.52 ps, +8.98 ps       -46.38 ps, +8.20 ps
start: setup, hold
Router violations      0                         0
ECO edits              2 slew buffers, 6         2 slew buffers, 4
                       resized, 1 clone, 2 hold  resized, 2 hold buffers
                       buffers
Final: cells, hold     21,545, 5,128 (23.8%)     17,617, 1,201 (6.8%)
buffers
Final: cell area,      2,822.0 um2, 63.9%        2,535.4 um2, 57.4%
utilization
Final setup at WC,     +25.8 ps, +9.8 ps         +5.7 ps, +10.3 ps
hold at BC
=====================  ========================  ========================

Hold buffers of the final databases by where their path starts, followed
back through hold and input buffers:

==================================  ==========  ==========
Start of the path                   main        this run
==================================  ==========  ==========
A flop's output (scan paths)        3,934       296
``grp_dst_entry``                   479         284
``grp_checkpoint_id``               17          10
``grp_src_reg``                     434         380
``grp_dst_reg``                     149         137
Other ports and gates               115         94
Total                               5,128       1,201
==================================  ==========  ==========

The register numbers keep their budget of 0 ps and lose about a tenth of
their buffers to the lower margin alone.

The synthesis is unchanged (15,927 cells, 2,301.1 um2), so the die stays
97.2 x 48.6 um (4,723.9 um2). The routed signal wire fell from 145,590 um to
139,920 um and the sign-off power from 5.790 mW to 5.557 mW.

The worst setup path is now ``rst_n`` to ``g_checkpoint[1].u_gate.u_icg/ENA``
at +5.7 ps, through the reset's buffer tree, where main's worst read
+25.8 ps. The ECO repairs setup to a margin of 5 ps, and the route this time
left the path short of it. Hold repair does not touch that path.

The ECO's first run stopped on a pin without an access point
(``res_src_entry[207]``'s scan enable, DRT-1231), and the second run routed
the 57 nets with no violation left, as the stage expects. The detailed route
took 45 minutes on eight threads and the second ECO run 24 minutes.

Sign-off
--------

The first sign-off run, with the new budgets in the functional mode only,
passed every check but ``record``, at +5.7 ps of setup at SS and +3.3 ps of
hold at FF. The hold was in the shift mode, where the input register's data
pins are timed as well::

  Startpoint: grp_dst_entry[48] (input port clocked by scan_clk)
  Endpoint: r_dst_entry[48]$_DFF_P_
   0.0000    0.1161   v input external delay
   0.0102    0.1279   v hold2769/Y (BUFx2_ASAP7_75t_L)
   0.0111    0.1390   v input1531/Y (BUFx2_ASAP7_75t_L)
   0.0123    0.1513   v hold2770/Y (BUFx2_ASAP7_75t_L)
   0.0033   slack (MET)

The top launches those pins from the same registers on the same tree in
both modes, so the shift mode now takes the same budgets.

The second run, with the budgets in both modes, again passed every check
but ``record`` (27 passed, DRC, LVS, IR, equivalence, the bench, gate-level
simulation and mutants among them). Its notes are main's: the DRC deck ran on
36 of the die's 50 windows, 16,175 markers in 14 rules that stock blocks also
break were not judged, LVS traced metal and vias without device extraction,
and the mutants leave survivor 108 as before.

=====================  ===================================================
Figure                 Value
=====================  ===================================================
Setup, func at SS      +5.7 ps, ``rst_n`` to ``g_checkpoint[1]``'s gate
Hold, func at FF       +10.3 ps, ``checkpoint_rows[437]`` to
                       ``checkpoint_rows[197]`` (scan path)
Hold, shift at FF      +10.3 ps, the same path
Hold at SS             +33.9 ps, ``grp_dst_entry[48]`` in both modes
Cells                  15,927 synthesized, 14,451 buffers and ties aside
Power                  5.557 mW (workload, typical corner)
Die, core              4,723.9 um2, 4,413.7 um2
=====================  ===================================================

A third run on the same database, after a change to the comments of
``flow/rename_tile/shift.sdc`` alone (commit a9061b4), gave the same result and
figures.

``record`` fails in every run because the figures differ from main's row in
``runs/signoff.csv`` (cell area 2,535.4 against 2,822 um2, power 5.557
against 5.790 mW, wire 139,920 against 145,590 um). The run was made without
``--record``, so the row is still main's.

Top with the new views
----------------------

We timed main's routed top again at FF alone (flow commit e0d3496,
``6_final.odb`` and ``6_final.spef``, its functional SDC) with this run's
fast view in place of main's, and read the worst hold slack at each group of
tile pins over the eight tiles. The top's own worst hold stays +7.38 ps.

=======================  =============  =============
Tile pins                main's view    this view
=======================  =============  =============
``grp_src_reg``          +90.5 ps       +81.1 ps
``grp_dst_reg``          +100.9 ps      +91.6 ps
``grp_src_valid``        +94.6 ps       +87.8 ps
``grp_dst_valid``        +84.8 ps       +80.8 ps
``grp_dst_entry``        +111.3 ps      +83.8 ps
``grp_checkpoint_id``    +118.4 ps      +104.1 ps
``restore_committed``    +89.4 ps       +89.4 ps
``commit_entry``         +109.1 ps      +106.3 ps
``rst_n``                +162.3 ps      +156.3 ps
``scan_in``              +58.6 ps       +60.9 ps
=======================  =============  =============

The top therefore delivers every pin at least 60 ps later than the new tile
needs, on the database that it was signed off with.

The flat timing check then read main's top with this run's tile netlist and
parasitics (``make rename_unit-flat-timing`` in this run's build folder, with
a copy of main's top). It passes in all four sessions, where main failed
in the functional mode:

=================  ====================================  ====================================
Session            main's tile                           this run's tile
=================  ====================================  ====================================
func, SS, setup    -6.80 ps, ``d_dst_reg[59]`` to        +8.41 ps, ``g_retire[7].reg_q[0]``
                   ``u_tile_7/r_dst_entry[92]``           to ``u_tile_3/g_speculative[6]``
func, FF, hold     -0.07 ps, ``dec_dst_reg[15]``         +0.93 ps, the same path
Tile inside, hold  +9.84 ps                              +10.26 ps
Boundary, hold     +17.51 ps                             +11.51 ps
shift, SS and FF   PASS                                  PASS (hold +7.38 ps)
=================  ====================================  ====================================

The path into ``r_dst_entry[92]`` is no longer among the worst ten, and we
did not trace which part of the tile's change moved it. The hold at the
decode input moved by 1.0 ps only because the flat mean clock arrival, which counts the tiles' registers and
sets that input's reference, moved from 259.13 to 259.47 ps. Neither says how
a top rebuilt on the new views will land.

Not run
-------

* The top was not rebuilt on the new tile, and its sign-off and power ratios
  have not read the new views or netlist. The probe and the flat timing
  above read main's top as it is.
* ``record`` fails until a run with ``--record`` writes the tile's new row.
* Scan shift ran on the tree and final netlists (``make rename_tile-scan-shift``
  with ``CHECK_STAGE=4_cts`` and ``6_final``, 2 of 2 chains each) and on the
  placed netlist with ``3_place.chains``. The checks' own tests passed on
  the placed tile (``make checks-tests``, 37 tests), and so did the
  four-state reset check of the tile (``make rename_tile-xprop``, XPROP
  PASS).
* The tree stage was first tried on a scratch copy of main's placement; the
  rebuild repeated its figures, since the placement repeats.
* The rebuild margin of 10 ps in the input budgets rests on one earlier
  probe of the top, not on repeated builds.
