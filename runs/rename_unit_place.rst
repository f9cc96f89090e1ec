Top placement
=============

.. image:: rename_unit_place.png
   :width: 700

``make rename_unit-place rename_unit-congestion rename_unit-early`` built the
top from synthesis through placement with flow commit b6e8c52 and the RTL of
commit 63f90d4, with the tile views of the tile's placement (the tile
placement record). Timing is at SS (0.63 V, 100 C) with the functional SDC:
30 ps setup uncertainty, 5% derates early and late, ideal clocks and placement
parasitics. The reports are ``build/rename_unit/reports/3_place.rpt``,
``3_place_groups.rpt``, ``3_spine_cut.rpt`` and ``3_congestion.rpt``. The merge
that this record found too wide was rebuilt as a column chain, which the record
of that change covers.

The picture is from ``make rename_unit-picture`` after the same flow at commit
c51cbbe, placed against the tile's routed views. It shows the placement
density of the top's own cells as a heat map (blue sparse, red full), with the
eight tiles, the hatched channel blockages and the pins.

Results
-------

======================================  ==========================================
Figure                                  Value
======================================  ==========================================
Synthesized cells (tiles aside)         31,497
Synthesized cells less buffers, ties    27,545
Registers, clock gates                  5,712 and 74
Synthesized cell area                   4,272.8 um2
Die, core                               460.08 x 170.1 um, 457.92 x 167.94 um
Tile origins                            x = 20.736 + n x 107.136 um,
                                        y = 8.91 (MX) and 112.59 um (R0)
Channels, spine                         9.936 um, 55.08 um
Placed cells (taps aside), taps         35,222 and 4,264
Placed cell area, utilization           5,158.9 um2, 13.2% of the core left
                                        by the tiles
SLVT share (placed, synthesized)        9.4%, 14.7%
Setup WNS, TNS                          +15.95 ps, 0
Hold WNS (before the tree)              -7.77 ps
Max slew violations                     4, worst 326.5 ps against 320 ps
Global-route overflow (10 rounds)       39,153 (M2 14,785, M3 9,985, M4 9,429,
                                        M6 3,266)
Scan chains 16 to 21                    1,133 flops each on clk, 47 on axi_clk
Early sign-off                          PARTIAL: lock, placement, constrained,
                                        exceptions and sdc pass
======================================  ==========================================

The guided flops ended as planned. The D register lies in the west column
(mean x 8.2 um), the free lists in the west half of the spine (mean x 179.2 um,
spread from 77 to 320 um) and the dispatch queue at the east end (mean x
410.7 um).

Worst paths
-----------

Every setup path meets its budget. The three worst are port paths::

  dec_valid (in, 720 ps) -> 3 x BUFx6f (210 ps) -> OR3, NOR2
    -> u_axi_regs.stall_event[1]                           slack 15.95 ps
  dec_ready$_SDFF_PN0_ -> INV, 2 buffers -> dec_ready (out, 720 ps)
                                                           slack 22.73 ps
  flush_valid (in, 450 ps) -> NOR2 -> fanout 14, 7, 32 and 18 buffers
    -> AND3, OR3, AO21, NAND2, OA21
    -> u_int_free.g_column[5].entry[1][8]                  slack 27.41 ps

For the RTL, the stall-event registers in ``rename_axi_regs`` sample
``dec_valid`` directly. They sit with the AXI logic about 200 um from the
decode pins, so three repeaters take 210 ps of the 361 ps left after the
input budget. Registering ``dec_valid`` and the stall cause in stage D and
counting one cycle later would remove this path. The flush pin also reaches
the free-list columns through 13 cells in the same cycle, because the flush
kills the pops of the group in D.

Against the tile's routed views (the c51cbbe run), whose arcs carry 168 ps of
clock insertion, a path of stage A comes within 22.64 ps: stage A reads
``u_axi_regs.zero_idiom_enable`` about 200 um away (three repeaters, 182 ps)
and the new tag entry then crosses the spine to ``u_tile_2/grp_dst_entry[92]``
(five repeaters, 369 ps). A copy of the idiom enables registered beside
stage A would take the first 182 ps off.

