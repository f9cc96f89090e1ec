Capture skip in the tile
========================

With the row hold in place, a vector tile in the integer-only stream owns no
register of any group, yet every group carries a checkpoint, so the tile still
writes its unchanged map into one checkpoint row in every cycle. This run adds
three changes on top of the row hold and takes both levels to their clock
trees for the power estimate.

* The tile skips a capture into a row that already holds its map
  (``rtl/rename_tile.sv``).
* The free lists hold their start bank while no column of the class needs a
  tag (``rtl/rename_free_list.sv``).
* The top's placement holds the group enable flops beside the class OR
  (``flow/rename_unit/place.tcl``).

Capture skip
------------

Each tile keeps one mark per checkpoint row, ``row_current``, which is set
while the row equals the speculative map. A capture into a marked row is
skipped, with the row's clock gate off, while the map cannot change in that
cycle.

=========================  ========================================================
Event in a cycle           Marks at the next edge
=========================  ========================================================
Reset                      All set. The rows load ``capture_entries``, which is
                           ``RESET_ENTRY`` in reset, and the map entries load
                           ``RESET_ENTRY``, both through gates that reset opens.
Restore                    All cleared
Group in R for the tile    Only the row captured in that cycle is set
(``r_active``)
Otherwise                  The row captured in that cycle is set, the others kept
=========================  ========================================================

The row gate enable is now ``capture && id == row && (r_active || !row_current[row])``.
``capture`` already holds ``!restore_valid``. The map can only change through
``written_before``, which needs ``r_active``, or through a restore or a reset,
so a skipped capture would have written the value that the row holds. The rows
therefore hold the same values as before in every cycle, and every restore
reads what it read. The marks are cleared from ``r_active`` and
``restore_valid``, not from ``written_before``, because the row gate enables
are close to the tile's critical paths. The mark register has its own clock
gate, enabled by ``r_active``, a restore, a capture that is not skipped, or
reset, so in the integer-only stream the vector tiles' marks are not clocked.

We worked through these cases before writing the RTL.

* Capture and restore in one cycle. The restore wins, as before, since
  ``capture`` is low, and the marks are cleared.
* A restore that writes the map. Every mark is cleared, including the row just
  restored from, which only costs a later capture.
* A group that touches the tile but writes nothing (sources only). ``r_active``
  clears the marks although the map is unchanged, which again only costs a
  capture.
* Two captures into one row close together. IDs advance with every
  allocation, so a row comes back only after a wrap, or after a flush to the
  checkpoint before it, whose restore clears every mark in between. The second
  capture is skipped only if its mark is still set and its cycle has no group
  for the tile and no restore.
* The checkpoint ID wraps from 21 to 0. A mark survives the wrap only while
  the map has not changed since its row was written, so the skip stays
  correct. IDs 22 to 31 select no row and set no mark.
* A group in D during a flush reaches R in the restore cycle and captures
  nothing, as before.

Free list start
---------------

Column k is refilled from bank start + k, and the start moved one bank every
cycle. In an idle class every column is full, so the ten lane selects toggled
with nothing to refill. The start now moves only in a cycle in which a column
needs a tag (``|column_need``). It keeps moving while a column waits on an
empty bank, so no column can stall behind a held start.

The interface leaves the choice of free tag to the unit. The testbench checks
that each new tag is nonzero, of the right class, not owned and freed long
enough ago, and never its value. The model's lowest-free policy is used only
by the case generator and the model's own tests, and its ``ObservedTags``
policy replays the tags the unit chose. The tag order could therefore change.

Group enable placement
----------------------

