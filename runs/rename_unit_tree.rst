Top clock tree built to the limits
==================================

The routed top of flow commit e0d3496 passed sign-off only after nine ECO
rounds on its routed database. Four of them patched what the tree stage had
left: the reset synchronizer missed setup into the far tiles (sixth round),
the free lists' count registers came about 80 ps ahead of the mean clock
arrival and ``d_valid``'s clock pin saw 108 ps of slew (seventh), and the
repairs that those edits called for (eighth and ninth). We moved each fix to
the stage where its cause lies and rebuilt the top from placement in build
``top-tree`` (commits 5e101d1 and 9c9fc6a), with the tile's views as they
were.

Causes
------

We read the tree stage's database of e0d3496 in one session a corner, with
placement parasitics, as sign-off takes the mean (midway between early and
late arrival at each register clock pin of the top):

* 67 of the 4,048 ``clk`` registers on port paths lay more than 35 ps off
  the mean at WC, from -84.3 ps (``u_int_free.g_column[4].count[2]``). The
  60 column counts share their list gate's leaves with the bank and column
  gates, one gate level ahead of the registers that set the group's mean, so
  trimming the group by its mean left them early.
* The builder takes clock gates for macros and left several at the end of
  long wires: ``u_d_gate`` 148 um from its driver (111.1 ps at WC, 108.7 ps
  at TT), and the vector list gate on a twelve-load net 150 um wide (93.6
  and 83.9 ps).
* The reset synchronizer sat 30 um south of the spine's middle on an
  ordinary leaf, 240 um from tile 0's ``rst_n``. The tile asks for ``rst_n``
  about 565 ps ahead of its clock. Its setup read +7.6 ps at the tree and
  -40.7 ps after repair at global route.
* The tree stage held 8,853 hold cells (``hold*``): 6,435 on scan paths,
  2,255 on input-port paths, 162 on paths between registers and one on a
  scan input. The chains were stitched by place, so almost every scan path
  crossed between clock leaves. Global route added 1,293 and the first ECO
  round, with 20 ps of hold in hand, 4,247 more.

Fixes
-----

* Placement holds both synchronizer flops at the middle of the spine
  (``place.tcl``).
* The tree stage splits tree nets whose buffer inputs see more than 150 ps,
  and gives every clock pin, gates included, with more than 45 ps at WC a
  ``BUFx8`` halfway from its driver, before the groups are trimmed. It found
  30 gate pins over the limit on the builder's top nets (75.4 ps on
  ``g_retire[0].u_gate``, 85.9 ps on ``u_axi_regs.g_counter[0].u_gate``).
  Its log line gives each pin's slew when it is buffered, so after the first
  pin of a net the figure is read without that net's wires, and is low.
* After the groups and branches are balanced, the synchronizer's second
  stage gets a leaf buffer of its own, fed from the first net up its tree at
  which setup into the tiles keeps 70 ps at WC. That came 112.8 ps earlier,
  from ``clk_group_11_delay_1``.
* The port registers of ``clk`` more than 25 ps ahead of the mean at WC go
  behind a chain of ``BUFx4`` on their leaf net, with the fewest buffers
  that bring the earliest within 25 ps. Twelve leaves of the two list gates
  got two or three buffers each (27 in all), for their 60 counts.
* The chains are stitched again by clock leaf (``chains.tcl``): the leaves
  are cut into five chains by their centroids from west to east, each chain
  runs east through its southern leaves and back through its northern ones,
  and keeps the first and last flop that placement gave it, so that the
  paths to and from the scan ports keep their buffers. The tree stage now
  writes ``scan_chains.txt``; placement writes ``3_scan_chains.txt``.
* Hold keeps 10 ps in hand at the tree and at global route, as before, and
  the single ECO round 8 ps (see Hold margins).

Tree and global route
---------------------

===================================  ======================  ======================
Figure                               e0d3496                 this build
===================================  ======================  ======================
Port registers over 35 ps, tree WC   67 of 4,048             0 of 4,050
Farthest port register, tree WC      -84.3 ps                +30.0 ps
Farthest port register, tree TT      -68.0 ps                +21.7 ps
Clock pin slew with gates, tree WC   111.1 ps, ``u_d_gate``   43.4 ps
Clock pin slew with gates, tree TT   108.7 ps                37.7 ps (``d_valid``)
Reset setup into tiles, tree WC      +7.6 ps                 +97.5 ps
Hold cells after the tree            8,853                   3,135
Of them on scan paths                6,435                   353
Tree setup / hold (WC / BC)          +7.56 / -6.13 ps        +11.01 / +7.82 ps
Global route setup after repair      -40.71 ps (TNS -137.6)  -21.26 ps (TNS -68.1)
Global route hold after repair       +7.20 ps                +2.31 ps
Hold cells after global route        10,146                  4,486
Overflow                             0                       0
===================================  ======================  ======================

