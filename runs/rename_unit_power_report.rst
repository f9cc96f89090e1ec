Power and IR reports of the routed block
========================================

Chip integration takes a power report and an IR report with the layouts. We
write both from the runs that judge the final databases, so that they always
come from the run on which the exit criteria are checked. ``make reports``
writes ``build/reports/rename_unit_power.txt`` and
``build/reports/rename_unit_ir.txt``, and ``make signoff`` ends with it.
Neither report runs a simulation or a solver of its own:

* The power report (``scripts/power_report.py``) reads the figures and bench
  logs of ``make rename_unit-power`` and the split by level and kind that
  ``make rename_unit-power-groups`` takes from the same activity. It fails when
  the split does not add up to the power check's total within 0.05 mW, which
  would mean other netlists or another trace.
* The IR report (``scripts/ir_report.py``) reads sign-off's ``report.json``,
  solver logs and node voltages of both levels, and sums the levels as the
  plan's Power grid section describes.

Run
---

Final databases of the top at flow commit e0d3496 (``6_final``, nine ECO
rounds) and of the tile at flow commit 69f9537, with the power check's activity
and both levels' sign-off runs (SIGNOFF PASS) on them, from the build that
matches main. ``make reports`` ran at this record's commit in a copy of that
build, and ran the power split again there. These figures will be replaced by
those of the final clean run.

Power
-----

The three bench runs of the power check, on the final netlists at TT:

==========  ==============  =====  ============  ===============  ==========  ==============
Run         Bench test      Seed   Bench cycles  Window           Groups in   Pins with
                                                                  window      activity
==========  ==============  =====  ============  ===============  ==========  ==============
workload    +test=workload  0      1,267         945 cycles,      945         793,403 of
                                                 300 to 1,350 ns              793,403
idle        +test=idle      0      1,431         the same         0           the same
intonly     +test=intonly   0      1,267         the same         945         the same
==========  ==============  =====  ============  ===============  ==========  ==============

::

  TOTALS
  run          total  internal  switching  leakage  of full load  budget
  workload    75.304    39.058     35.714    0.533        100.0%
  idle         5.218     3.111      1.436    0.671          6.9%     15%
  intonly     52.158    26.403     25.170    0.585         69.3%     70%

  BY KIND, WHOLE BLOCK
  kind           workload      idle   intonly  of full load
  clock tree       14.342     3.948    10.669         19.0%
  clock gates       0.502     0.137     0.373          0.7%
  flops            15.252     0.573    10.145         20.3%
  logic            36.027     0.468    25.043         47.8%
  hold buffers      6.004     0.079     4.049          8.0%
  port buffers      3.176     0.014     1.880          4.2%

By level and kind, in mW:

==============  ============  ======  ========  =====  =======
Level           Kind          Cells   workload  idle   intonly
==============  ============  ======  ========  =====  =======
top             clock tree    862     4.681     1.190  4.110
top             clock gates   76      0.132     0.011  0.095
top             flops         5,728   4.689     0.485  4.193
top             logic         34,894  16.040    0.131  13.170
top             hold buffers  14,437  2.015     0.023  1.853
top             port buffers  946     0.366     0.004  0.328
integer tiles   clock tree    1,348   4.834     1.379  5.086
integer tiles   clock gates   188     0.185     0.063  0.207
integer tiles   flops         10,400  5.288     0.044  5.864
integer tiles   logic         49,876  10.011    0.169  11.631
integer tiles   hold buffers  20,512  1.997     0.028  2.145
integer tiles   port buffers  3,856   1.425     0.005  1.538
vector tiles    clock tree    1,348   4.827     1.379  1.473
vector tiles    clock gates   188     0.185     0.063  0.071
vector tiles    flops         10,400  5.275     0.044  0.088
vector tiles    logic         49,876  9.976     0.168  0.242
vector tiles    hold buffers  20,512  1.992     0.028  0.051
vector tiles    port buffers  3,856   1.385     0.005  0.014
top             all                   27.923    1.844  23.749
integer tiles   all                   23.740    1.688  26.471
vector tiles    all                   23.640    1.687  1.939
==============  ============  ======  ========  =====  =======

In the integer-only run the vector tiles draw 1.94 mW, of which 1.47 mW is
their clock tree up to the gates, and the integer tiles draw 2.73 mW more than
at full load, since they take every rename. Idle power is 76% clock tree
(3.95 of 5.22 mW).