The placement script guides the flops named ``d_*`` into the west column
(``stage_d``) for the first global pass only, because the placer keeps every
other cell out of a region and the timing-driven pass could not converge with
them. In the row hold build the timing-driven pass then pulled six enable
flops to x = 134 to 150 um. Their input path was the class OR at the decode
pins plus two ``BUFx6f`` and about 105 ps of wire, while the paths from the
flops to the tile pins had 152 to 302 ps of slack at placement (the row hold's
``3_place.odb`` in a WC session with main's routed tile views):

================  ==================  ==================
Enable flop       Input (ps)          Output (ps)
================  ==================  ==================
0 and 4           +44.3, +35.7        +302.2, +290.5
1 to 3            +5.8 to +6.0        +161.8 to +294.7
5 to 7            -0.4 to +0.1        +152.2 to +283.1
================  ==================  ==================

The output side had slack to spare, so we fix the eight flops (``FIRM``) after
the first pass, where they sit at the east side of the D register's guide, and
release them once the timing-driven pass is done, so that legalization can
still move them by a site or a row. A region would have kept all other cells
out of its box in the west column, which is where the D register lives. After
the trees the flops sit at x = 13.1 to 18.2 um, with the integer class OR at
(13.0, 125.0) and the vector one at (5.9, 124.2).

Tile views at the clock tree
----------------------------

The top's clock tree stage times the tile from its views. ``TILE_VIEW_STAGE=place``
writes them from the placed tile with an ideal clock, and the default needs the
routed tile. We added ``TILE_VIEW_STAGE=cts``, which writes them from
``4_cts.odb`` with the built tree and estimated wires, and makes the tile's
tree a prerequisite of the top's tree. The power estimate reads both levels'
``4_cts.odb`` directly. We wrote the same views from main's tile tree outside
the build folders and compared them with main's routed views. The slow view's clock
insertion agrees within 1.1 ps, but the tree-stage views ask up to 50 ps less
setup at the group and commit inputs (64 ps at ``restore_committed``) and up
to 40 ps more hold. The top's timing below is therefore optimistic for setup
at the tile pins, and we give it both ways.

Runs
----

======================  =====================================================================================
Step                    Command
======================  =====================================================================================
Function, top           ``signoff run signoff/rename_unit.toml --only lock,design,bench --out build/signoff/function``
Function, tile          ``signoff run signoff/rename_tile.toml --only lock,design,bench --out build/signoff/tile_function``
Coverage and mutants    ``signoff run signoff/rename_tile.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/tile_mutants``
Both levels to trees    ``make rename_tile-place rename_unit-cts TILE_VIEW_STAGE=cts``
Power estimate          ``make rename_unit-power-estimate POWER_ESTIMATE_STAGE=4_cts``
Four-state reset        ``make rename_tile-xprop`` and ``make rename_unit-xprop``
======================  =====================================================================================

The build is the branch at commits 8b9c3bf, ea50cfd, 5163f34 and aba72f2. The
placement script was built with its new comment worded differently. Main is
e9affbf, and the row hold is aba694e, both from their own records.

Power
-----

These figures are estimates at the clock-tree stage with estimated wires, mW
at TT over the window of 945 cycles. On main the routed top read 77.5%
integer-only, where its own estimate at this stage read 77.1%.

=========================  ==========  ==========  ==============
Run                        main        row hold    capture skip
=========================  ==========  ==========  ==============
workload                   69.528      69.626      70.108
idle                       5.751       5.850       5.528
intonly                    53.611      49.592      48.806
idle ratio                 8.3%        8.4%        7.9%
intonly ratio              77.1%       71.2%       69.6%
=========================  ==========  ==========  ==============

The check printed::

  run           total  internal switching   leakage  of load   pins with activity
  workload     70.108    38.327    31.264    0.5170   100.0%              100.00%
  idle          5.528     3.844     1.036    0.6479     7.9%              100.00%
  intonly      48.806    26.192    22.048    0.5662    69.6%              100.00%
  POWER PASS

The gate-level runs of the estimate passed the bench in all three runs, with
945 groups accepted and dispatched in the workload and intonly windows. The
budget at this full load is 0.7 x 70.108 = 49.076 mW, so the estimate is
0.27 mW, or 0.4 points, inside it.

==============  =========================  =========================  =========================
Place           main                       row hold                   capture skip
                workload / idle / intonly  workload / idle / intonly  workload / idle / intonly
==============  =========================  =========================  =========================
Top             25.224 / 2.604 / 22.778    25.439 / 2.703 / 22.302    25.618 / 2.466 / 22.156
Tiles 0-3       22.164 / 1.574 / 24.758    22.117 / 1.574 / 24.731    22.272 / 1.531 / 24.866
Tiles 4-7       22.140 / 1.573 / 6.076     22.070 / 1.573 / 2.558     22.218 / 1.531 / 1.784
==============  =========================  =========================  =========================

We split the row hold's and this run's estimates further by place and kind of
cell with a scratch copy of the power grouping script that reads the
estimate's netlists, parasitics and activity, and that counts the checkpoint
rows, their gates and marks apart. Its totals match the check within
0.004 mW. The copy is not kept in the repository.

==================================  ======================  ======================
Cells, intonly run                  row hold                capture skip
==================================  ======================  ======================
Vector tiles, checkpoint flops      0.383                   0.021
Vector tiles, checkpoint gates      0.044                   0.031
Vector tiles, clock buffers         1.692                   1.318
Integer tiles, checkpoint flops     0.894                   1.006
Integer tiles, clock buffers        4.208                   4.322
Top, logic                          12.857                  12.496
Top, hold buffers                   1.128                   1.187
Top, clock buffers                  3.628                   3.761
==================================  ======================  ======================

The vector tiles now sit 0.25 mW above their idle power in the integer-only
run, mostly the checkpoint ID register and its part of the clock tree. The
marks cost the integer tiles about 0.11 mW in that run, where a group writes
them in every cycle. The top's logic fell by 0.34 mW in the idle run (0.510 to
0.174 mW) and by 0.36 mW integer-only, which is the lane selects of the free
lists. The top's placement and hold buffers changed in the same build, so
this share is not measured apart. Full load rose by 0.48 mW, about 0.15 mW in
each tile row from the marks and 0.18 mW in the top, mostly clock and hold
buffers.

