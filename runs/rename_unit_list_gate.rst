Free list clock gate and the rebuild
====================================

The capture skip left the integer-only estimate 0.4 points inside its budget,
which is less than routed figures have read above their estimates. We split
the top's own power in that estimate by the registers and tile pins that each
cell feeds, with a scratch script that is not kept. Almost all of the top's
integer-only power is work that the stream needs, at the same rate as the
workload. The vector free list was the clear exception. With no vector frees,
pops or refills, it still drew 0.96 mW (0.55 mW idle), mostly in clock
buffers that reach only that list (0.33 mW in every run) and in bank decoders
that follow the integer tags going to the other list (0.19 mW).

Changes
-------

* Each free list has a clock gate ahead of its bank and column gates, its
  offer valids, its start and its column counts (``u_list_gate``). It opens
  for a free of the class, a possible pop, a column that needs a tag, a
  nonempty bank without an offer, or reset. The possible pop is taken from the
  D register before the flush kill, so ``flush_valid`` stays off the gate
  (``rtl/rename_free_list.sv``, ``rtl/rename_unit.sv``, commit bc3dbd5).
* The freed tags reach each list's bank decoders masked by that list's free
  valids, through a kept net (``valid_tag``), so one class's decoders stay
  still while the other class retires.
* The bench checks both from the plan. A directed step requires the start
  bank to move one bank per refill while the vector columns are full, and an
  extra sign-off bench binds a probe into the clock gate cells and requires
  each list gate closed once its class has been quiet for six cycles
  (commit 2f6eed4, see the verification note).

Before the free tag masking, the worst path into a free-vector bank's clock
gate read +27.1 ps on main's routed top (``u_vec_free.g_bank[14]``, one WC
session with the routed parasitics), so the mask's AND gate has room.

Tile ECO
--------

The tile's ECO with the SDC read again after the parasitics stopped on
DRT-1231 at ``res_src_entry\[100\]$_SDFF_PN0_/SE``, a scan enable pin on a
net that the edits did not touch. Only pins of nets without wires get access
points when the route starts, and a second ``detailed_route`` in the same
session reopened the whole tile (11,061 violations in its first pass). The
stage now writes the pin to ``5_3_eco.access`` and stops, and make runs it
again from the start with that pin's net among the nets that lose their wires
(commit 69f9537). The second run routed 65 nets again:

==============  =======================
Pass            Violations
==============  =======================
0               945
1               379
2               350
3               10
4               0
==============  =======================

The repair made 2 slew buffers, 6 resized cells, 1 clone and 2 hold buffers,
from -64.5 ps of setup at WC in the ECO's own session.

``signoff run signoff/rename_tile.toml --record`` on the result:
SIGNOFF PASS rename_tile, 26 checks, setup +25.8 ps, hold +9.8 ps,
5.79 mW, 2,822 um2 of cells. The tile's function run was repeated with the
new bench (lock, design and bench pass).

Top to its tree
---------------

======================  ==================  ==================
Figure                  capture skip        list gate
======================  ==================  ==================
Top's cells, synthesis  37,732              37,989
Top's clock gates       74                  76
Placement WNS (ps)      +1.01               -7.45
Trees, after repair     +10.84 / hold +0.75 +7.56 / hold -6.13
Hold buffers at trees   9,608               5,177
Tile views              tile's tree         routed tile
======================  ==================  ==================

The placement miss is on ``scan_out[14]`` from tile 7, through a 193 ps wire
buffer with a 380 ps slew, which the tree stage repaired. The capture skip
build was timed with the tile's tree views, which ask up to 40 ps more hold,
and that accounts for most of the hold buffers it had over this build.

The global-route stage again moved clock buffers after the tree (4 this
time), and with commit 8c5bc2c it routed the whole top again and its repair
ran to the end: slew 48 nets, setup from -80.8 to -40.7 ps (TNS -137.6 ps),
hold +7.2 ps. The misses left are the tiles' ``rst_n`` pins (-40.7 to
-14.2 ps) and four group enable flops (-3.1 ps), for the ECO rounds. Main's
build ended this stage at -32.1 ps and -120.0 ps.

Route and ECO rounds
--------------------

