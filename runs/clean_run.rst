First clean run
===============

We ran the flow from a fresh clone of main into an empty build folder
(``/var/cache/ozarkridge-clean1``) at the pinned thread counts, to see whether
one ``make signoff`` closes both levels without hand work. The tile closed.
The top's ECO round stopped on DRT-1231 in both of its incremental runs, and
with a whole detailed route in the round the top reached its final database
with +6.4 ps of setup at WC and +6.9 ps of hold at BC in its own final report.
``signoff run --record`` then gave SIGNOFF PASS at both levels on the same
build, and the project's own checks all passed on it afterwards (Own checks).

Sequence
--------

The tile's stages (``make rename_tile``, the first step of ``make
signoff``) ran from the clone at commit 0994ed9, while the top's tree stage
was being fixed in another build. The clone was then moved forward to the
commits below, none of which touches a tile input, and ``make signoff
SIGNOFF_FLAGS=--record`` found the tile's stages up to date by their content
stamps and went on with the top.

=====================  ========================================================
Commit                 Change, and why the run was moved to it
=====================  ========================================================
0994ed9                the clone; the tile's stages
14330a4                tree stage: a register's slow-pin buffer fed from its
                       leaf's input, the synchronizer's buffer at its tap
                       (1faf1d8, ``rename_unit_tree.rst``). The first ``make
                       signoff`` started here and was stopped in the top's
                       placement.
b43ce06                global route buffers wires over 100 um (b6087e4). The
                       second ``make signoff`` was stopped at the top's global
                       route, because its tree had put 45 um of wire on the
                       ungated delay chain again (``d_valid`` +43.1 ps, six
                       port registers over 35 ps at WC).
2fb5e33                the synchronizer's own slew buffer stays on its net
                       (5930f4e). The third ``make signoff`` ran the top from
                       its tree to the ECO round, and was stopped there after
                       two runs had stopped on DRT-1231 (below).
730865c                the top's ECO round routes the whole top on its guides.
                       The fourth ``make signoff`` started here.
=====================  ========================================================

Stage times
-----------

Wall times from ``stage_times.txt`` and the logs' times, tile at eight threads
for routing and four otherwise, top likewise.

===========================  ==========  ==========
Stage                        Tile        Top
===========================  ==========  ==========
Synthesis to floorplan       31 s        about 80 s
Grid                         6 s         111 s
Placement                    34 s        236 s
Tree                         41 s        536 s
Global route                 25 s        1,591 s
Detailed route               1,993 s     3,768 s
ECO round                    1,457 s,    about 1,200 s a run,
                             two runs    stopped twice; 4,354 s
                                         with the whole route
Flat round                   none        185 s (6 SLVT swaps)
Finish, views, reports       about 10    53 s, and 66 to 71 s a
                             min         corner
Sign-off                     271 s,      see below
                             418 s
===========================  ==========  ==========

The tile's views took 192 s, 198 s and 185 s (slow, fast, typical), each in
a session of its own.

Tile
----

``signoff run signoff/rename_tile.toml --record``: SIGNOFF PASS, 27 checks
passed, in 271 s. Figures from its ``report.json``:

==============================  ========================  ========================
Figure                          Tile of flow 69f9537      This run
==============================  ========================  ========================
Setup, func SS                  +25.8 ps                  +48.8 ps
Hold, func FF                   +9.8 ps                   +10.1 ps
Placed cells                    21,545                    17,616
Hold buffers                    5,128                     1,200 (6.8%)
Cells at synthesis              15,927                    15,927
Die                             4,723.9 um2               4,723.9 um2
                                                          (97.2 x 48.6 um)
Utilization                     not recorded              57.8%
Power, full load (TT)           not recorded              5.56 mW
Static IR drop                  0.32%                     0.32% (2.2 mV)
Clock slew, worst               not recorded              27.2 ps
Port register skew              not recorded              12.1 ps
DRC, LVS, routing               clean                     clean
==============================  ========================  ========================

The fourth ``make signoff`` ran the tile's sign-off again on commit 730865c,
which adds the tile's input gate bench: SIGNOFF PASS, 27 checks, in 418 s, with
the same figures, no surviving mutant, and control mutants at 95.0% by the
design's own bench alone. ``runs/signoff.csv`` holds that run's tile rows; its
top rows are still those of e0d3496.

The tile's ECO round stopped once on DRT-1231 at
``r_dst_entry[69]/SE`` and passed on its second run, with the scan enable's
net among the 78 nets routed again. Sign-off's mutant check passed with one
control survivor (108, ``|dst_owned`` stuck at 1), which the tile's new input
gate check now catches (``doc/verification.rst``).

Top
---

=================================  ====================  ====================
Figure                             e0d3496               This run
=================================  ====================  ====================
Port registers over 35 ps, tree    67 of 4,048           0 of 4,048 (farthest
WC                                                       ``d_valid`` +26.6 ps)
Worst clock pin slew, tree WC      111.1 ps              42.7 ps
Tree setup / hold after repair     +7.56 / -6.13 ps      -9.51 / +4.10 ps
Global route after repair          -40.71 / +7.20 ps     -8.87 / +9.32 ps
(setup WC / hold BC)                                     (``u_axi_regs``
                                                         stall events)
Detailed route                     0 violations          0 violations, seven
                                                         passes
Routed, before the ECO             not comparable        -32.00 ps setup
                                                         (131 endpoints),
                                                         -0.64 ps hold, four
                                                         slew misses to
                                                         328.8 ps