If the routed ratio again reads 0.4 to 0.8 points above the estimate, the
routed top would land near 70.0 to 70.4%, which is on or just over the budget.

Timing
------

The figures come from the flow's logs and reports at SS with estimated wires.
Setup WNS and TNS and the hold WNS are in ps. Main's tile placement was read
again with ``flow/common/report.tcl`` into a scratch file, since main keeps no
tile placement report. The row hold used main's tile.

=====================  =====================  =====================
Tile stage             main                   capture skip
=====================  =====================  =====================
Placement              +97.4 / 0 / +11.6      +110.8 / 0 / +11.4
Tree, before repair    +58.48 / hold -37.13   +62.70 / hold -34.57
Tree, after repair     +60.04 / 0 / +15.49    +66.92 / 0 / +15.19
Hold buffers added     5,376                  5,126
=====================  =====================  =====================

In a WC session of the tile's tree database, the worst row gate enable reads
+67.8 ps, on the path from ``rst_n`` through its buffer tree, where main's
reads +164.2 ps from ``restore_valid``.

=====================  =====================  ======================  =====================
Top stage              main                   row hold                capture skip
=====================  =====================  ======================  =====================
Placement              +3.61 / 0 / +10.98     -0.42 / -1.08 / +10.98  +1.01 / 0 / +10.95
Trees, before repair   -47.95 / hold -73.86   -99.40 / hold -87.08    -30.26 / hold -91.46
Trees, after repair    +19.41 / 0 / +4.01     -32.03 / -216.40 /      +10.84 / 0 / +0.75
                                              -36.70
Hold TNS after repair  0                      -3,522.54               0
Hold buffers added     8,867                  2,800                   9,608
=====================  =====================  ======================  =====================