The detailed route (``make rename_unit``) closed in five passes, from 26,041
violations to 0 (main's read 27,277 after its first pass). The rounds then
read, in their own sessions:

=======================  ===================  ===================  ========================
Round                    Start WNS / TNS      Start hold (ps)      Edits, nets routed again
=======================  ===================  ===================  ========================
1, routed wires          -51.20 / -466.82     -12.76               4,247 hold buffers,
                                                                   66 resized, 16,191 nets
2                        -22.05 / -131.36     +9.13                382 resized, 51 slew
                                                                   buffers, 1,401 nets
3, edits by place        -32.63               not read             31 buffers, 124 nets
=======================  ===================  ===================  ========================

The fourth round started at -20.96 ps (TNS -33.19 ps) and hold -9.44 ps
(TNS -24.35 ps), and its setup repair stopped with ``[ERROR RSZ-0074] Failed
to build tree from global routes for pin 'rebuffer36001/Y' and net
'net35993' ... found route to 1 pins, expected 3``. The net runs from
``rebuffer36001`` to a NAND2 beside it and to two buffers that the second
round added 70 um east, so its global route in that session reached only the
near pin. Rebuffering builds its trees from those routes, so the round now
runs ``eco.tcl`` through ``eco_fallback.tcl``, which repeats a setup repair
that stops so without buffering (commit ede8fcf). The earlier rounds keep
their inputs and were not run again.

Run again, the repair resized 9 cells and added 8 hold buffers, and the
route of 80 nets closed in five passes (529 to 0). The fifth round's flat
timing read -2.01 ps before its swaps, on a scan path into tile 3
(``u_tile_3/r_dst_index[25]$_DFF_P_/SI``), and +9.12 ps after two SLVT
swaps, with flat hold +5.84 ps at FF and 202.06 ps through the swapped
cells. Flat timing read the reset paths better than the views, which the
fifth round does not use. The sixth round moved the reset synchronizer's
clock pin, as the probe had, 35.7 ps earlier at WC and 19.5 ps at BC, and
its route of the two clock nets closed in five passes (231 to 0).

The final database's own reports, one corner a session, read:

=============  ==============  ==============
Corner         Setup (ps)      Hold (ps)
=============  ==============  ==============
WC             +1.7            +16.2
BC             +134.2          +12.1
=============  ==============  ==============

The worst setup is on the group enable flops (``d_group_hold[4..7]``). The
top holds 57,283 cells outside the tiles, 14,402 of them hold buffers, with
7,096.0 um2 of cells.

Main's rounds started at -57.30, -17.03 and -5.72 ps. Here the second round's
repair stopped at -22.05 ps on ``u_tile_4/rst_n``, and the resizer could not
buffer the reset net (RSZ-0075 on its drivers). In a WC session of the second
round's database the path reads::

  458.32  clock network delay (propagated)
  530.26 ^ u_core_reset.rst_n_sync$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
  ...
  725.46 v u_tile_4/rst_n (rename_tile)
  -565.64  704.45   library setup time
  -21.01   slack (VIOLATED)

The tile's slow view asks for ``rst_n`` 464.6 to 479.4 ps ahead of its clock
pin, against 333.6 to 355.4 ps in main's view, because the capture skip opens
every checkpoint row gate in reset. The other tiles read from -4.8 to
+33.3 ps. The path from the synchronizer's clock pin to the pin is 267 ps, so
we clock the register earlier instead. A sixth round (``eco_skew.tcl``,
commit f02bf14) moves the clock pin of a top register that launches into a
tile pin with less than 10 ps of setup to the net one level up its clock
tree, if setup into it and hold out of it keep 10 ps with the earlier clock.
A probe of its selection on the second round's database chose only the
synchronizer: 35.8 ps earlier at WC and 19.6 ps at BC, with 41.6 ps of hold
out of it at BC (a scan input) and 959.9 ps of setup into it. The fix in the
tile would keep reset off the row gate enables, which needs both levels
built again.

Sign-off and routed power
-------------------------

``signoff run signoff/rename_unit.toml --record`` on the final database:
SIGNOFF FAIL, 28 checks passed and ``clocks`` failed. Setup +1.67 ps, hold
+11.5 ps, 73.26 mW, 7,096 um2 of cells, and DRC, LVS, IR and slack pass. The
misses::

  fail port_skew/func/SS/clk: 0.07947 ns (at most 0.05555),
    u_int_free.g_column[7].count[0]$_SDFF_PN0_/CLK at 0.3368, mean 0.4163;
    67 of 4048 port registers over
  fail port_skew/func/TT/clk: 0.064215 ns (at most 0.05555), 52 of 4048 over
  fail slew/func/TT: 107.95 ps (at most 60), d_valid$_SDFF_PN0_/CLK
  fail slew/shift/TT: 107.95 ps (at most 60), d_valid$_SDFF_PN0_/CLK

* The free lists' column counts take ``pop``, which carries ``flush_valid``,
  so they are port registers. Behind the new list clock gate their clock
  arrives about 80 ps ahead of the mean, and the tree stage's balancing of
  port register groups did not hold them.
* ``d_valid`` sits at x = 138.7 um on a leaf of ``clk_ungated`` whose
  buffer is at x = 217.4 um.

``make rename_unit-power`` on the final databases, mW at TT over 945 cycles:

=========  ==========  ==========  ===========
Run        Total       Of load     Top cells
=========  ==========  ==========  ===========
workload   75.205      100.0%      27.825
idle       5.199       6.9%        1.825
intonly    52.096      69.3%       23.686
=========  ==========  ==========  ===========

The check printed ``POWER PASS``. Integer-only power is 69.3% of full load
against 70%, 0.5 points above the estimate, with the integer tiles at
26.471 mW and the vector tiles at 1.939 mW in that run.

Clock edit rounds
-----------------

A probe of the sixth round's final database (one WC session with its
extracted parasitics, not kept) took each port register's arrival midway
between early and late, as the SDC's mean does. Over the 4,094 register and
gate clock pins of ``clk`` that sign-off lists as port registers, the mean
came to 416.3 ps, sign-off's figure. Counting the registers alone against
55.55 ps gave sign-off's 67: the 60 column counts of the two free lists
(337 to 347 ps) and seven decode registers on ``clknet_leaf_3_d_clk``
(358 ps). The column gates' own clock pins sit as early as the counts, one
stage up from their entries, and sign-off counts none of them over.