Cells after placement              not recorded          41,064
Cells after the tree               not recorded          44,630 (2,668 hold)
Cells after global route           not recorded          48,161 (3,082 hold,
                                                         6.4%)
Final cells                        57,359 (14,437 hold)  48,207 (3,102 hold,
                                                         6.4%)
Final report setup WC / hold BC    not comparable        +6.4 / +6.9 ps
Final clock pin slew, WC           not comparable        40.4 ps
=================================  ====================  ====================

The whole block holds 189,135 placed cells (eight tiles of 17,616 and a top
of 48,207), against 229,719 signed off on e0d3496 and about 176,000 planned.

ECO round
---------

The round's repair, in its own session, took the routed top from -32.00 ps
to +4.44 ps of setup (86 cells resized, 73 of them to a faster flavor), added
26 buffers for slew and 20 hold buffers (hold +8.04 ps), and changed 126
cells. Its incremental detailed route then stopped in its second pass both
times:

* Run 1 (586 nets routed again): 5,446 violations after the first pass and
  799 after the second, then DRT-1231 at
  ``u_vec_free.g_bank[13].free_bits[2]/SE``.
* Run 2, with the scan enable among the nets (587): 5,476 and 800, then
  DRT-1231 at ``u_int_free.g_bank[14].free_bits[3]/SE`` and
  ``u_int_free.g_column[9].entry[0][7]/SE``.

The router gives access points only to the pins of nets without wires when it
starts. In the second pass it rips up every net around a violation, wired or
not, and a scan enable pin next to a violation then has no access point.
Destroying the scan enable's wires only moved the stop to other scan enable
pins, and a third run with the same nets would repeat run 2 exactly. The
round now destroys every wire and routes the whole top on the global route's
guides (``ECO_FULL_ROUTE``, commit 730865c). In the fourth ``make signoff``
the round repeated the same repair (it is the same session up to the route),
and its whole route closed in five passes (26,561, 6,451, 4,975, 223 and 0
violations) in about an hour. The flat round then swapped six cells to their
SLVT twins.

Top sign-off
------------

``signoff run signoff/rename_unit.toml --record`` in the fourth ``make
signoff``, on commit 730865c: SIGNOFF PASS, 29 checks passed, in 1,952 s
(frozen, antenna, rebuilt, faults and record not applicable).

==============================  ====================  ====================
Figure                          e0d3496               This run
==============================  ====================  ====================
Setup (worst, all corners)      +7.39 ps              +6.44 ps
Hold (worst, all corners)       +7.38 ps              +6.81 ps
Port register skew              49.2 ps               32.8 ps
Worst clock slew                52.6 ps               35.0 ps
Static IR drop                  1.33%                 1.29%
Full-load power                 73.4 mW               72.2 mW
Placed cells                    57,359                48,207
ECO rounds after the route      9                     1 and the flat swaps
==============================  ====================  ====================

Own checks
----------

``make signoff-checks CHECK_STAGE=6_final`` on the same build and commit
(730865c), started after the fourth ``make signoff`` had been stopped with the
session, read the final databases without rebuilding any (1,703 s; the power
check's Verilator model was already built). Every check passed:

==============================  ============================================
Check                           Result
==============================  ============================================
Scan shift, tile                2 of 2 chains (1,300 flops each) loaded and
                                read back by name; SCAN PASS
Scan shift, top                 22 of 22 chains, 26,528 flops, chains 0 to
                                15 through the tiles' netlists; SCAN PASS
Four-state reset                tile and top, every output known after the
                                reset; XPROP PASS
SLVT share                      tile 11.6%, top's own cells 8.3%, whole
                                block 10.8% (20,383 of 189,135), against at
                                most 35%
Utilization                     tile placed 52.84% (range 49 to 55%), tile
                                routed 57.44%, top's own cells 14.04% of
                                the core less the tiles (reported)
Flat timing, func SS setup      +6.44 ps (``dec_ready``), +9.71 ps into a
                                tile (``u_tile_4``)
Flat timing, func FF hold       +6.88 ps (``retire_tag[10]``), +13.19 ps
                                out of a tile (``u_tile_3``)
Flat timing, shift              setup +1,008.91 ps (SS), hold +7.10 ps (FF)
Power, full load (TT)           74.10 mW (top's cells 28.62, tiles 0-3
                                22.79, tiles 4-7 22.69)
Idle / full load                5.24 mW, 7.1% (at most 15%)
Integer-only / full load        51.84 mW, 69.96% (at most 70%)
==============================  ============================================

Flat timing reads the top's port budgets from its stand-alone SDCs, whose
reference registers this run chose as sign-off does:
``u_vec_free.g_bank[0].free_bits[27]`` at SS (435.95 ps late, 374.86 ps
early) and ``u_queue.g_entry[3].stored[281]`` at FF (278.73, 239.24 ps). Its
worst setup path equals sign-off's (+6.44 ps at ``dec_ready``). On e0d3496
flat timing missed by 6.80 ps into ``u_tile_7``, where the tile's old views
read the path 43 ps better than flat; the views that this top was built
with carry the tile's derates and input transitions, and the worst path
into a tile now has +9.71 ps. ``signoff/pending`` is empty from commit
f42c72a on.

The integer-only ratio passes by 0.04 points (0.03 mW), where e0d3496 read
69.3%: full load fell from 75.30 to 74.10 mW and integer-only only from
52.16 to 51.84 mW. It is the narrowest margin of the exit criteria, and a
change that lowers full-load power more than integer-only power can break
it.