The tree figures of this build come from ``make rename_unit-cts`` and probes
of its database, one corner a session. The global route's misses are
``dec_ready`` (-21.3 ps), ``scan_out[19]`` (-19.0 ps), ``scan_out[20]``
(-4.3 ps) and the group enable flops (-3.5 ps); the tiles' ``rst_n`` pins
are no longer among them. The project's scan shift check
(``scripts/scan_shift.py``) passed on the tree stage's netlist with the new
order file, 22 of 22 chains.

A probe of the global route's database with its own global route read the
port registers within 30.3 ps of the mean at WC and 29.1 ps at TT, and the
worst clock pin slew at TT 62.7 ps on ``u_int_free.g_bank[13].u_gate`` and
60.0 ps on ``d_valid``: the placement estimate reads these pins about 20 ps
better than the global route does.

Hold margins
------------

We timed the routed database of e0d3496 (``5_route``) three ways at BC and
compared each endpoint's hold slack with the extracted parasitics against
the estimates, for the endpoints that the estimate put under 30 ps:

===========================  ============  ======  ======  ========  ==============
Estimate                     Endpoints     Median  5%      1%        Below -10 ps
===========================  ============  ======  ======  ========  ==============
Placement (tree stage)       6,328         +0.1    -9.1    -15.3     4.2%
Global route                 7,859         +0.8    -5.4    -11.1     1.2%
===========================  ============  ======  ======  ========  ==============

The 10 ps that the tree and global-route stages keep in hand cover all but a
few percent of the endpoints, and the global-route stage repairs those.
With the parasitics read before the SDC, the final report of e0d3496 read
hold at BC within 0.1 ps of sign-off's at FF, so the ECO round keeps 8 ps.
The first round of e0d3496 kept 20 ps, read with the SDC first, and added
4,247 hold cells.

Most hold cells left at the tree are on input ports (2,559), whose minimum
input delay of 0 ps counts from the mean clock arrival, so every input
register later than the mean needs its lateness, plus the hold time, the
8 ps of uncertainty and the margin, as delay. The port budgets are the
chip's and stay as they are.

Route and the ECO round
-----------------------

The detailed route (``make rename_unit-route``) closed in six passes, from
25,694 violations to 0. A probe of its database with the extracted
parasitics, one corner a session and the SDC read after them as sign-off
reads it, gave:

==============================  ==================  ==================
Figure, routed, before the ECO  WC (SS)             TT
==============================  ==================  ==================
Mean ``clk`` arrival            408.4 ps            314.0 ps
Farthest port register          +38.1 ps, 5 over    +31.2 ps, none
                                35 ps               over 35 ps
Clock pin slew with gates       59.2 ps             56.1 ps
                                                    (``u_int_free.g_bank[13].u_gate``)
Clock pin slew, registers       53.0 ps             48.4 ps
                                                    (``u_int_free.offer_valid[6]``)
Reset setup into the tiles      +49.3 ps (tile 4)   not read
Setup                           -46.88 ps           +71.42 ps
Hold                            not read            +2.97 ps (BC: -14.32 ps)
==============================  ==================  ==================

No clock pin was over 60 ps at TT, gates included, so the round makes no
clock edit. The late port registers are the commit group enable flops
(``g_commit_hold[4..7].enable``), +30.0 ps at the tree; the early side
stays inside 30 ps.

Setup missed on 242 endpoints at WC: 219 from ``flush_valid`` into the
free lists' column entries (-39.4 ps at ``u_int_free.g_column[5].entry``)
and the group enable flops from the decode inputs (-46.9 ps). The flow's own
stages had read these paths about 40 ps better, because the tree and
global-route stages read the SDC before their parasitics and so count the
port budgets from another reference register than sign-off's (the global
route reported -3.5 ps at the group enable flops). Their hold repair put up
to three hold buffers ahead of ``dec_src_valid[14]``'s input buffer, which
held 40 to 70 ps of hold in hand under sign-off's reading.

The round (``eco.tcl`` through ``eco_fallback.tcl``) therefore first takes
out hold buffers on paths short of 10 ps of setup at WC where every hold path
through them keeps 10 ps at BC without them, one at a time. It took out 40
(its limit), from -45.43 to -38.00 ps, then repaired 56 slew nets, resized
481 cells for setup to +5.59 ps (five endpoints short of the 10 ps margin,
``d_group_hold[0].enable`` the worst) and added 84 hold buffers to +8.03 ps,
all in its own session before its route of 1,736 nets.

