Broadcast copies by register class
==================================

The integer-only estimate of 76.4% of full load (``rename_unit_power_estimate.rst``)
put 3.9 mW of the stream in the vector tiles' inputs, which follow the shared
``grp_*`` and ``commit_*`` buses. We tried giving each tile row its own copy of
those buses, with a field and its valid bit held at zero in the copy of the
other class. The change was in the top alone, the tile and its pins were
unchanged, and it was withdrawn after the runs below. The RTL on main keeps
one shared copy.

Change
------

In ``rtl/rename_unit.sv`` of commit 291613c, copy c (0 integer, north row; 1
vector, south row) carried:

* ``grp_src_valid[c]`` and ``grp_src_reg[c]``: the field when the source was
  valid and its class bit equalled c, otherwise zero.
* ``grp_dst_valid[c]`` and ``grp_dst_reg[c]``: the same for each slot's
  destination.
* ``grp_dst_entry[c]``: the known-zero bit of a zero idiom of class c, and the
  head of class c's free list column gated by that class's tag need.
* ``commit_valid[c]``, ``commit_reg[c]`` and ``commit_entry[c]``: the retire
  register's fields gated by the commit's valid bit and class.

``grp_valid``, ``grp_load``, ``grp_checkpoint`` and ``grp_checkpoint_id``
stayed shared. The function checks passed on it (``signoff run
signoff/rename_unit.toml --only lock,design,bench,coverage,mutants``: bench 16
of 16 items, coverage and mutants pass, 1,267 cycles at 100% group rate).

Runs
----

Both levels were built from that RTL with the flow of 291613c plus the repair
at global route, and compared with the same stages of the shared broadcast.

=============================================  ==============  =================
Figure                                         Shared copy     Copies by class
=============================================  ==============  =================
Top's own cells, synthesis                     32,371          32,953
Setup after placement (ps)                     +16.7           +19.6
Setup / hold after the trees (ps)              +18.6 / -4.8    -13.9 / +4.9
Global-route wire demand (M2 to M7)            1,878,030       2,275,572
Global-route overflow                          0               0
Setup at global route, before repair (ps)      -82.7           -847.1
Setup TNS at global route (ps)                 -5,574          -283,202
Hold at global route, before repair (ps)       -54.1           -137.9
Worst slew at global route (ps)                about 770       2,564
=============================================  ==============  =================

The congestion route of the placed database (``make rename_unit-congestion``,
ten rounds of overflow repair, nets whose horizontal guides cross each cut
inside the spine) shows where the extra wire goes:

=======  ==================  ==================  ==================
Cut      M2 nets             M4 nets             M6 nets
=======  ==================  ==================  ==================
x (um)   shared / by class   shared / by class   shared / by class
60       430 / 474           152 / 262           27 / 72
120      408 / 696           446 / 612           212 / 272
180      665 / 691           664 / 831           412 / 409
240      837 / 1,132         819 / 1,040         574 / 640
300      591 / 631           534 / 681           390 / 363
360      348 / 536           413 / 661           259 / 334
=======  ==================  ==================  ==================

The spine offers 2,085, 1,563 and 1,172 tracks on M2, M4 and M6. At x = 240 um
the copies add 582 nets, for 2,812 of 4,820 tracks before derating. The
global router removed the overflow by detours, as on the 55 um spine, and the
worst slews came at the third merge column (``g_column[2].u_merge``), the
retire register's clock gates and the vector free list, all at that cut.

The power check read both levels at the tree stage with estimated wires
(``make rename_unit-power-estimate POWER_ESTIMATE_STAGE=4_cts``), mW at TT:

===========================  ==========================  ==========================
Run                          Shared copy                 Copies by class
===========================  ==========================  ==========================
workload                     66.566                      62.245
idle                         5.629 (8.5%)                5.826 (9.4%)
intonly                      51.042 (76.7%)              47.669 (76.6%)
Tiles 4-7, workload/intonly  22.310 / 6.290              18.980 / 2.558
Tiles 0-3, workload/intonly  22.379 / 24.941             18.932 / 24.885
Top's own, workload/intonly  21.877 / 19.811             24.333 / 20.226
===========================  ==========================  ==========================

Cause
-----

The copies did what they were for in the integer-only stream: the vector
tiles fell from 6.3 to 2.6 mW. They saved as much at full load, because each
row then sees only its own class's fields, and the tiles of both rows fell by
about 3.4 mW each. The top's own cells rose by 2.5 mW at full load from the
second trunk. The ratio stayed at 76.6%.

Both bench runs rename the same work per group (ten slots, 90% with a
destination, two to three sources), and in either run the same number of
renames reaches the tiles. What the integer-only run saves is only what a row
spends while it is busy regardless of how many of its fields it owns: the
vector free list, the vector tiles' input and stage registers, their result
register and their checkpoint capture. With the copies the vector tiles
already sit at 2.6 mW against 1.6 mW in idle, so even a vector row at idle
power would leave the ratio near 75%. Meeting 70% needs about 14 mW less of
the power that both runs share (the top's 20 mW, the broadcast, merge, queue
and clock root) or a different division of the work, and not gating of the
broadcast.

Not checked
-----------

* No repair ran on the split's global route, which was stopped before repair
  finished. The 55 um spine's repair had made no progress on such slews.
* Power figures are estimates on tree-stage databases. The routed top has not
  been measured with either broadcast.
