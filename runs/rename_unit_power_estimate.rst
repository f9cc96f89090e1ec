Integer-only power on estimate databases
========================================

The specification's budget allows a ten-wide integer-only stream at the full
checkpoint rate (the bench run ``intonly``) at most 70% of full-load power (the
bench run ``workload``). The project's power check has read the top and the
tile at three stages so far. The top has not been routed in any of them, so
every figure below is an estimate, and each one reads the integer-only run at
74 to 77% of full load.

Estimate runs
-------------

The three runs of the power check, as it printed them in ``power_ratio.txt``
of each work folder under ``build/checks/power/``. Power is in mW at TT over
the window of 945 cycles, with activity from the bench on the netlists.

==========  ====================  ====================  ==========  ========  ======  =======  ==========  =============
Run         Top netlist, wires    Tile netlist, wires   Clocks      workload  idle    intonly  idle ratio  intonly ratio
==========  ====================  ====================  ==========  ========  ======  =======  ==========  =============
3_place     3_place, estimated    3_place, estimated    ideal       51.934    1.751   38.663   3.4%        74.4%
4_cts       4_cts, estimated      4_cts, estimated      propagated  66.566    5.629   51.042   8.5%        76.7%
tile_final  4_cts, estimated      6_final, extracted    propagated  69.709    5.963   53.264   8.6%        76.4%
==========  ====================  ====================  ==========  ========  ======  =======  ==========  =============

==========  =========================  =========================  =========================
Run         Top's own cells            Tiles 0-3 (integer)        Tiles 4-7 (vector)
            workload / idle / intonly  workload / idle / intonly  workload / idle / intonly
==========  =========================  =========================  =========================
3_place     18.205 / 1.179 / 16.433    16.894 / 0.286 / 19.083    16.835 / 0.286 / 3.147
4_cts       21.877 / 2.482 / 19.811    22.379 / 1.574 / 24.941    22.310 / 1.573 / 6.290
tile_final  21.944 / 2.482 / 19.872    23.919 / 1.741 / 26.636    23.846 / 1.740 / 6.756
==========  =========================  =========================  =========================

The latest run reports::

  run           total  internal switching   leakage  of load   pins with activity
  workload     69.709    36.909    32.267    0.5327   100.0%              100.00%
  idle          5.963     3.745     1.550    0.6674     8.6%              100.00%
  intonly      53.264    27.802    24.884    0.5780    76.4%              100.00%
  FAIL intonly power is 76.4% of full load, over the budget of 70%

How the breakdown was made
--------------------------

We read the VCDs of the ``tile_final`` run again in OpenSTA, one session per
run on one thread, with the same netlists, parasitics, functional SDC,
propagated clocks and TT Liberty as the power check. Each session reported the
power of every leaf instance. The session totals match the check to 0.01 mW.
A script then traced every cell of the tile and of the top through the
combinational logic to the ports and registers in its fan-in and fan-out, and
grouped the cells by the RTL signal they hang off. Clock buffers and
integrated clock gates are counted apart from the rest. The clock-pin power of
the flops stays with the flops. The grouping script is not kept in the
repository, so no make target regenerates these tables.

The figures are estimates twice over. The top is its clock-tree database with
estimated wires, and one tile netlist with its parasitics stands in for all
eight tiles.

Cause
-----

The plan (Power and threshold voltages) expects the vector tiles to stop in
the integer-only stream except for checkpoint capture. Their stage R
registers, map entries and output register do stop, because their clock gates
follow the ownership compares. Their input pins do not stop. Every tile
receives the same ``grp_*`` and ``commit_*`` buses, and in the integer-only
stream these toggle almost as much as at full load. In each vector tile the
toggling passes through the input buffers, through the hold-buffer chains up
to the D pins of the gated input register, and through the ownership compares
and the commit select logic up to the committed map. This costs 3.9 mW over
the four vector tiles. Checkpoint capture costs another 1.0 mW, since every
group carries a checkpoint and each vector tile writes an unchanged map into
one row per cycle.

