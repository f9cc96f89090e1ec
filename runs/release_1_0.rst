Release 1.0 run
===============

A fresh clone of main built into an empty folder
(``/var/cache/ozarkridge-rel2``) at the pinned thread counts with ``make
signoff SIGNOFF_FLAGS=--record``. It is the first full build of the tiles'
root clock gates, the top's stall event guide and its incremental ECO rounds
together.

Sequence
--------

=====================  ========================================================
Commit                 Step
=====================  ========================================================
5d26df6                the clone; ``make signoff SIGNOFF_FLAGS=--record``:
                       the tile from synthesis to its views and sign-off,
                       then the top from its floorplan to global route
1ccd9ab                the top's placement holds the restore register on the
                       spine (below); the clone was moved here with ``git
                       pull``, which changes no input of the tile's stages,
                       and ``make signoff SIGNOFF_FLAGS=--record`` was started
                       again: the tile's stages stood, its sign-off ran again
                       and the top was built from placement
=====================  ========================================================

Tile
----

Stage wall times (``stage_times.txt``): placement 41 s, tree 49 s, global
route 30 s, detailed route 2,488 s, ECO round about 29 minutes in two runs
(the first stopped on DRT-1231 at ``checkpoint_rows[1562]/SE``, and the
second routed that net again with 0 violations), finish 13 s, views 297 s,
293 s and 264 s (slow, fast, typical), 90 minutes from the clone to the
views.

The tile is the layout of flow commit fccf71e in ``runs/rename_tile_root_gate.rst``
to the figure: the same placed cells, slack and power, so this build's tree
stage repeated that one.

==============================  ==============================================
Figure                          Release 1.0 run
==============================  ==============================================
Tree stage (WC setup / BC       +75.79 / +13.81 ps
hold)
Global route, after repair      +47.04 / +11.33 ps
Routed, flow's estimate in the  +43.37 / +8.61 ps
ECO round
``signoff run --record``        PASS, 27 checks and the record written (363 s
                                at 5d26df6, 435 s again at 1ccd9ab, the same
                                figures)
``signoff run --release``       PASS, 28 checks with the record (370 s, on
                                the databases of 5d26df6, output in its own
                                folder)
Setup, func SS                  +45.15 ps
Hold, func FF                   +10.67 ps
Placed cells                    17,745 (synthesis 15,948)
Cell area                       2,547.2 um2
Wire length                     141,870 um
Power, full load (TT)           5.577 mW
Static IR drop, VDD / VSS       0.39% / 0.35% (limit 0.8%)
Clock pin slew, worst (TT)      29.0 ps
Port register skew (SS)         15.9 ps (limit 55.55 ps)
Signal slew, worst (SS)         250 ps
DRC, LVS, routing               clean; the deck ran 258 rules
==============================  ==============================================

Top
---

The restore register
~~~~~~~~~~~~~~~~~~~~

The first top of this run (commit 5d26df6) read -57.37 ps at WC at the tree
stage after repair, at ``u_tile_0/restore_valid``, and repair did not move
it (-59.64 ps before and after). The path, read on the tree stage's database
with placement wires: the restore register
``u_checkpoints.restore_valid`` stood at x = 144.5 um, at the west end of
the spine, and the inverter after its QN at x = 322.8 um, beside the
dispatch queue, whose squash it also drives; the broadcast went 180 um east
and came back west to tile 0 (pin at x = 115.8 um), with 320 ps from the
register's clock pin to the tile pin, where the tile's view asks for
restore_valid about 467 ps ahead of the tile's clock. The release run's
placement had put the register at x = 242 um with its inverter beside it.
The run was stopped in global route.

Commit 1ccd9ab holds the register and the inverter after it on the spine's
middle row at the mean x of the eight tiles' restore_valid pins (276.5 um)
during the timing-driven placement, as the reset synchronizer is held. At
the next tree stage the worst restore_valid path read +21.1 ps.

Placement to global route
~~~~~~~~~~~~~~~~~~~~~~~~~

