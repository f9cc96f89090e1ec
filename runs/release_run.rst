Release run
===========

The release run is the second ``make signoff`` of the current flow from a
fresh clone into an empty build folder (``/var/cache/ozarkridge-rel1``), at
the pinned thread counts, after the clean run (``runs/clean_run.rst``) had
passed every exit criterion. It is the run that release 1.0 names.

Sequence
--------

=====================  ========================================================
Commit                 Step
=====================  ========================================================
8470e6c                the clone; ``make rename_tile`` from synthesis
f42c72a                ``signoff/pending`` emptied, once flat timing had
                       passed on the clean run's databases; the clone was
                       moved here while the tile routed (no stage input
                       changes), and ``make signoff SIGNOFF_FLAGS="--release
                       --record"`` started once the tile was built
=====================  ========================================================

``signoff run`` refuses ``--release`` together with ``--record`` ("CI and
releases compare figures with the record; write it in a run of your own"):
a release holds each level's main figures within 2% of ``runs/signoff.csv``,
so the record must come from a run of its own first. The tile's sign-off in
that ``make signoff`` therefore stopped at once, while the top's build went
on. Each level's sign-off was then run by hand on the same databases, first
with ``--record`` and then with ``--release``, in the order that ``make
release`` (added for this) now follows.

Tile
----

Stage wall times (``stage_times.txt``): placement 36 s, tree 45 s, global
route 30 s, detailed route 1,986 s, ECO round 1,449 s in two runs (the first
stopped on DRT-1231 at ``res_src_entry[207]/SE``, as in the clean run, and
the second routed that net again with 0 violations), finish 12 s, views
249 s, 202 s and 217 s (slow, fast, typical), 72 minutes from the clone to
the views.

The tile's tree stage mirrored 5,819 instances where the clean run's had
mirrored 5,820 from a byte-identical placed database, so from there on the
tile is another layout (``runs/repeatability.rst``).

==============================  ====================  ====================
Figure                          Clean run             Release run
==============================  ====================  ====================
``signoff run --record``        PASS, 27 checks       PASS, 27 checks
                                                      (292 s)
``signoff run --release``       not run               PASS, 28 checks
                                                      with the record
                                                      (233 s)
Setup, func SS                  +48.8 ps              +5.7 ps (``rst_n`` to
                                                      ``g_checkpoint[1]``'s
                                                      gate enable)
Hold, func FF                   +10.1 ps              +10.3 ps
Placed cells                    17,616                17,617
Hold buffers                    1,200                 1,201
Wire length                     139,921 um            139,923 um
Power, full load (TT)           5.559 mW              5.557 mW
Static IR drop, VDD / VSS       0.32% / 0.31%         0.31% / 0.31%
Clock slew, worst (TT)          27.2 ps               27.9 ps
Port register skew (SS)         12.1 ps               11.5 ps
Signal slew, worst (SS)         271.9 ps              278.0 ps
==============================  ====================  ====================

The release bars count the design's own bench alone: control mutants 95.0%
(19 of 20) against a bar of 70%, lines and branches 100%. Sign-off's DRC ran
the deck on 36 of the tile's 50 windows in both runs.

Top
---

Stage wall times: grid 102 s, placement 149 s, tree 558 s, global route
1,825 s, detailed route 3,636 s (six passes: 26,914, 6,321, 4,875, 157, 8
and 0 violations), the first ECO round with its whole route about 66
minutes (to 18:07), flat round 181 s, finish 51 s, final reports 66 s a
corner; 3 hours from the tile's views to the top's reports.

The top is built on the release tile's views, so it differs from the clean
run's from placement on.

====================================  ====================  ====================
Figure                                Clean run             Release run
====================================  ====================  ====================
Tree, after repair (WC setup / BC     +0.38 / +4.10 ps      -5.59 / +5.58 ps
hold)
Port registers over 35 ps, tree WC    0 of 4,048            0 of 4,048
                                                            (farthest -27.3 ps)
Worst clock pin slew, tree WC         43.2 ps               42.0 ps
Global route after repair             -8.87 / +9.32 ps      -25.27 / +4.85 ps
(setup WC / hold BC)                                        (``u_axi_regs``
                                                            stall events), six
                                                            slew misses to
                                                            366 ps
Routed, before the ECO                -32.00 / -0.64 ps     -50.78 / -0.10 ps
First ECO repair, on the old wires    +4.44 ps setup        +10.38 / +8.0 ps
First ECO, whole route                0 violations          0 violations
Final report after the first round    +6.4 / +6.9 ps        -8.9 ps (WC,
(setup WC / hold BC)                                        ``dec_valid`` to
                                                            ``u_axi_regs.
                                                            stall_event[0]``)
                                                            / -2.2 ps (BC,
                                                            ``g_retire[2].
                                                            entry_q[9]/SI``)
====================================  ====================  ====================

The first round's whole route moved 19 ps of setup and 10 ps of hold the
wrong way, where in the clean run it had gained 2 ps. Two things followed:

* The flat round had read +2.83 ps as the worst setup of this database,
  since it read ``func.sdc`` in the flat graph, where the mean arrival takes
  in the tiles' registers and moves every port budget. It now reads the
  top's stand-alone SDC of each corner, written from the ECO database through
  the tiles' views (commit 0caf7b5): it then read -11.67 ps, swapped four
  cells and ended at -8.92 ps, since SLVT swaps on ``dec_valid``'s path gain
  little. Its hold session read -2.18 ps at FF.
* A second ECO round, incremental, was added to repair on the first
  round's new wires (commit 7fb2077). Its repair needed only two pin swaps,
  two slew buffers and one hold buffer (setup +6.23 ps, hold +5.13 ps on the
  new wires), and it routed 16 nets again, but its detailed route stopped on
  DRT-1231 at ``u_int_free.g_column[0].entry[3][0]/SE`` in the first rip-up
  pass (573, then 427 violations), as every incremental route of the top has
  since the clean run. Its second run, with that scan enable net among the
  nets, was stopped, since in the clean run that only moved the stop to
  other scan enable pins. The round was taken out again (commit edd64a4).

The release run's top therefore ends at its first round and the flat round
of commit 0caf7b5, with setup -8.9 ps at WC and hold -2.2 ps at BC in its
final report. Its sign-off, run without ``--record`` to measure it (1,908 s),
gave SIGNOFF FAIL with 29 checks passed and one failed, slack: setup
-8.92 ps at SS from ``dec_valid`` to ``u_axi_regs.stall_event[0]`` (3 of
16,076 endpoints, 19.85 ps in all) and hold -2.18 ps at FF in both modes
from ``g_retire[5].free_q[6]`` to ``g_retire[2].entry_q[9]/SI`` (one
endpoint). Every other check passed: port register skew 38.0 ps at SS, clock
pin slew 44.9 ps at TT, signal slew 290.8 ps, IR drop 1.29% (VDD) and 0.88%
(VSS), 72.52 mW, DRC, LVS and routing clean, and the record within its
bounds of the clean run's figures. The cause to fix is the router: an incremental route of
the top loses the access points of scan enable pins once it rips up wired
nets, so the top's only working ECO route is a whole one, which moves every
wire that the repair was timed on.

Own checks on the release databases
-----------------------------------

``make -j2 -k`` of the own checks with ``CHECK_STAGE=6_final`` (1,502 s;
the first attempt's power check was stopped by hand and run again):

==============================  ==========================  ==========================
Check                           Clean run                   Release run
==============================  ==========================  ==========================
Scan shift                      tile 2 of 2, top 22 of 22   tile 2 of 2, top 22 of 22
Four-state reset                pass                        pass
SLVT share, tile                11.6%                       11.6%
Flat timing, func SS setup      +6.44 ps                    -8.92 ps (``dec_valid`` to
                                                            ``u_axi_regs.
                                                            stall_event[0]``), +8.10 ps
                                                            into a tile
Flat timing, FF hold            +6.88 ps                    -2.18 ps
                                                            (``g_retire[2].
                                                            entry_q[9]/SI``), +4.39 ps
                                                            out of a tile
Flat timing, shift SS setup     pass                        pass
Full load (TT)                  74.10 mW                    74.39 mW
Idle / full load                7.1%                        7.1%
Integer-only / full load        69.96%                      70.10% (52.15 mW), FAIL
==============================  ==========================  ==========================

Flat timing reads the same worst paths as sign-off, to 0.01 ps. The
integer-only ratio, which passed by 0.04 points on the clean run, misses by
0.10 points on the release run's databases: the top's own cells draw
28.94 mW at full load and 24.85 mW integer-only, against 28.62 and 24.53 in
the clean run, and the tiles are within 0.02 mW of the clean run's. The
ratio has no margin against the layout's own variation between two builds
of one commit, so it needs a change that saves integer-only power before the
next release run.