==================================  ========  =======  ======
Vector tiles 4-7, sum of four       workload  intonly  idle
==================================  ========  =======  ======
commit_reg, commit_entry, valids    1.774     1.429    0.020
grp_src_reg, grp_src_valid          2.323     1.223    0.007
grp_dst_entry                       1.617     0.831    0.004
grp_dst_reg, grp_dst_valid          0.853     0.461    0.002
Checkpoint capture (rows, IDs)      1.359     1.030    0.028
Clock tree to gates, ungated flops  1.406     1.406    1.406
Clock gates                         0.176     0.085    0.062
Map, read ports, results, other     14.338    0.291    0.211
Total                               23.846    6.756    1.740
==================================  ========  =======  ======

Of the 2.52 mW in the vector tiles' ``grp_*`` rows in intonly, 1.58 mW is in
hold buffers and 0.52 mW in input buffers. Of the 1.43 mW in their
``commit_*`` row, 0.59 mW is in input buffers and the rest in the commit
compares and selects. On the paths we sampled, each bit of ``grp_src_reg``,
``grp_dst_reg``, ``grp_dst_entry`` and ``grp_checkpoint_id`` passes three to
six ``BUFx2`` hold buffers, mostly five, on its way to the input register.
That is about 1,200 of the tile's 5,384 hold buffers. Most of the others sit
on the scan paths between checkpoint rows and draw almost nothing. The tile's
SDC puts the minimum arrival of these pins at the registers' mean clock
arrival, and the input register is clocked through its gates about 25 ps
later than the mean.
The ``commit_*`` paths carry almost no hold buffers (13 per tile), because
their compare and select logic already holds them.

The integer tiles draw 2.7 mW more in the integer-only run than at full load.
At full load each tile owns about an eighth of the 30 sources and ten
destinations of a group. With integer registers only, each of the four integer
tiles owns about a quarter. Their read-port selects, map writes, output
register data and checkpoint data scale with the owned ports, so the work that
eight tiles shared is now done by four. Their broadcast-driven inputs cost the
same in both runs.

=========================================  ========  =======  ======
Integer tiles 0-3, sum of four             workload  intonly  idle
=========================================  ========  =======  ======
Map, read ports and results logic          9.052     10.678   0.159
Output register and output buffers         2.175     2.549    0.007
Checkpoint row flops                       0.714     0.898    0.020
Map entry clocks and map flops             0.401     0.706    0.003
grp_* and commit_* inputs                  6.670     6.842    0.034
Clock tree, input and output register      3.917     3.943    1.408
Row clocks, clock gates, restore, other    0.990     1.020    0.110
Total                                      23.919    26.636   1.741
=========================================  ========  =======  ======

The top's own cells draw 90% of their full-load power in the integer-only
run. Nearly all of the top is ten slots wide and blind to the register class.
The D register loads every cycle, the broadcast repeaters carry the same
buses to all eight tiles, and the merge, the dispatch queue and the retire
register handle a full group either way. Only the vector free list stops, and
the integer free list takes over its pops and its gated clocks. The broadcast
toggles a little less because the class bit of every register number stays
low.

==========================================  ========  =======  ======
Top's own cells                             workload  intonly  idle
==========================================  ========  =======  ======
Broadcast repeaters, grp_* to the tiles     4.855     4.208    0.006
Broadcast repeaters, commit_* to the tiles  1.798     1.644    0.002
Dispatch queue with its gated clocks        3.581     3.600    0.038
Merge columns                               1.705     1.748    0.040
Integer free list with its gated clocks     2.761     3.608    0.299
Vector free list with its gated clocks      2.536     0.423    0.272
Clock root, trunk and ungated leaves        2.008     2.009    1.376
D register                                  0.640     0.604    0.357
Retire register                             0.760     0.731    0.029
R and M pipeline                            0.492     0.489    0.004
Other (checkpoints, AXI, scan)              0.809     0.804    0.060
Total                                       21.944    19.867   2.482
==========================================  ========  =======  ======

Almost all broadcast repeaters drive integer and vector tiles together. Only
0.06 mW of them drive vector tiles alone, so the class split cannot be made
by gating existing branches of the top.

Clock network
~~~~~~~~~~~~~

Clock buffers and clock gates draw 13.78 mW at full load, 10.88 mW in the
integer-only run and 4.37 mW in idle. The top's share is 3.96, 3.63 and
1.41 mW, the integer tiles' 4.91, 5.19 and 1.48 mW and the vector tiles' 4.91,
2.06 and 1.48 mW. In the vector tiles the clock power above idle is the
capture of checkpoint rows (0.56 mW) and little else.

Proposed fixes
--------------

