Tile routing and sign-off
=========================

.. image:: rename_tile_final.png
   :width: 600

``make rename_tile`` took the tile from synthesis to GDS and its views at flow
commit 827f594, with the tile RTL of commit 289d923. Setup figures are at SS
(0.63 V, 100 C) and hold figures at FF, with the functional SDC, 5% derates
and the parasitics named in each row. The picture is drawn from the ECO
database before fill, with the colours of the placement picture.

Group input budget
------------------

The first global route of this session missed setup at the input register's
clock gate by 20.4 ps, on every one of its six clones:

::

  u_input_gate.u_icg_1/ENA (ICGx4_ASAP7_75t_L) 1166.9 1187.3  -20.4 (VIOLATED)
  u_input_gate.u_icg_5/ENA (ICGx4_ASAP7_75t_L) 1167.5 1186.5  -19.0 (VIOLATED)
  r_active$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)   1263.1 1258.0    5.1 (MET)

The path starts at ``grp_src_reg[45]``, 667 ps after the mean register
arrival, and runs through the ownership compare, the 40-input OR tree and the
gate's 51 ps setup. The gate's clock pin arrives about 50 ps ahead of the
registers, because the gate drives a subtree of its own. Nothing in the tile
could shorten this by 20 ps.

The top drives the register numbers and valids straight from its D register,
through at most one AND gate (``rtl/rename_unit.sv``, broadcast to the tiles),
so the 0.60 T budget that the plan gave every ``grp_*`` pin overstated the
top's share. The plan now gives those pins 0.45 T (500 ps) and keeps 0.60 T for
``grp_dst_entry`` and ``grp_checkpoint_id``, which pass through stage A's tag
select. The top's side of the change is checked by the flat timing of both
levels together.

Results
-------

=====================================  ==========  ==========  ==========
Figure                                 Global      Routed      Final
                                       route       (before     (after ECO)
                                                   ECO)
=====================================  ==========  ==========  ==========
Setup WNS at SS                        +41.4 ps    +36.1 ps    +35.4 ps
TNS                                    0           0           0
Hold WNS (both corners in one          +3.4 ps     +3.9 ps     +9.2 ps at FF
session before the final report)
Overflow, router violations            0, n/a      n/a, 0      n/a, 0
Cells (taps and fill aside)                                    21,749
Hold buffers                                                   5,384
Cell area, utilization                                         2,819.1 um2, 63.9%
Register clock arrival spread, TC                               23.8 ps
Mean register clock arrival, SS                                203.7 ps
Worst clock-pin slew, SS                                       33.4 ps
Signal wire, vias                                              147,800 um, 264,882
=====================================  ==========  ==========  ==========

The final figures come from ``build/rename_tile/reports/6_final_WC.rpt``,
``6_final_BC.rpt`` and ``6_final_TC.rpt``, one corner a session with the
extracted parasitics.

The detailed route took 36 minutes on eight threads and ended with no
violation. The ECO found 8 hold endpoints under its 10 ps margin and added 8
buffers. Its incremental route then stopped on a pin without an access point
(DRT-1231) on ``checkpoint_rows[9]``'s scan enable, a net that the ECO had not
touched. The stage now reads the pin from its log, removes that net's wires
and routes again. The second attempt worked through the whole tile and took
about 50 minutes, so the ECO currently costs more than the first route. It
ended with no violation.

The tree's hold repair added 5,376 buffers for 2,596 endpoints, two for most
flops. Most are on the scan paths, where each flop's output feeds the next
flop's scan input with little delay, and the 18 ps hold margin of the tree
stage applies to them as well. They take about a fifth of the tile's cell area.

Sign-off
--------

The first full run of this session, before the port budgets in
``signoff/rename_tile.toml`` followed the plan, failed only ``sdc`` (283
``grp_*`` pins at 0.5 ns against the configured 0.667 ns) and ``record`` (no
row yet in ``runs/signoff.csv``). Every other check passed, DRC, LVS,
gate-level simulation, equivalence, crossings, power and IR among them:

=============  ===========================================================
Figure         Value
=============  ===========================================================
Setup slack    +35.4 ps
Hold slack     +9.2 ps
Power          5.774 mW (workload, typical corner)
Cells          14,410 synthesized, buffers and ties aside
Die, core      4,723.9 um2, 4,413.7 um2
=============  ===========================================================

With the budgets corrected, ``signoff run signoff/rename_tile.toml --record``
on the same database gave ``SIGNOFF PASS rename_tile: 26 passed`` and wrote the
tile's row of ``runs/signoff.csv``. Not applicable were ``frozen``, ``macros``,
``antenna`` (ASAP7 has no antenna rules), ``rebuilt``, ``levels``, ``goals``,
``faults`` and ``record`` (written, not compared). Its notes say that the DRC
deck ran on 36 of the die's 50 windows, that 18,652 markers in 13 rules that
stock blocks also break were not judged, that LVS traced metal and vias to the
cells' pins without device extraction, and that the power activity leaves out
glitches.

Open
----

* The ECO's second route costs 50 minutes. Spacing the new buffers from their
  neighbours before legalization may avoid the access-point stop, and has not
  been tried.
* One tile mutant survives: ``|dst_owned`` stuck at 1 in ``tile_touched``. It
  only opens the input register's clock gate for groups that touch no register
  of the tile, whose loaded fields are then never used, so no port shows it.