Main and the row hold were timed with main's routed tile views, and this run
with the new tile's tree views. Hold repair reached its 10 ps margin this
time. At placement the enable flops' inputs read +80.6 to +109.3 ps and their
outputs +68.0 to +270.4 ps at the tile pins. After the trees the enables'
inputs are the worst paths of the top, at +9.2 to +10.3 ps in a two-corner
session of the tree database. The two of these paths that we read in full
each carry three hold buffers on the decode input ahead of the class OR,
since the same input feeds a D register bit::

  720.00 1171.71 ^ input external delay
   22.46 1196.62 ^ hold41563/Y (BUFx2_ASAP7_75t_L)
   22.43 1219.05 ^ hold36514/Y (BUFx2_ASAP7_75t_L)
   21.61 1240.66 ^ hold41564/Y (BUFx2_ASAP7_75t_L)
   27.55 1268.21 ^ input34480/Y (BUFx2_ASAP7_75t_L)
  ...
          9.23   slack (MET)

The same database read with main's routed tile views gives -38.76 ps setup
and -405.58 ps TNS, with hold unchanged at +0.75 ps. The misses are all at
tile pins whose setup the tree views understate, ``restore_committed``
(-38.8 ps), ``grp_dst_entry`` (-33.8 ps), ``restore_checkpoint`` (-25.8 ps),
``grp_dst_reg`` (-19.2 ps), ``commit_reg`` (-16.8 ps) and ``grp_src_reg``
(-7.4 ps). The repair at the trees saw the tree views and left them. On main
and on the row hold the repair saw the routed views. The table gives the worst
setup slack at each group of tile pins in two-corner sessions of the tree
databases, main's and the row hold's from the row hold record.

=====================  ==========  ==========  ===================  ===================
Worst setup at pins    main        row hold    capture skip, tree   capture skip,
                                               views                main's routed views
=====================  ==========  ==========  ===================  ===================
``grp_src_reg``        57.3        24.1        24.8                 -7.4
``grp_src_valid``      55.6        23.5        64.8                 39.9
``grp_dst_reg``        62.8        24.5        25.5                 -19.2
``grp_dst_valid``      68.7        26.7        51.6                 24.0
``grp_dst_entry``      33.1        25.4        25.3                 -33.8
``commit_reg``         25.6        22.4        27.7                 -16.8
``commit_valid``       90.0        23.3        109.6                53.8
``commit_entry``       245.5       105.4       151.3                143.5
=====================  ==========  ==========  ===================  ===================

Cell counts
-----------

=========================================  ==========  ==========  ==============
Count                                      main        row hold    capture skip
=========================================  ==========  ==========  ==============
Tile after synthesis                       15,845      15,845      15,927
Tile registers                             2,578       2,578       2,600
Tile clock gates                           41          41          42
Tile cell area after scan swap (um2)       2,282.0     2,282.0     2,301.1
Tile placed cells, taps aside              15,975      15,975      16,021
Top's own cells after synthesis            32,371      37,715      37,732
Whole block after the trees                220,049     224,392     223,998
=========================================  ==========  ==========  ==============

The tile's die stays 97.2 x 48.6 um. The floorplan sizes it from the cell area
at 52%, and a row is added from 2,308.3 um2, so 7.2 um2 of the 26.3 um2 that
main had in hand is left. The tile grid and the top's floorplan are as before.

Function and mutants
--------------------

