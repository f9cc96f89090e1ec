Release 1.0 run, clock round
============================

The folder of the second build (``release_1_0_second.rst``), a fresh clone
built into ``/var/cache/ozarkridge-rel3``, moved to commit 3c28d78 with
``git checkout`` and run again with ``make signoff SIGNOFF_FLAGS=--record``.
The flow's stamps hash their inputs' content, so every stage of both levels
up to the top's detailed route kept its database. Commit 3c28d78 adds a
clock round on the routed top ahead of the timing rounds
(``flow/rename_unit/eco_clock.tcl``), so the round, the timing rounds, the
finish, the reports and sign-off ran again from the second build's
detailed route.

Cause
-----

The second build's top failed sign-off on two clock figures that the tree
stage had held on placement wires. Clock arrivals and slews at WC, read in
sessions of their own: the tree stage's database (``4_cts.odb``) with the
clocks propagated and then placement wires estimated, and the finished top
(``6_final.odb``) with its extracted parasitics:

==============================================  ==========  ==========
Figure, WC                                      Tree stage  Routed
==============================================  ==========  ==========
Mean ``clk`` port register arrival              437.7 ps    425.5 ps
``u_vec_free.g_column[9].entry[0][2]``          529.1 ps    556.9 ps
``g_retire[3].reg_q[5]``                        465.3 ps    483.2 ps
``retire_valid_q[5]``                           488.6 ps    491.0 ps
``d_src_reg[16]``                               454.4 ps    419.2 ps
Clock pin slew, ``g_retire[3].reg_q[5]``        39.9 ps     72.5 ps
Clock pin slew, ``retire_valid_q[5]``           35.1 ps     64.4 ps
==============================================  ==========  ==========

The branches move by -35.2 to +27.8 ps, so no single correction of the
estimate would have placed them. The extracted nets on the column 9 group's
path carry more resistance than the estimate's M5 wire (19.3 ohm and
0.172 fF a um): ``clknet_3_0_0_u_vec_free.g_bank[0].u_gate.clk``, seven
loads, 16.0 fF and 3,712 ohm summed over its segments, with 73.0 ps of slew
at the column 9 gate's buffer (15.3 ps estimated);
``clknet_1_0_0_u_vec_free.g_bank[0].u_gate.clk``, nine loads, 25.8 fF and
3,194 ohm, 83.9 ps at the next buffer (17.7 ps estimated). ``reg_q[5]``
stands 60 um from its leaf buffer, whose net carries 17.9 fF and 3,637 ohm.

In a session that estimated the wires before it propagated the clocks, the
same tree-stage database read the column 9 entry at 340.5 ps and
``reg_q[5]``'s slew at 12.3 ps: the clock nets were read without their
wires. The tree stage itself estimates after its clocks are propagated (its
log reads 39.9 ps for ``reg_q[5]``, as above). Whether the sessions behind
the second build's comparison of clock wire resistances estimated in that
order was not checked.

The clock round
---------------

The round (``make`` stage ``eco_clock``, ``5_route`` to ``5_2_clock``) reads
the detailed route with its extracted parasitics at WC and BC, as sign-off
reads them, edits the clock alone and routes incrementally with the timing
rounds' router (``eco_route.tcl``). Its log:

* ``clock_pin_158_buffer``, above the 36 column 9 registers at +92.1 ps
  from the mean, is fed from ``clknet_1_0_0_u_vec_free.g_bank[0].u_gate.clk``
  instead of the net that buffer drives, 62.9 ps up the tree.
* ``g_retire[3].reg_q[5]`` (71.7 ps of slew at WC) goes behind a new
  ``BUFx8`` beside it (``clock_sink_1_buffer``), fed from
  ``clknet_0_g_retire[3].retire_clk``, the input net of its leaf buffer.
* ``retire_valid_q[5]`` (64.3 ps), alone on ``clock_pin_84``, has that
  net's ``BUFx8`` moved beside it.

Its first run stopped on DRT-1231 at ``u_queue.g_entry[3].stored[151]/D`` in
the router's third pass, the pin at which the second build's first timing
round stopped. The second run routed that net again with the round's 163
nets and 149 scan enable nets, in four passes (1,918, 503, 473 and 0
violations). The two runs took about 33 and 37 minutes, most of it in the
detailed router's first pass over the whole top.

Read with the round's extracted parasitics at WC, in a session of its own:

============================================  ===================  =====================================
Figure, WC                                    Before (route)       After
============================================  ===================  =====================================
Mean ``clk`` port register arrival            425.5 ps             424.6 ps
Column 9 registers from the mean              +90.4 to +92.1 ps    +36.2 to +38.1 ps
Farthest port register from the mean          +92.1 ps (column 9)  +51.9 ps (``g_retire[6].entry_q[7]``)
Port registers more than 35 ps from the mean  202                  247
``g_retire[3].reg_q[5]``: arrival, slew       483.2 ps, 71.7 ps    474.6 ps, 12.5 ps
``retire_valid_q[5]``: arrival, slew          491.0 ps, 64.3 ps    496.9 ps, 16.3 ps
Worst register clock pin slew                 71.7 ps              52.9 ps (``retire_valid_q[8]``)
============================================  ===================  =====================================

