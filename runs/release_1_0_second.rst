Release 1.0 run, second build
=============================

A fresh clone of main built into an empty folder
(``/var/cache/ozarkridge-rel3``) with ``make signoff SIGNOFF_FLAGS=--record``,
after the checkpoint release change and the top's new scan pin plan. It
follows the first release 1.0 run (``release_1_0.rst``), whose top failed
sign-off on the path from ``scan_in[15]`` to tile 7.

What changed
------------

=======  ==================================================================
Commit   Change
=======  ==================================================================
ac67fd3  The scan inputs and outputs of the chains of tiles 3 and 7
         (``scan_in`` and ``scan_out`` 6, 7, 14 and 15) move from the west
         edge to the east edge at y = 165 to 180 um, above the dispatch
         port. The tree stage gives a clock pin its own buffer above 40 ps
         of slew at WC instead of 45 ps. The top's router and ECO routes run
         on twelve threads instead of eight.
3d4628e  ``retire_checkpoint`` is applied in its own cycle, judged against
         the checkpoints live at the start of that cycle
         (``rtl/rename_checkpoints.sv``). The pin now reaches the live count,
         the oldest pointer, the limit term of ``dec_ready`` and the flush's
         liveness check in the same cycle, where it used to go to a flop.
37b569e  Bench cases for the release rule (no layout input)
=======  ==================================================================

The clone was made at cb0dd50, whose tile inputs are those of every later
commit here, and the tile was built from it. The clone was moved to 37b569e
with ``git pull`` before the top's synthesis. The tile's three views were
written side by side (``make -j3``) instead of one after another.

Tile
----

The tile repeated the first release 1.0 run to the figure: setup +45.15 ps
at SS, hold +10.67 ps at FF, 5.577 mW, and ``signoff run --record`` gave
SIGNOFF PASS rename_tile with 27 checks (548 s). Stage wall times: detailed
route 2,507 s, the ECO round about 24 minutes in two runs (the first stopped
on DRT-1231 at ``checkpoint_rows[1562]/SE``, as in the first build), views
261 to 265 s each, side by side.

Top
---

Stage wall times: grid 234 s, placement 167 s, tree 1,130 s, global route
2,266 s.

==================================  =====================  =================
Figure                              First build (1ccd9ab)  This build
==================================  =====================  =================
Placement (WNS / hold, estimate)    +2.00 / +11.00 ps      -2.21 / +10.98 ps
Tree, after repair (WC / BC)        -61.57 / +4.48 ps      +8.38 / +0.21 ps
Mean clk register arrival, tree WC  468.5 ps               437.7 ps
Port registers over 35 ps, tree WC  72 of 4,049            37 of 4,050
Farthest port register, tree WC     +40.6 ps               +54.9 ps
Worst clock pin slew, tree WC       44.8 ps                39.9 ps
Global route, after repair          -68.11 / +9.83 ps      -11.07 / +9.91 ps
Global route TNS                    -82.92 ps              -124.89 ps
Overflow                            0                      0
==================================  =====================  =================

At global route the worst setup paths end at the integer free list's
column 8 entries (``u_int_free.g_column[8].entry[2][6]``, -11.07 ps), inside
the top's own ``clk`` logic. The paths that set the first build's slack now
pass with room. Read on the global route's database at WC with the global
routes' parasitics (``estimate_parasitics -global_routing``), in a session of
its own:

==========================================  ============
Path                                        Setup, WC
==========================================  ============
``scan_in[15]`` to ``u_tile_7/scan_in[1]``  +162.12 ps
``scan_in[14]`` to ``u_tile_7/scan_in[0]``  +131.69 ps
``scan_in[6]`` to ``u_tile_3/scan_in[0]``   +153.19 ps
``u_tile_7`` to ``scan_out[14]``            +186.47 ps
``retire_checkpoint`` to ``live_count[2]``  +70.35 ps
``retire_checkpoint`` to ``dec_ready``      +77.88 ps
==========================================  ============

The farthest port register at the tree stage, +54.9 ps against sign-off's
55.55 ps, sits behind the clock gate of the vector free list's column 9, to
which the tree stage gave a buffer of its own (86.3 ps of slew at WC before
it).

Detailed route and the first ECO round
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The detailed route took 2,457 s on twelve threads in six passes (27,711,
6,545, 5,363, 224, 1 and 0 violations; 27.4 GB at its peak), against 5,535 s
on eight threads in the first build. The routed database, read with its
extracted parasitics at WC in a session of its own, gave -57.66 ps (TNS
-511.62 ps) and -5.99 ps of hold at BC:

==============================================  ============
Endpoint (routed, before the ECO)               Setup, WC
==============================================  ============
``u_int_free.g_bank[7].u_gate.u_icg/ENA``       -57.66 ps
``u_int_free.g_bank[14].u_gate.u_icg/ENA``      -46.04 ps
``u_int_free.g_bank[9].u_gate.u_icg/ENA``       -45.71 ps
``u_int_free.g_bank[4].u_gate.u_icg/ENA``       -31.53 ps
``u_vec_free.g_bank[5].u_gate.u_icg/ENA``       -30.59 ps
``g_commit_hold[1].enable``                     -21.22 ps
``u_tile_0/commit_reg[48]``                     -19.99 ps
==============================================  ============

The worst paths are the free lists' bank clock enables, as in the first
build (-26.53 ps there before its ECO): from a retire register's free tag
through the bank's match logic to the gate's ``ENA``, whose clock comes
early on the gated tree. The retire register ``g_retire[3].free_q[5]`` drives
19.3 fF at 258 ps of slew, and two BUFx2 repeaters follow. Four signal pins
read 332 to 334 ps of slew against 320 ps.

The first ECO round's repair brought the worst slack to +4.61 ps on the
session's wires (15 endpoints under its 10 ps margin), resizing 88 cells,
after the slew repair had taken it to -46.04 ps; hold repair added 207
buffers.