Both function runs passed (lock, design and the bench's 16 and 15 items). The
tile's coverage run read 100% of lines (113) and branches (35), and its mutant
run passed at 29 of 30 and 19 of 20 (one more set aside by rule), with two
survivors::

  survivor 21 (all): rtl/rename_tile.sv:311: r_active inverted in
    'r_active || !row_current[row]', in the logic of row_capture
  survivor 108 (control): rtl/rename_tile.sv:75: '|dst_owned' stuck at 1,
    in the logic of tile_touched

Survivor 108 is main's. Survivor 21 is in the new logic and is not a power
mutant alone. It writes every capture while the tile is idle, which only costs
power, but it skips a capture by a group that writes the tile into a marked
row, which leaves that row with the map before the group. Since the bench
passes with it, no run restores from such a row before the row is written
again. A scratch copy of the tile that counts these captures found 8 in the
directed run, 4 intonly, 7 and 34 in the two core reset runs, 8 in the
workload run and none in the flush run. A test that flushes to a checkpoint taken by a group
that wrote an otherwise idle tile, soon after reset or after the tile was
left alone over a wrap of the IDs, would catch it. It needs a change to the
testbench, which this run did not make.

The skip itself is reached almost only in the integer-only run, where each
vector tile skips all 1,222 of its captures. The same scratch copy asserted at
every skipped capture that the row already held ``capture_entries``. The
assertion held in all 12 runs (4,910 skips in all). With the marks no longer
cleared by ``r_active``, the assertion fired in 10 of the 12 runs, and without
the assertion the bench failed in two of them (exhaust and retire), on source
tags. The scratch copy is not kept.

The four-state reset checks of both levels passed (``XPROP PASS``).

Not checked
-----------

* These are estimates at the clock-tree stage with estimated wires. No global
  or detailed route was run at either level, so there is no routed power or
  timing.
* The integer-only ratio meets 70% at the estimate by 0.4 points, less than
  the 0.4 to 0.8 points by which routed figures have read above their
  estimates.
* The top's timing after the trees was repaired against the tile's tree views.
  With routed tile views its tile pins read down to -38.8 ps, so the routed
  tile must come first, as in the full flow. The repair that those paths will
  then need also adds a little power at both loads, which this estimate does
  not hold.
* Survivor 21 was killed afterwards by the flush run's sweep of every
  checkpoint ID (commit 3e9a22b): the tile's mutants then read 30 of 30 and
  19 of 20, with survivor 108 alone, and the top's 30 of 30 and 19 of 20,
  with survivor 105 (``|column_need`` stuck at 1 in the vector free list,
  which changes only which free tag a column gives out).
* The top's coverage and mutants were not run, so the start bank hold has no
  mutant result. Its ``|column_need`` stuck at 1 would change only power.
* The merge check of the held pins was not run on this synthesis, whose row
  hold RTL is unchanged. Flat timing, scan shift, the Vt share and the early
  sign-off were not run on this build.
* The start bank hold and the placement change were measured together, so the
  top's share of each is not known apart.

Rebuild of both levels
----------------------

The tile was then built to GDS from this branch (``make rename_tile``, views
from the routed database) and signed off in the worktree's build folder.
Its first ECO round began at -69.8 ps of setup at WC and ended with
sign-off failing on three checks:

========== ==================================================================
Check      Figure
========== ==================================================================
slack      setup -1.9 ps at SS, ``rst_n`` to ``g_speculative[6].u_gate.u_icg/ENA``
electrical 9 pins over 320 ps at FF (worst ``clone7460/A``, 340.5 ps), 1 at TT
record     follows from the two above
========== ==================================================================

Every other check passed, DRC, LVS, IR and the bench among them. The tile's
ECO now reads the SDC again after the extracted parasitics, as the top's
fourth round does, and repairs slew before timing (commit ec518c0).

The top's global-route stage on the new placement split one tree net and
moved nine leaf buffers, which no earlier build had done, and the electrical
repair after them stopped with ``[ERROR EST-0104] inconsistent parasitics
state``. In a probe session on that placement the repair ran on placement
parasitics, and after a full global route of the legalized design it ran on
the route's parasitics as well, so the stage now legalizes and routes the
whole top again after such edits (commit 8c5bc2c). The second probe came
after a repair on placement parasitics had already run, so the stage itself
has not yet been seen to pass with the change.

The tile's ECO with that change was run once (``make rename_tile``). Its
repair made few edits (2 slew buffers, 6 resized cells, 1 clone, 2 hold
buffers, from -64.5 ps at WC), but its detailed route opened at 11,061
violations and stopped at 241 after its optimization passes, where the
tile's first ECO had ended clean. That run shared the build folder with two
killed ECO sessions of the same stage, so the stage was run again on its own.
It followed the same course (11,061, 2,478 and 2,345 violations after the
first three passes) and was stopped. Both runs rerouted ``net2284`` after
the router found no access point on ``res_src_entry[100]``'s scan enable
(DRT-1231), and the route opened with thousands of violations after that
retry, so the cause is more likely in the retry than in the few edits. The
tile with this change has no finished database, and sign-off has not read
it.