* The counts share the list gate's leaves with the column gates, while the
  tree stage trimmed each gate's group by its mean, which the column gates'
  entries set. Delaying the whole list gate would make the entries late, so
  the counts alone go behind a chain of buffers on their leaf net.
* ``d_valid`` is the one register of ``clk_ungated`` west of x = 217 um; every
  leaf buffer of that tree is between 217 and 361 um.

A seventh round (``eco_clock.tcl``, commits 51ee1eb and a2ed20f) puts the
registers on a port path whose clock comes more than 47 ps ahead of the mean
behind a chain of BUFx4 on their leaf net, as many as bring their mean
nearest 10 ps ahead of it, sized in its own session with the new nets
unrouted, and cut short where setup out of them would keep less than
20 ps. It gives a register's clock pin with more than 60 ps of slew at WC a
BUFx8 halfway from its leaf buffer. In its session the mean read 415.3 ps
over the 5,756 clock pins of ``clk``, and it built 15 chains (38 buffers)
for 60 counts and 22 decode registers: the counts from 337 to 347 ps to 394
to 417 ps, the decode registers from 358 to 367 ps to 393 to 417 ps. It
buffered ``d_valid`` (111.6 ps at WC) and ``retire_valid_q[8]`` (64.1 ps).
Its route of 115 nets closed in five passes (516 to 0).

The round's first run wrote its database under the name of the slow pin's
new net, which had taken the variable that held the output path. Commit
a2ed20f renamed that variable; since the name is all it changes, the
written database was moved into place and the round's stamp refreshed
rather than routed again.

A probe of the seventh round's database read no port register over 55.55 ps
at SS (from -48.6 to +48.9 ps, ``d_valid`` the latest) and 22.6 ps of slew on
``d_valid``'s clock pin at TT. The vector list gate's own clock pin reads
91.2 ps at TT in that probe, as before the round; sign-off's slew check does
not count it, and it is left as it is.