Every gain below is an estimate, made by removing the measured power of the
affected cells from the ``tile_final`` figures. None of the fixes has been
built or simulated. The baseline is 69.71 mW at full load, 53.26 mW in
intonly, a ratio of 76.4%. The budget of 70% needs intonly at or below 48.8 mW
at the present full load.

1. Class enables on the tile inputs (tile and top RTL). The top sends each
   tile two more bits, one set when the group in D has a register of the
   tile's class and one set when the retire register holds such a commit. The
   tile ANDs its ``grp_*`` and ``commit_*`` data and valid bits with them at
   the input pins, in place of the input buffers, so that the hold chains,
   compares and commit logic behind them stay still. A gated register number
   has its valid bit low, so it is never owned. Full load keeps both enables
   set, because every group and retire group of that run is mixed, and the
   gates and enable logic add about 0.05 mW. Estimated gain is 3.9 mW of
   vector-tile power in intonly, less about 0.3 mW left in the gates, for
   intonly of about 49.7 mW and a ratio of about 71.2%. The tile must be
   hardened and signed off again.
2. Checkpoint capture only when the tile's map has changed (tile RTL). The
   vector tiles spend 1.0 mW in intonly writing an unchanged map into a row.
   Skipping the write needs each row to point at the row that holds its
   contents, and the pointer has to survive the reuse of that row, so this is
   the costliest change to verify. Estimated gain is about 0.9 mW in intonly
   after its own bookkeeping. Together with fix 1 the ratio is about 69.9%,
   with no margin.
3. Separate broadcast copies for each class (top RTL and floorplan). With a
   copy of the ``grp_*`` and ``commit_*`` buses for each row of tiles, the
   vector copy stays still in intonly. Half of the 5.85 mW of shared
   repeaters, about 2.9 mW, would go from intonly, and full load would rise
   by about 0.3 mW of extra wire. With fix 1 the ratio is about 66.7%. The
   copy needs about 550 more tracks along the spine, where the plan's spine
   budget leaves about 300, so the floorplan would have to change.
4. A minimum input delay at the tile's ``grp_*`` pins that matches the top
   (tile constraint, no RTL change). We timed the top's netlist and estimated
   SPEF of the ``4_cts`` run at FF, with the tile's fast timing view in
   ``build/rename_tile/views``. The earliest ``grp_*`` data reach the tile
   pins 41 ps after the tile's mean register clock arrival, against 0 ps in
   the tile's SDC. The worst hold slack at those pins is +87.5 ps with the
   tile's hold buffers in place. At 10 to 13 ps a buffer at FF, a budget of
   about 40 ps would remove three or four of the hold buffers on each bit.
   Estimated gain is 1.9 mW at full load and 1.9 mW in intonly (3.2 mW if
   every chain went),
   for a ratio of about 75.7%. After fix 1 the vector tiles' chains are
   already still, so the gain in intonly halves and the ratio rises to about
   71.8%. This fix lowers power at every load but does not help the ratio
   once fix 1 is in. The ``commit_*`` pins have too few hold buffers to gain
   from a budget.
5. Gating the tile's input-register data with the ownership bit of each port
   (tile RTL). This quiets the hold chains and the read-port selects of the
   ports a tile does not own, at full load more than in intonly, since each
   tile owns an eighth of the ports at full load and an integer tile a
   quarter in intonly. On the hold chains alone the ratio would be about
   75.4%. It is a full-load saving rather than a fix for the ratio.

We propose fix 1 first, then fix 2 or a smaller version of fix 3 to gain the
margin. Fix 4 is worth taking for its absolute saving, with the ratio checked
again afterwards. The routed top will add wire to the broadcast and merge,
which toggle in both runs, so the ratio must be measured again on it.

Not checked
-----------

* The top is not routed. All figures use its clock-tree database with
  estimated wires, and the tile's extracted parasitics are reused in all eight
  places.
* No fix was built, simulated or timed. The residual power of the input gates
  in fix 1, the bookkeeping of fix 2 and the halving of the repeaters in
  fix 3 are assumptions.
* The 41 ps of input margin comes from the worst pin of each bus at FF only.
  Hold at SS was not read, and the number of hold buffers a budget removes
  was counted on sample paths, not by running hold repair.
* The track count for fix 3 is the plan's spine budget, not a route.
* The idle run was grouped in the same way but not studied. Its ratio of
  8.6% meets the specification's 15%.