The split used to tell the clock tree by the names that the tree builder and
the flow's clock scripts give. On this top 70 clock buffers carry other names
(``axi_clk_delay_*``, ``axi_clk_group_*_delay_*`` and the ECO rounds'
``eco_clock_*``), and they were counted as logic. ``scripts/power_groups.tcl``
now takes every cell with an output in the clock network as the clock tree and
counts the names only as a cross-check. The clock tree and gates then add up
to 14.844 mW at full load, the power check's own clock group. On the same
activity, at full load:

========================  ====================  ====================
Top's own cells           By names              By clock network
========================  ====================  ====================
Clock tree                792 cells, 4.503 mW   862 cells, 4.681 mW
Logic                     34,964 cells,         34,894 cells,
                          16.219 mW             16.040 mW
========================  ====================  ====================

The tiles' split is the same either way.

IR
--

Each level's drop as sign-off measured it, the top's drop at each tile's supply
pins, and the block's drop at 1.25 times full load. The bound is the top's
worst drop plus the tile's, and "via tile" the closer sum through the worst
tile's pins:

::

  LEVELS
  level        rail  drop mV  % of supply  limit % status  worst at (um)
  rename_unit  VDD     9.340        1.334     1.60 pass    u_tile_2 (283.608, 156.984)
  rename_unit  VSS     6.740        0.962     1.60 pass    hold48047 (214.947, 7.560)
  rename_tile  VDD     2.230        0.319     0.80 pass    clkbuf_leaf_16_results_clock (22.410, 5.130)
  rename_tile  VSS     2.110        0.302     0.80 pass    clkbuf_leaf_16_results_clock (22.410, 5.400)

  TOP DROP AT THE TILES' SUPPLY PINS (mV)
  tile          VDD     VSS   pin node (um)
  u_tile_0    8.277   4.846   (69.336, 156.984)
  u_tile_1    8.855   3.550   (176.472, 156.984)
  u_tile_2    9.337   2.185   (283.608, 156.984)
  u_tile_3    8.287   4.372   (390.744, 156.984)
  u_tile_4    8.145   5.440   (69.336, 33.096)
  u_tile_5    8.990   4.314   (176.472, 33.096)
  u_tile_6    9.228   2.753   (283.608, 33.096)
  u_tile_7    8.187   5.102   (390.744, 33.096)

  WHOLE BLOCK AT 1.25 TIMES FULL LOAD (limit 3% a rail)
  power basis        rail  top mV  via tile tile     bound mV  at 1x % at 1.25x %  margin  headroom
  sign-off workload  VDD    9.340    11.567 u_tile_2   11.570    1.653     2.066   0.934     1.82x
  sign-off workload  VSS    6.740     7.550 u_tile_4    8.850    1.264     1.580   1.420     2.37x
  steady full load   VDD    9.588    11.887 u_tile_2   11.890    1.699     2.123   0.877     1.77x
  steady full load   VSS    6.919     7.762 u_tile_4    9.097    1.300     1.624   1.376     2.31x

The maps below are drawn by ``make rename_unit-ir-picture``
(``scripts/ir_picture.py``) from sign-off's node voltages of the top. Each
2 um square shows its worst node, from white (under 1.25 mV) in steps of
1.25 mV to dark red (8.75 mV and over). The solver gives each tile as one node
at the centre of its straps, so each tile is filled with the drop at that node.
Blue squares are VDD sources and green ones VSS sources, six under each bump.

VDD:

.. image:: rename_unit_ir_vdd.png
   :width: 640

VSS:

.. image:: rename_unit_ir_vss.png
   :width: 640

The tiles' pin nodes read 8.1 to 9.3 mV on VDD, above every cell of the top,
whose worst is 7.12 mV at a retire clock buffer in the spine (213.9, 65.1 um).
Every tile's centre lies near a column of bump sites that is VSS in both tile
rows, and its nearest VDD sites are at its ends, about 48 um from the centre.
On VSS the same tiles read 2.2 to 5.4 mV. Swapping VDD and VSS on every bump
site would put VDD over the tiles' centres and is allowed by the
alternation. It has not been tried, and VDD already has 0.88 points of margin.

Not checked
-----------

* The block's drop is a bound from two separate solves, not one solve of both
  grids together. Part of the drop at a tile's pin node lies in the vias and
  straps that join the node to the pins, and it may be counted again by the
  tile's run.
* The tile's run draws the power of tile 0 in sign-off's workload, and the top's
  run gives each tile that power. The steady figure scales both by the busiest
  tile of the power check, and not each tile by its own power.
* Both the power check and sign-off take their activity from simulations
  without cell delays, so glitch power is left out of every figure here.
* Sign-off's logs also give each rail's largest current in a grid segment
  (1.84 mA on VDD at the top). No electromigration limit was applied.