An eighth round repairs as the fourth does. It started at +1.69 ps of setup
and -22.99 ps of hold (30 endpoints, the moved registers' inputs) and added
32 hold buffers and one buffer, swapped pins on three cells and routed 242
nets again (538 to 0 in five passes). Sign-off of that database:
SIGNOFF FAIL, 28 checks passed and ``slack`` failed::

  fail setup/func/SS: -0.001064 ns (at least 0), dec_src_reg[59] to
    d_group_hold[4].enable$_DFF_P_/D; 4 of 16076 endpoints miss, by 0.00367 ns in all

``clocks`` passed: port skew 49.2 ps at SS (``d_valid``, mean 416.9 ps) and
clock pin slew 52.6 ps at TT. Hold read +7.38 ps (FF), power 73.364 mW. The
input ``dec_src_reg[59]`` went through four hold buffers ahead of its input
buffer, while every hold path through them kept 48 ps at BC.

A ninth round (``eco_unbuffer.tcl``, commit e0d3496) takes out a hold buffer
on the worst path of an endpoint with less than 8 ps of setup at WC if every
hold path through it keeps 10 ps at BC without its delay, one at a time, the
one leaving the most hold first, timing again after each. It read -0.53 ps
at the start and removed 16 hold buffers, leaving 13.9 to 39.9 ps of hold
through each, to +8.40 ps with the joined nets' new wires not yet routed.
The route of the joined nets closed in five passes (209 to 0). The final
database's own reports, one corner a session, read setup +7.4 ps at WC
(hold +16.8 ps) and hold +7.4 ps at BC (setup +133.6 ps), with 57,359 top
cells, 14,437 of them hold buffers, and 7,101.7 um2 of cells. The worst clock
pin slew reads 57.8 ps at WC and 52.6 ps at TC.

``signoff run signoff/rename_unit.toml --record`` on that database:
SIGNOFF PASS rename_unit, 29 checks. Setup +7.39 ps at SS (``dec_src_valid[26]``
to ``d_group_hold[4].enable``), hold +7.38 ps at FF (``u_int_free.start_bank[7]``
to a column count's scan input), port register skew 49.2 ps at SS
(``d_valid``, mean 417.0 ps, none of 4,048 over), clock pin slew 52.6 ps at
TT, worst signal slew 273.5 ps, IR drop 1.33%, 73.355 mW, 57,359 placed
cells and 7,101.7 um2, DRC and routing clean.

``make -k signoff-checks`` on the same databases (flow commit e0d3496):

================  ==========================================================
Check             Result
================  ==========================================================
Scan shift        tile 2 of 2 chains, top 22 of 22, SCAN PASS
Four-state reset  XPROP PASS at both levels
SLVT share        tile 9.5%, whole 9.0%, VT PASS
Utilization       tile placement 52.84% (49 to 55), PASS
Power             workload 75.304 mW, idle 5.218 (6.9%), integer-only
                  52.158 (69.3%), POWER PASS
Flat timing       func SS setup -6.80 ps (1 endpoint), func FF hold -0.07 ps
                  (2 endpoints), FAIL; shift SS and FF pass
================  ==========================================================

The flat setup miss is from ``d_dst_reg[59]``, one of the decode registers
that the seventh round put behind two buffers on ``clknet_leaf_3_d_clk``
(about 50 ps later), to ``u_tile_7/r_dst_entry[92]``. The round read 86.2 ps
of setup out of that group through the tile's view, which reads this path
about 43 ps better than flat timing does. The two hold misses are on inputs
into decode registers that the round moved later, ``dec_dst_reg[15]`` to
``d_dst_reg[15]`` (``clknet_leaf_20_d_clk``) and ``dec_src_reg[12]`` to
``d_src_reg[12]`` (``clknet_leaf_3_d_clk``); the flat check counts input
budgets from the mean of every ``clk`` register, tiles included (405.0 ps at
SS against 417.0 ps for the top's), so inputs reach the top's registers
earlier there than in sign-off, which reads those paths with hold in hand.
The decode registers needed only a few picoseconds to come inside the
limit: a chain sized to the smallest count that brings a group inside
``ECO_CLOCK_EARLY``, rather than nearest the target, and the fifth round's
flat swaps run again, are the fixes not yet made.

Power estimate
--------------

``make rename_unit-power-estimate POWER_ESTIMATE_STAGE=4_cts``, mW at TT over
945 cycles, with the tile's and the top's tree databases:

=========================  ==============  ==============
Run                        capture skip    list gate
=========================  ==============  ==============
workload                   70.108          69.346
idle                       5.528           4.542
intonly                    48.806          47.682
idle ratio                 7.9%            6.6%
intonly ratio              69.6%           68.8%
=========================  ==============  ==============

=========  =========================  =========================
Place      capture skip               list gate
           workload / idle / intonly  workload / idle / intonly
=========  =========================  =========================
Top        25.618 / 2.466 / 22.156    24.854 / 1.480 / 20.995
Tiles 0-3  22.272 / 1.531 / 24.866    22.295 / 1.531 / 24.904
Tiles 4-7  22.218 / 1.531 / 1.784     22.198 / 1.531 / 1.783
=========  =========================  =========================

The top fell by 1.16 mW integer-only, 0.76 mW at full load and 0.99 mW idle.
The two builds differ also in their hold buffers (5,177 against 9,608), so
the share of the list gate alone is not measured apart. The budget at this
full load is 48.542 mW, and the estimate is 0.86 mW, or 1.2 points, inside
it.

Not checked
-----------

* Flat timing fails on the final database (above); the eighth and ninth
  rounds time the top with the tile's views only.
* The vector list gate's clock pin reads 91.2 ps of slew at TT in a probe;
  sign-off's clock slew check does not count it.
* Sign-off does not count the extra bench at a release. By the bench alone
  the top's control mutants read 19 of 20, with mutant 97 (the list enable
  stuck at 1) left.