Stage wall times: grid 139 s, placement 266 s, tree 835 s, global route
2,356 s.

==================================  ==========================================
Figure                              Release 1.0 run (1ccd9ab)
==================================  ==========================================
Placement (WNS / hold, estimate)    +2.00 / +11.00 ps (``scan_out[14]``)
Tree, after repair (WC setup / BC   -61.57 / +4.48 ps; one endpoint,
hold)                               ``u_tile_7/scan_in[1]``
Port registers over 35 ps, tree WC  72 of 4,049 (farthest +40.6 ps, limit
                                    55.55 ps); mean arrival 468.5 ps, where
                                    the first top of this run had 450.2 ps
Worst clock pin slew, tree WC       44.8 ps
Global route, before repair         -68.73 / -22.06 ps
Global route, after repair          -68.11 / +9.83 ps, TNS -82.92 ps, at
                                    ``u_tile_7/scan_in[1]`` and ``u_tile_3/
                                    restore_checkpoint[1]`` (-14.81 ps);
                                    slews to 456.6 ps at ``g_retire[2]``'s
                                    scan hops; overflow 0
==================================  ==========================================

The path that sets the top's slack from the tree stage on runs from the
scan input port ``scan_in[15]`` on the west edge (y = 135.5 um) to the
scan input ``scan_in[1]`` of tile 7, 390 um east on the south side of the
spine, timed in the functional mode, where scan_in ports keep an input
delay of half the period from the mean register arrival. The mean came
18 ps later than in the first top of this run, which takes the same from
every input port's path into a tile. On placement wires the path read
-23.4 ps at global route, with a buffer every 80 um or so; on the global
routes, -68.11 ps, which timing repair moved from -80.03 ps and no further.
The release run's top had the same ports and pins and passed sign-off on
this path; its routed wires are not read here.

Detailed route and the ECO rounds
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The detailed route took 5,535 s in seven passes (27,648, 6,752, 5,608, 167,
2, 2 and 0 violations; 26.4 GB at its peak), against 3,636 s in the release
run. The routed database, read with its extracted parasitics
at WC in a session of its own (``report_checks``), gave:

==============================================  ============
Endpoint (routed, before the ECO)               Setup, WC
==============================================  ============
``u_tile_7/scan_in[1]``                         -40.54 ps
``u_vec_free.g_bank[8].u_gate.u_icg/ENA``       -26.53 ps
``u_int_free.g_bank[6].u_gate.u_icg/ENA``       -23.28 ps
``u_tile_3/restore_checkpoint[1]``              -23.28 ps
``u_tile_3/commit_reg[19]``                     -19.42 ps
``u_int_free.g_bank[8].u_gate.u_icg/ENA``       -18.91 ps
==============================================  ============

The scan path on routed wires: the port at x = 0 and five buffers at x =
1.8, 76.5, 164.0, 201.5 and 299.4 um (all BUFx12f or BUFx16f in SLVT), the
stages taking 26.3, 44.3, 68.5, 28.2 and 82.2 ps, and 26.0 ps of wire to the
tile pin at x = 390.5 um: 297 ps from the port to the pin, where the
functional budget leaves about 256 ps (half the period from the mean
register arrival of 488.4 ps, to tile 7's clock at 195.9 ps plus its view's
setup of -23.2 ps, less 30 ps of uncertainty). The scan ports stand on the
west edge between y = 135 and 165 um (``pin_edges.tcl``), so the chains that
start or end in the east tiles cross the block's width in each direction;
``scan_out[14]`` was the worst endpoint at placement (+2.00 ps) for the same
reason. Putting the scan ports of the east tiles' chains on the east edge
would shorten both; it is a change of the top's pin plan and has not been
tried.

