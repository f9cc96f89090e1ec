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
Its first run stopped on DRT-1231 at ``u_queue.g_entry[3].stored[151]/D``,
and the second routed that net again: 320 cells changed and 1,484 nets
routed again, in six passes (9,810, 1,163, 814, 5, 1 and 0 violations),
about 28 minutes for both runs. The round's extracted database read
+2.17 ps of setup at WC and +5.94 ps of hold at BC.

The second round started at +2.17 ps, with three endpoints under its 5 ps
margin (``u_tile_3/commit_reg[51]`` first), resized three cells for setup
to +6.18 ps on its session's wires, and routed 199 nets again in four passes
(3,047, 663, 438 and 0 violations). The flat round read +5.36 ps at SS,
swapped two cells to +6.25 ps, and read +5.27 ps of hold at FF. From the
routed database to the finished top took 108 minutes, where the first build
took about 150.

Final top
~~~~~~~~~

.. image:: release_1_0_second_final.png
   :width: 480

The routed top before fill (``5_4_eco.odb``) with its routing congestion,
drawn by ``flow/rename_unit/picture.tcl`` as ``make
rename_unit-final-picture`` draws it.

Final reports (``6_final_WC.rpt``, ``6_final_BC.rpt``, ``6_final_TC.rpt``),
read with the extracted parasitics:

==================================  =====================  =================
Figure                              First build (1ccd9ab)  This build
==================================  =====================  =================
Cells (tiles, taps and fill aside)  48,753                 51,151
Hold buffers                        3,275                  4,415
Cell area                           6,917.1 um2            7,084.9 um2
Setup, WC                           -41.1 ps               +6.2 ps
Hold, BC                            +4.5 ps                +5.3 ps
Mean ``clk`` register arrival, WC   454.7 ps               425.5 ps
Latest ``clk`` register, WC         not read               556.9 ps
Worst clock pin slew                73.1 ps (WC)           72.5 ps (WC),
                                                           68.6 ps (TT)
Signal slew violations              not read               0
==================================  =====================  =================

The clock tree
~~~~~~~~~~~~~~

Two clock figures that the tree stage held read worse once routed. Both
were read on the first ECO round's database with its extracted parasitics,
in sessions of their own, with the flow's own measures (``port_offsets``
and ``worst_clock_pin_slew`` in ``clock.tcl``), and again with the same
database's placement estimates for comparison:

==============================================  ==========  ==========
Figure, WC                                      Estimate    Routed
                                                (M5 clock
                                                wire)
==============================================  ==========  ==========
Mean ``clk`` port register arrival              439.3 ps    425.7 ps
``u_vec_free.g_column[9]`` entries              532.1 ps    557.0 ps
Farthest port register from the mean            +56.2 ps    +92.0 ps
Port registers over 55.55 ps from the mean      1           36
``d_src_reg[16]``                               458.5 ps    420.1 ps
Clock pin slew, ``g_retire[3].reg_q[5]``        39.8 ps     72.5 ps
Clock pin slew, ``retire_valid_q[5]``           34.7 ps     64.4 ps
==============================================  ==========  ==========

* The 36 port registers over the limit are every entry of the vector free
  list's column 9, about 90 ps after the mean. Their gate's clock pin read
  86.3 ps of slew at the tree stage, so the tree gave it a ``BUFx8`` halfway
  from its driver (``clock_pin_158``, fed from
  ``clknet_3_0_0_u_vec_free.g_bank[0].u_gate.clk``, whose own driver saw
  78 ps at its input). The routed wires put the group 24.9 ps later than
  the estimate and the mean 13.6 ps earlier, so the group stands about
  36 ps further from the mean than the estimate has it (+54.9 ps at the
  tree stage).
* ``g_retire[3].reg_q[5]`` stands 51 um north of its 13 sibling registers
  and their leaf buffer (a ``BUFx16f``), and ``retire_valid_q[5]`` 52 um
  from the ``BUFx8`` that the tree gave it. Their clock pins read under the
  tree stage's 40 ps limit on placement wires and 68.6 ps and 58.0 ps at TT
  once routed. The placement estimate of these pins' slew did not move when
  the clock wire's resistance was set from M4, M5 or the platform's
  default, so the estimate misses what sets the routed figure; which layers
  the router gave these branches was not read.

A buffer beside ``reg_q[5]`` was tried in a session on the same database:
it takes the pin's slew under the limit, but the register's clock then
comes about 20 to 30 ps later at WC, beyond the port skew limit, so it was
not applied. No ECO for the column 9 group was tried. Both need the tree
stage to see the routed delay of long single-load clock wires, which this
build did not change.

Sign-off of the top
~~~~~~~~~~~~~~~~~~~

``signoff run signoff/rename_unit.toml --record`` (beside the own checks)
gave SIGNOFF FAIL rename_unit, 28 checks passed, one failed:

* clocks: port register skew 92.16 ps at SS against 55.55 ps,
  ``u_vec_free.g_column[9].entry[0][2]`` at 517.7 ps against the mean of
  425.5 ps, 36 of 4,050 port registers over; 76.16 ps at TT and 66.63 ps at
  FF, the same 36. Clock pin slew 68.586 ps at TT at
  ``g_retire[3].reg_q[5]`` against 60 ps (1 of 5,727 pins), in both modes.

Passed, among the rest: slack (setup +6.25 ps, hold +4.95 ps, 33,344 timed
endpoints), electrical, DRC, LVS, routing, equivalence, placement, grid, IR
drop (VDD 1.32%, VSS 1.22%, limit 1.6%), power 74.405 mW on the workload at
TT, goals (group rate 100%, die 87,452 um2), bench, coverage, mutants and
gate-level simulation. The figures went to the run's ``runs/signoff.csv``,
which is not committed, since the top does not pass. ``make release`` was
not run. The own checks of the same make (``make signoff-checks``) and
``make reports`` were not read into this record.