Its first run's detailed route stopped on DRT-1231 at
``u_vec_free.g_bank[0].free_bits[2]/SE``, after two passes (5,390 and 729
violations). make ran the round again with that pin's net, the scan enable,
among the nets routed again. The second run repeated the same repair and
stopped the same way at ``u_vec_free.g_bank[8].free_bits[3]/SE`` (5,417 and
727 violations). The third run was stopped at the end of the session, so the
round has no routed database yet. Each run costs about 37 minutes, 13 of
them before the route; the stops on scan enable pins, which the edits did
not touch, are what a further run pays for, and the pins are in
``5_3_eco.access`` for the next one.

Rounds
------

``unit.mk`` now chains the detailed route, this round (``5_3_eco``) and the
flat round (``5_4_eco``), which swaps cells to SLVT without routing where
flat timing with the tile's netlist misses setup into the tiles; finish and
the routed picture read ``5_4_eco``. The rounds of e0d3496 are gone for
these reasons:

==============================  ==============================================
Round of e0d3496                Now
==============================  ==============================================
1 and 2, repair with the SDC    one repair round, with the parasitics read
read before the parasitics      first and hold buffers on setup paths taken
                                out first
3, edits by place               not needed: global route split no tree net,
                                the routed top had no output short of setup
                                and no clock pin over 60 ps at TT
4, repair with parasitics       the repair round
first
5, flat SLVT swaps              kept, as the second round
6, reset synchronizer           tree stage, +49.3 ps into the tiles routed
7, clock chains and slow pins   tree stage
8, repair after the clock       not needed, no clock edit after routing
edits
9, hold buffer removal          first step of the repair round
==============================  ==============================================

Figures
-------

================================  =====================  =======================
Figure                            e0d3496                this build
================================  =====================  =======================
ECO rounds after the route        9                      1 and the flat swaps
Port register skew, routed        79.5 ps before round   38.1 ps at WC, 31.2 ps
                                  7, 49.2 ps at          at TT, before the ECO
                                  sign-off (SS)
Worst clock pin slew at TT,       91.2 ps (vector list   56.1 ps, before the ECO
gates included, routed            gate, final)
Hold cells before the ECO         10,146                 4,486
Hold cells added by the ECO       4,291 (rounds 1 to 9)  84 added, 40 removed
                                                         (in the round's session)
================================  =====================  =======================

Not run or not checked
----------------------

* The repair round did not finish: two runs stopped on DRT-1231 and the
  third was stopped at the end of the session. The flat round, finish, the
  final reports, the routed picture and ``signoff run`` were not run on this
  build, and ``runs/rename_unit_final.png`` is still e0d3496's. The round's
  figures above are from its own session before its route. Whether sign-off
  passes, and its port skew and clock slew on the final database, are open.
* The late commit group enable flops read +38.1 ps from the mean at WC on
  the routed top before the ECO, over the 35 ps aimed at and inside
  sign-off's 55.5 ps. They were +30.0 ps at the tree, so the tree's limit
  of 25 ps does not hold late registers, which it does not move.
* The tree's clock pin limit of 45 ps at WC was read on placement
  parasitics; the routed top read up to 59.2 ps at WC and 56.1 ps at TT on
  the integer list's bank gates, close to the 60 ps limit.
* The tree and global-route stages still read the SDC before their
  parasitics (``grt.tcl`` belongs to another task), which is why the repair
  round takes out hold buffers first. Reading it after them at both stages
  is the fix at the cause and was not made.
* Flat timing, the scan shift check on the final netlist and the power
  ratios were not run. The scan shift check passed on the tree stage's
  netlist with the new chain file.


Port reference after parasitics
-------------------------------

The global-route stage read the SDC when it opened the tree's database, so
``at_mean_arrival`` chose its reference register from arrivals without wires,
and the stage then timed and repaired every port path against that register.
Sign-off chooses it with its extracted parasitics. The tree stage read the SDC
before each placement estimate in the same way. Both now estimate first and
read the SDC after, and the global-route stage reads it again on the routes'
parasitics and before its timing repair.

A probe of this build's ``5_1_grt.odb`` with placement parasitics at WC showed
the size of the choice. Read before the estimate, the SDC took
``u_int_free.g_column[0].count[0]`` and gave a worst setup of -6.08 ps. Read
after it, the SDC took ``u_queue.g_entry[2].stored[116]`` and gave -31.27 ps
on ``d_group_hold[4].enable``.

The tree and global-route stages were run again with the change from this
build's ``3_place.odb``, with the same tile views, on four threads. The tree
stage gave the same figures as before (3,135 hold buffers, +11.01 ps setup and
+7.82 ps hold at the end), since every read there already followed an
estimate that a later step had made. The global route changed:

==================================  ===============  ===============
Global route                        SDC read first   SDC read after
==================================  ===============  ===============
Setup before repair (WC)            -96.78 ps        -69.10 ps
Hold before repair (BC)             -37.84 ps        -17.38 ps
Hold buffers the repair reported    1,101            502
Setup after repair (WC)             -21.26 ps        +8.82 ps
Hold after repair (BC)              +2.31 ps         +9.55 ps
==================================  ===============  ===============

The routed database of the new global route has not been built, so the
change has not yet been compared with sign-off's reading.


Late port registers and long wires
----------------------------------

A first run of the current flow's top through the tree stage, on the views
of the rebuilt tile (build ``integ``, flow of commit 0994ed9), left 42 port
registers more than 35 ps off the mean at WC, the farthest ``d_valid`` at
+78.0 ps against sign-off's 55.5 ps. A probe of its ``4_cts.odb`` (the SDC
read after a placement estimate with the clocks propagated, one session)
named two causes:

* ``d_valid`` sits 70 um west of its leaf buffer and read 67.0 ps of clock
  slew there. Its halfway ``BUFx8`` was fed from the leaf itself, so its
  clock came one buffer later than the leaf's other registers.
* The reset synchronizer's leaf buffer stood at the synchronizer and was fed
  from ``clk_group_11_delay_1``, the ungated group's delay chain, 89 um away.
  That wire raised the chain's slew to 58.9 ps and its delay, and the whole
  ungated group came 35 to 43 ps after the mean at WC: every one of the
  other 41 registers over 35 ps was on it.

The probe also showed why an earlier probe of the same database read the
retire registers 62 ps late: with the clocks ideal, ``estimate_parasitics
-placement`` leaves the clock nets without wires; the stages propagate the
clocks before they estimate.

Fixes (``clock.tcl``, commits 1faf1d8 and 5930f4e):

* A register's slow-pin buffer is fed from the input of its leaf buffer, so
  that its clock comes about as early as the leaf's other registers, unless
  the register is alone behind a buffer of its own, as the synchronizer is.
  A gate's buffer stays on its net, since its registers are trimmed as a
  group after.
* Before each slow pin is measured, a net that has lost a load to a buffer
  is estimated again: the session drops a changed net's wires, so the old
  log line read the later pins low. Four of the ten retire gates on one net
  then read 38.7 to 43.6 ps and keep their pin.
* The synchronizer's clock buffer is a ``BUFx8`` that stands beside the
  driver of the net that feeds it and drives the wire itself.

The same build's global route read -30.53 ps after repair at
``u_tile_7/scan_in[0]``: ``scan_in[14]`` reaches tile 7, 350 um east, through
three buffers that placement put about 150 um apart on its own estimate, and
on the global routes their inputs saw 166 to 219 ps of slew and 54 to 72 ps
of wire delay each, which timing repair did not mend. The global-route stage's
electrical repair now buffers every wire over 100 um (``grt.tcl``, commit
b6087e4).

=========================================  =================  =================  =================
Build ``integ``, the tree stage run again  0994ed9            1faf1d8            with 100 um wires
=========================================  =================  =================  =================
Port registers over 35 ps, tree WC         42 of 4,048        1 of 4,048         same tree
Farthest port register, tree WC            +78.0 ps           +38.5 ps           same tree
                                           (``d_valid``)      (``d_valid``)
Worst clock pin slew, tree WC              42.0 ps            42.0 ps            same tree
Tree setup / hold after repair             not kept           -6.78 / +4.60 ps   same tree
Global route setup after repair (WC)       -18.80 ps          -30.53 ps          +2.95 ps
Global route hold after repair (BC)        +7.51 ps           +6.30 ps           +5.61 ps
Buffers from the electrical repair         not kept           not kept           2,867 on 2,666
                                                                                 nets
Global-route stage wall time               not kept           764 s              1,924 s
=========================================  =================  =================  =================

The 0994ed9 global route's worst endpoint was not kept (its log was
overwritten by the next run). The change of 5930f4e (the synchronizer alone
behind its buffer) came from the clean run's tree stage, where the
synchronizer read 65.9 ps of clock slew behind its new buffer and its second
buffer, fed from above, put 45 um of wire on the delay chain again
(``d_valid`` +43.1 ps, six port registers over 35 ps); that tree stage was
stopped and run again with the change. Its figures are in the clean run's
record.