The first ECO round's repair (on the routed wires, with the hold buffers on
setup paths taken out first and the slew repair of 34 nets) ended at
-39.40 ps with four endpoints under its margin, the scan path first, and
hold repaired to +8.13 ps; it changed 110 cells and routed 783 nets again.
Its incremental detailed route met 7,998 violations in its first pass, since
every scan enable net is routed again in it.
Its route took 8 passes to 0 violations (7,998, 1,068, 811, 7, 6, 6, 1,
1, 0), about 38 minutes from the repair's end; the round's extracted
database read -39.42 ps (TNS -64.36 ps) and hold +6.13 ps.

The second round's repair changed one cell (a slew buffer) and none for
setup, since no move gained on the scan path; it routed 270 nets again
(4,208, 661, 487, 1 and 0 violations). The flat round, with the top's
stand-alone SDCs (reference register ``u_vec_free.g_bank[5].free_bits[29]``
at 488.6 ps), read -41.54 ps at SS and swapped no cell, and hold +4.45 ps
at FF.

Final top
~~~~~~~~~

Final reports (``6_final_WC.rpt``, ``6_final_BC.rpt``), read with the
extracted parasitics:

==================================  ==========================================
Figure                              Release 1.0 run
==================================  ==========================================
Cells (tiles, taps and fill aside)  48,753, of them 3,275 hold buffers
Cell area                           6,917.1 um2
Setup, WC                           -41.1 ps, TNS -65.2 ps
Hold, BC                            +4.5 ps
Mean clk register arrival, WC       454.7 ps; tiles' registers 434.6 to
                                    451.3 ps
==================================  ==========================================

Sign-off of the top
~~~~~~~~~~~~~~~~~~~

``signoff run signoff/rename_unit.toml --record`` (2,316 s, beside the own
checks) gave SIGNOFF FAIL rename_unit, 26 checks passed, three failed:

* slack: setup -41.08 ps at SS in the functional mode, ``scan_in[15]`` to
  ``u_tile_7/scan_in[1]``, 2 of 16,084 endpoints, 65.22 ps in all. Hold
  +4.45 ps at FF; the shift mode +991.4 ps of setup and +5.41 ps of hold.
* clocks: clock pin slew 66.9 ps at TT at
  ``u_axi_regs.zero_idiom_enable`` against 60 ps (1 of 5,728 pins), in both
  modes. The final report read the worst clock pin at 73.1 ps at WC; the
  tree stage's limit of 45 ps at WC held at that stage, so the pin lost it in
  routing or the ECO rounds, which were not traced.
* electrical: one pin, ``place31357/A``, at 335.3 ps of slew at SS against
  320 ps, in both modes; it was among the slew misses of the routed database
  (335.3 ps there too) and stayed after the ECO rounds' slew repair, whose reason was not read.

Passed, among the rest: DRC, LVS, routing, equivalence, placement, grid, IR
drop (VDD 1.29%, VSS 0.85%, limit 1.6%), power 72.85 mW on the workload at
TT, goals (group rate 100%, die 87,452 um2), bench, coverage, mutants and
gate-level simulation. The figures went to the run's ``runs/signoff.csv``,
which is not committed: the committed record stays the clean run's.

``make release`` was not run, since the top does not pass.

Power check
~~~~~~~~~~~

``make signoff-checks`` on the same databases (Verilator build 3,046 s on
4 threads): POWER PASS. In mW at TT, Liberty power with the activity of each
run's 945-cycle window:

===========  ======  ========  =========  =======  ========  =========  =========
Run          Total   Internal  Switching  Leakage  Of load   Top cells  Tiles 4-7
===========  ======  ========  =========  =======  ========  =========  =========
workload     74.799  39.095    35.161     0.542    100.0%    29.167     22.786
idle         2.603   1.294     0.631      0.678    3.5%      2.099      0.252
intonly      50.707  25.682    24.432     0.593    67.8%     24.933     0.304
===========  ======  ========  =========  =======  ========  =========  =========

The integer-only ratio is 67.8% against 70% (70.10% in the release run), and
idle 3.5% against 15% (7.1%): the root gates' saving measured on a routed
top. The scan shift, flat timing and Vt share results of the same make were
not read into this record.