An earlier run on RTL that was still being written missed by 70.6 ps on stage
A: ``d_slot_valid[5]`` reached ``u_tile_7/grp_dst_entry[95]`` through 13
cells of tag need, prefix and tag selection (872 ps) and three repeaters
across 235 um of spine (236 ps). Commit 63f90d4 moved the tag selection to
columns and offer registers.

Spine congestion
----------------

The plan counts about 1,100 bits at the busiest cut, x = 180 um. The global
route crosses that line in the spine with 2,122 nets and the line x = 240 um
with 2,722:

========  =====  =====  =====
x (um)    M2     M4     M6
========  =====  =====  =====
120       674    667    352
180       857    783    482
240       1,104  1,047  571
300       848    818    419
========  =====  =====  =====

The spine offers 1,530, 1,147 and 860 tracks on M2, M4 and M6 before the
router's derating of 25%, and M2 also carries the cells' pins. Sorting the
nets whose pins span each line by the logic cone they belong to shows where
the excess comes from:

========  ====================  ====================  =====
x (um)    tile outputs to       registers to tile     other
          registers (merge)     inputs (broadcast)
========  ====================  ====================  =====
180       1,192                 567                   736
240       1,548                 570                   990
========  ====================  ====================  =====

The broadcast matches the plan's 570 bits (group, new tags and committed-map
writes). The merge carries three to four times its planned 400. Its OR trees
are balanced by synthesis across all eight tiles instead of forming the
plan's west-to-east chain, so every tile's results meet in the middle of the
spine before they travel east to the queue. At 0.45 placement density the
overflow was 58,120 (M2 21,464, M3 17,509, M4 13,037, M6 4,499). Spreading
the cells at 0.30 cut it to 38,696 and cost 16.8 ps of setup slack, but the
cut demand is a netlist matter: the merge has to be kept as a chain per tile
column through synthesis.

Fixes
-----

====================================  ========================  ========================
Change                                Before                    After
====================================  ========================  ========================
scan_en free for placement, repair    SE slew 179,782 ps,       buffered, no SE
                                      5,566 pins unbuffered     violation
Chains run east and back west         scan_out[19] -6.66 ps     scan_out[20] +74.9 ps
Supplies of repair buffers            14,198 open pins          none
Density 0.45 to 0.30                  overflow 58,120,          overflow 38,696,
                                      WNS +32.7 ps              WNS +15.95 ps
Repair with 10% slew margin           6 slew violations,        4, worst 326.5 ps
                                      worst 330.9 ps
====================================  ========================  ========================

The first two rows come from runs on RTL that was still being written, the
rest from the RTL of commit 63f90d4 and the tile's placed views. The setup
repair that follows placement found no violation in this run. The same flow
at commit c51cbbe against the tile's routed views gave +18.92 ps, no slew
violation and an overflow of 52,111. That abstract takes 2% of the routing
resources off, and its timing changed what placement and repair did, so the
figures are not compared.

Open and unchecked
------------------

* The spine overflows at global route (39,153), as above.
* Four BUFx2 that drive ``grp_src_valid`` and ``grp_src_reg`` bits from the
  edge of the spine to four tiles have up to 326.5 ps of slew against the
  320 ps limit. ``repair_design`` finds them, before and after legalization,
  and changes nothing. The nets run along the tile rows, where no buffer can
  be placed, which is the likely reason.
* Hold, clock skew, port-register skew and the clock tree are not judged
  before CTS. Routing, parasitics, power and static IR drop were not run, and
  the grid's vias above M6 were not checked against the DRC deck. The flow
  runs no drop analysis of its own, so M8 and M9 get no ``set_layer_rc``.
* The crossings check was not run. The scan-shift simulation
  (``make rename_unit-scan-shift``) ran on the later merge-chain database of
  commit 7ea3f31, not on this one, and shifted all 22 chains, 1,133 flops in
  each of chains 16 to 20 and 47 in chain 21 (SCAN PASS).
* The floorplan stage stops when a tile pin is off the top's tracks. With a
  stand-in tile view moved 0.054 um east it failed with 7,720 pins off
  track. The grid stage stops when the sign-off power sources differ from the
  bumps, and it did so before the sources were entered.
