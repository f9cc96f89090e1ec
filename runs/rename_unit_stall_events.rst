Stall events beside the decode pins
===================================

The three stall event registers in ``u_axi_regs`` register
``dec_valid && !dec_ready`` for each stall cause, and the stall counters count
them one cycle later. ``dec_valid`` arrives 720 ps into the cycle ("Rename unit
integration notes", Port budgets), which leaves about 320 ps from the pin to a
flop. In the release run (``runs/release_run.rst``) this path was the top's
worst setup at global route and at sign-off. We moved the registers to the
decode pins in the top's placement script and judged the change at global
route. The budgets, the SDC and the RTL are unchanged.

Cause
-----

In the release run the registers sat at x = 314 um, beside the stall causes,
the ready flop (x = 310 um) and the counters' clock gates, all of which are
their other connections. The ``dec_valid`` pin is at x = 0 on the west edge.
The logic between them is short: an inverter, an ``OR3`` with the ready flop
and the reset, and a ``NOR2`` with each cause. The distance is what costs. The
final report at WC (``6_final_WC.rpt``) reads::

   720.0 1173.6 ^ input external delay
    16.8 1195.0 ^ wire14106/Y (BUFx12f_ASAP7_75t_SL)
    21.6 1216.5 ^ wire42111/Y (BUFx12f_ASAP7_75t_SL)
    25.5 1242.0 v _55221_/Y (INVx5_ASAP7_75t_SL)
    19.5 1261.5 v place34361/Y (BUFx12f_ASAP7_75t_SL)
    64.0 1325.4 v place34360/Y (BUFx12f_ASAP7_75t_SL)
    25.6 1351.1 v wire42030/Y (BUFx12f_ASAP7_75t_SL)
    64.0 1415.1 v _55223_/Y (OR3x2_ASAP7_75t_SL)
    25.4 1440.4 v place30910/Y (BUFx6f_ASAP7_75t_SL)
    17.3 1457.7 ^ _55225_/Y (NOR2x1_ASAP7_75t_SL)
                  ...
   -25.4 1448.9   library setup time
          -8.9   slack (VIOLATED)

The path takes 280 ps from the pin, and six of its nine cells are
repeaters. In the same report the registers' clock reads 60 ps ahead of the
reference register's, derates included. The budget of 720 ps is the plan's.

Fix
---

``flow/rename_unit/place.tcl`` adds the stall event registers to stage D's
guide, together with the cells on the paths from ``dec_valid`` to their D
pins. These cells are found by connection (the forward cone of the pin that
is also in the backward cone of the D pins, six cells deep), since their
names come from synthesis. All eight are held where the first pass left them
during the timing-driven pass, as the group enable flops are. The ready flop,
the causes and the counter gates keep a whole cycle for their wires to them.

The first build of the change stopped at the tree stage with signal 11 in
``repair_design``. The resizer keeps its list of drivers from the tree
builder's repair until it edits the netlist itself, and the scan restitch had
destroyed four placement buffers that were on that list. A resizer call, the
restitch and ``repair_design`` reproduced it from the tree database before the
restitch (ORD-2018), and the same steps passed without the first call. The
release run had destroyed seven placement buffers there and got through. The restitch
now leaves those buffers in place, and ``prune_old_nets`` removes them after
the stage's last repair (``flow/rename_unit/chains.tcl`` and ``cts.tcl``). The
resizer's own ``remove_buffers`` stopped on EST-0104 in that session.

Results
-------

Both builds start from the release run's grid database. This one is build
``stall`` on this branch (``make rename_unit-grt``). WNS, TNS and hold are at
WC and BC in each stage's own session.

===============================  ======================  ======================
Figure                           Release run             This build
===============================  ======================  ======================
Stall event registers, x         314 um                  19.2 um
``dec_valid`` to                 309.3 ps, +22.70 ps     118.7 ps, +205.87 ps
``stall_event[0]``, placement
``dec_ready`` output, placement  +1.61 ps                +96.52 ps
Ready flop input, placement      +43.58 ps               +8.88 ps
(from ``flush_valid``)
Placement WNS / TNS / hold       -0.32 / -0.32 / +11.04  +0.16 / 0 / +11.00
Tree, after repair               -5.59 / -5.59 / +5.58   +16.51 / 0 / +5.69
Port registers over 35 ps, tree  0 of 4,048 (farthest    13 of 4,049 (farthest
                                 -27.3 ps)               ``u_queue.read_ptr[2]``
                                                         +40.9 ps)
Global route, before repair      -71.31 / -4,705.90 /    -63.33 / -6,160.80 /
                                 -16.94                  -19.56
Global route, after repair       -25.27 / -69.02 /       +0.01 / 0 / +8.78
                                 +4.85
Worst endpoint, global route     ``stall_event[0]``      ``u_tile_7/restore_
                                                         checkpoint[0]``
Slews over 320 ps, global route  6, to 366 ps            11, to 348 ps (retire
                                                         scan enable pins)
Cells in the last legalization   49,113                  48,796
of global route
===============================  ======================  ======================

The placement figures come from a session of placement parasitics with ideal
clocks on each ``3_place.odb``. At global route the stall events are no longer
among the ten worst setup endpoints, the tenth of which reads +7.63 ps, and
the TNS of the release run was these three endpoints alone. The ready flop
and the causes followed the registers west to x = 133 um. That brought the
``dec_ready`` output (the clean run's worst path) in and lengthened the ready
flop's inputs from ``flush_valid`` on the south edge and ``dispatch_ready`` on
the east edge. No path into the ready flop is among the ten worst at global
route.

Scan hop hold
-------------

Sign-off's worst hold in the release run, -2.18 ps at FF on
``g_retire[2].entry_q[9]/SI`` from ``g_retire[5].free_q[6]``, is a direct
wire between two retire slots whose gated trees arrive 40 ps apart at BC. On
the routed database before the ECO round the hop read +34.96 ps at BC, with
20.4 fF on the launching flop's output. The round's slew repair moved nine of
its ten loads behind a new buffer, but the session kept the net's extracted
wire, so it read 14.8 fF and +27.04 ps and the hold repair left the hop alone.
The whole route then left 3.8 fF, and the clock-to-output delay fell from 66
to 36 ps. Neither the stitch order nor the tree stage's hold margin on scan
inputs was the cause.

``flow/rename_unit/eco.tcl`` now estimates the nets of every cell that the
repair added from placement before each timing repair. The round's repair
steps were run on the release run's routed database and SPEF, without the
route. They estimated 46 nets, and the hold repair then found the hop at
-3.55 ps, the worst of 35 endpoints, and buffered it to +8.79 ps with 38 hold
buffers in all (36 before). Setup after repair stayed at +10.38 ps.

Not checked
-----------

* Detailed route, the ECO rounds, the final reports and sign-off were not
  run on this build, because other builds on the machine needed its memory.
  Whether the stall path and the ready flop's inputs hold through routing is
  open.
* At the tree stage 13 port registers are more than 35 ps off the mean at
  WC, the farthest (``u_queue.read_ptr[2]``) 40.9 ps late, where the release
  run had none. Sign-off allows 55.55 ps, and in the release run it read
  38.0 ps where the tree stage had read 27.3 ps. The reset synchronizer's
  early leaf is now fed from the ungated registers' root net
  (``clknet_0_clk_ungated``) instead of a group's delay chain. The comment on
  ``early_reset_clock`` in ``clock.tcl`` records that this leaf's wire once
  loaded the ungated group's delay chain and made its port registers 35 to
  43 ps late. Whether the same happens here was not traced.
* The ECO change ran only up to the route. Its effect on the whole route
  and on sign-off is not measured.
* The build used the release run's tile. The change was not run on the tile
  with the root clock gate.