The single registers behind ``clock_pin_66`` to ``clock_pin_78`` read +50.0
to +51.9 ps, about 1 ps later than before against a mean 0.9 ps earlier, and
keep their clock under the round's 52 ps. ``clock_pin_84_buffer`` now sees
130.4 ps of slew at its input, at the end of the 53 um that used to lie
after it; sign-off's clock pin slew counts register and gate pins, and its
electrical limit for every pin is 320 ps.

Timing rounds and finish
------------------------

The first timing round read the clock round's database at -57.90 ps of
setup at WC (TNS -532.31 ps) and -6.96 ps of hold at BC, as the second build
read its detailed route (-57.66 ps, the free lists' bank clock enables).
It took out 19 hold buffers on paths short of setup, repaired slew with 37
buffers, resized 95 cells for setup (69 of them to another Vt), added 242
hold buffers, and routed 355 changed cells and 1,595 nets again in seven
passes (7,725 violations at the first, 0 at the last), in one run of about
52 minutes. Its extracted database read -18.42 ps at WC (TNS -27.03 ps) and
+2.34 ps of hold at BC. The worst path ran from ``flush_checkpoint[0]``
through three hold buffers that the round had added
(``hold43027``-``hold43029``) to ``u_checkpoints.restore_committed``;
next came ``u_tile_3/commit_reg[48]`` (-7.99 ps) and
``u_tile_0/commit_reg[48]`` (-0.62 ps), from ``g_retire[8].reg_q[0]``.

The second round took out ``hold43029`` (18.7 ps of hold left through it
at BC), repaired slew with five buffers, resized 20 cells to +5.92 ps on
its session's wires, added five hold buffers, and routed 29 cells and 330
nets again in four passes, in about 39 minutes. The flat round, with the
top's stand-alone SDCs, read +0.39 ps at SS, swapped three cells to their
SLVT twins (+8.04 ps) and read +5.15 ps of hold at FF. From the clock
round's start to the finished top took about 2 hours 55 minutes.

.. image:: rename_unit_final.png
   :width: 480

The routed top before fill (``5_4_eco.odb``) with its routing congestion and
clock wires, drawn by ``flow/rename_unit/picture.tcl`` with the settings of
``make rename_unit-final-picture``.

Final reports (``6_final_WC.rpt``, ``6_final_BC.rpt``, ``6_final_TC.rpt``),
read through the tile's views with the extracted parasitics:

==================================  =================  ==================
Figure                              Second build       This run
==================================  =================  ==================
Cells (tiles, taps and fill aside)  51,151             51,195
Hold buffers                        4,415              4,456
Cell area                           7,084.9 um2        7,088.4 um2
Setup, WC                           +6.2 ps            +0.2 ps
                                                       (``u_tile_3/commit_reg[57]``)
Hold, BC                            +5.3 ps            +5.1 ps
Mean ``clk`` register arrival, WC   425.5 ps           424.6 ps
Latest ``clk`` register, WC         556.9 ps           509.1 ps
Worst clock pin slew, WC            72.5 ps            53.3 ps
Signal slew violations              0                  0
==================================  =================  ==================

The worst setup path ends at a tile input, where the top's timing reads the
tile's slow view; the flat round read the same top +8.04 ps at SS with the
tile's netlist and parasitics in place.

Sign-off
--------

``signoff run --record`` at both levels (``make signoff``; the tile's
beside the top's timing rounds, the top's beside the own checks):

* ``SIGNOFF PASS rename_tile: 27 passed`` (not applicable: frozen, macros,
  antenna, rebuilt, levels, faults, record), at the second build's figures:
  setup +45.15 ps at SS, hold +10.67 ps at FF, clock pin slew 29.0 ps at
  TT, port skew 15.9 ps at SS, IR drop VDD 0.39% and VSS 0.35%, 5.577 mW.
* ``SIGNOFF PASS rename_unit: 29 passed`` (not applicable: frozen, antenna,
  rebuilt, faults, record), in 2,285 s:

  ==============================  ================================================
  Check                           Figure
  ==============================  ================================================
  Setup, func                     +0.23 ps at SS (``g_retire[9].reg_q[3]`` to
                                  ``u_tile_3/commit_reg[57]``), +109.8 ps at TT,
                                  +166.4 ps at FF
  Hold, func                      +5.15 ps at FF (``retire_free_tag[89]`` to
                                  ``g_retire[9].free_q[8]``), +14.0 ps at TT,
                                  +18.9 ps at SS
  Shift mode                      setup +1,000.2 ps, hold +4.92 ps (FF)
  Port skew, ``clk``              49.25 ps at SS (``g_retire[6].entry_q[7]``),
                                  46.12 ps at TT, 43.91 ps at FF; limit 55.55 ps,
                                  0 of 4,050 over
  Clock pin slew, TT              45.152 ps (``g_retire[2].free_q[8]``), limit 60
  Signal slew, capacitance        270.5 ps (SS), 20.46 fF (FF); 0 pins over
  IR drop                         VDD 1.325% (9.27 mV, tile 6's pins), VSS 1.228%
                                  (8.6 mV, ``clock_pin_74_buffer``); limit 1.6%
  Power, workload at TT           74.42 mW
  Placed cells, cell area         51,195; 7,088.4 um2; die 87,452 um2
  Timed endpoints                 33,344
  ==============================  ================================================

Every other check passed: design, bench (12 runs, group rate 100%),
coverage, mutants, gate-level simulation, size, equivalence, RTL, structure,
crossings, placement, macros, grid, routing, DRC, LVS, corners, parasitics,
SDC, constrained, exceptions, levels and goals. The figures went to
``runs/signoff.csv``, committed as d7f54e6.

Own checks and reports
----------------------

``make signoff-checks CHECK_STAGE=6_final`` and ``make reports`` ran on the
same databases, after sign-off, and every check passed:

==============================  ==================================================
Check                           Result
==============================  ==================================================
Flat timing, func               setup +8.04 ps at SS (``flush_valid`` to
                                ``u_int_free.g_column[8].entry[2][6]``), +8.55 ps
                                through a tile's pins; hold +5.15 ps at FF,
                                +8.01 ps through a tile's pins
Flat timing, shift              setup +1,000.24 ps at SS, hold +4.92 ps at FF
Power, TT, steady window        full load 76.383 mW, idle 2.777 mW (3.6%),
                                integer-only 52.262 mW (68.4%, the vector tiles
                                0.304 mW)
Scan shift                      tile 2 of 2 chains, top 22 of 22 (26,527 flops)
Four-state reset                both levels pass
SLVT share                      tile 14.0%, top's own cells 9.3%, whole block
                                12.7%
Tile placed utilization         52.98% (49% to 55%)
IR, whole block at 1.25 times   VDD 2.20%, VSS 2.02% (steady full load), against
full load                       3%; VDD reaches 3% at 1.70 times full load
==============================  ==================================================

The power report (``make reports``, ``build/reports/rename_unit_power.txt``)
of the same netlists, in mW at TT over the 945-cycle window:

=============  ========  =============  ============  ==============
Run            Top       Integer tiles  Vector tiles  Whole block
=============  ========  =============  ============  ==============
workload       30.746    22.835         22.802        76.383
idle           2.272     0.252          0.252         2.777 (3.6%)
intonly        26.512    25.446         0.304         52.262 (68.4%)
=============  ========  =============  ============  ==============

By kind at full load, the clock tree takes 15.317 mW (20.1%), flops
15.120 mW, logic 38.805 mW, hold buffers 3.615 mW (4.7%) and port buffers
2.992 mW.

Sign-off reads +0.23 ps into ``u_tile_3/commit_reg[57]`` through the tile's
slow view, where flat timing reads no path across a tile's pins below
+8.55 ps: the view reads that path at least 8.3 ps pessimistic.

Release
-------

``runs/signoff.csv`` of the sign-off above was committed (d7f54e6), the
folder moved to that commit, and ``make release`` ran ``signoff run
--release`` at each level on the same databases, with ``signoff/pending``
empty:

* ``SIGNOFF PASS rename_tile: 28 passed`` (the record's 16 figures within
  their bounds). Control mutants 19 of 20: the draw set aside mutant 107,
  which changes only idle pins, unused reads or scan mode, and mutant 109
  (``|dst_owned`` stuck at 1 in ``tile_touched``, ``rtl/rename_tile.sv``)
  survived the main bench.
* ``SIGNOFF PASS rename_unit: 30 passed`` (17 figures within their bounds),
  in about 37 minutes. Control mutants 18 of 20: mutants 97 (the integer
  free list's ``list_enable`` term stuck at 1, ``rtl/rename_free_list.sv``)
  and 99 (``u_tile_6.results_held`` stuck at 1) survived the main bench.

The three survivors each hold a clock gate open, which the ports do not
show. The clock gate probe benches, which sign-off does not count at a
release, check those enables. They were not run against these mutants here.
Sign-off's mutant check on commit cbc8365, which changes no RTL or bench
file from this run's, drew the same mutants and the probe benches caught all
three (``doc/verification.rst``, What was run on the final databases).

Hand-off
--------

``make handoff`` at commit d7f54e6, on the same databases after the release:
``28 views, 0 failed``, ``HANDOFF PASS``. Each top view read its arcs within
1 ps of the design (3,744 arcs a view; worst clock-to-output -0.38 ps at SS
and TT and -0.39 ps at FF, at ``dispatch_dst_tag[83]``). The handed-off SPEF
of each level equals the SS, FF and TT files of the release sign-off apart
from the date line (compared with ``cmp``).
