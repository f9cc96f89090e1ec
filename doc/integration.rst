Rename unit integration notes
=============================

The rename unit (``rename_unit``) is a hard block of about 460 x 190 um in ASAP7
that contains eight copies of the hardened map-table tile (``rename_tile``). It
runs on the core clock at 900 MHz and has an AXI4-Lite slave on a half-rate
clock. The ports and registers are specified in "Rename unit interface", and the
design, floorplan and clocking in "Rename unit design plan". These notes give
what the chip must provide and what it receives.

Deliverables
------------

=================================  ==============================================
Item                               Contents
=================================  ==============================================
GDS                                Final layout of the top and of the tile
Tile abstract                      LEF of ``rename_tile``
Tile timing views                  Liberty of ``rename_tile`` at the slow, fast
                                   and typical corners
Netlists                           Final netlists of the top and the tile, with
                                   the scan chain order and the polarity of each
                                   chain bit
Parasitics                         SPEF of both levels
Constraints                        SDC for each mode (``func`` and ``shift``)
Power and IR                       Power at the full-load workload, and the
                                   static IR drop of each supply net at each
                                   level
=================================  ==============================================

They are built from the repository and are not committed. ``make handoff``
collects them in ``build/handoff``, one folder for each level. The SDC files
source the sign-off tool's helper for the mean clock arrival at the port
registers, so a chip flow without that tool must replace the
``at_mean_arrival`` calls with the reference it uses.

Clocks
------

==============  ====================  =====================================  =====
Clock           Pins                  Period and relation                    Mode
==============  ====================  =====================================  =====
``clk``         ``clk``               1.111 ns                               func
``axi_clk``     ``axi_clk``           2.222 ns, ``clk`` divided by two,      func
                                      rising edges aligned at the pins
``scan_clk``    ``clk``, ``axi_clk``  10 ns, asynchronous to both            shift
                                      functional clocks
==============  ====================  =====================================  =====

The ``clk`` and ``rst_n`` pins are at the centre of the south edge, and the
``axi_clk`` and ``axi_rst_n`` pins at the centre of the north edge.

The paths between ``clk`` and ``axi_clk`` inside the block are synchronous and
have no synchronizer. The block tolerates at most 10 ps of skew between the
rising edges of ``clk`` and ``axi_clk`` at its pins. Its constraints add these
10 ps to the setup and hold uncertainty of every path between the two clocks, in
both directions, which gives 40 ps for setup and 18 ps for hold. The chip must
deliver the two clocks within this skew at every corner.

In ``shift`` mode the same scan clock must be applied to both clock pins.

Resets
------

``rst_n`` (core) and ``axi_rst_n`` (AXI) are asynchronous and active low. Each is
synchronized inside the block and then applied synchronously, so its clock must
run while it is asserted. Each reset may be asserted alone or together with the
other, in any order. The minimum length of each reset is given in "Rename unit
interface", Resets, together with what a reset of one domain alone does. The
path from each reset pin to its synchronizer is bounded to one ``clk`` period.

Back-end obligations
--------------------

The unit relies on these rules of the back end and the decoder, defined in
"Rename unit interface", Flush port:

* The back end holds ``dispatch_ready`` low in every cycle in which it drives
  ``flush_valid``.
* After a flush with ``flush_committed`` set, the back end presents no commit
  until it has restarted.
* From the cycle after ``flush_valid``, the decoder presents only right-path
  groups, and it withdraws a wrong-path group that was waiting on the decode
  port with ``dec_ready`` low.

The rules for returning tags are in the same document, under Retire port.

Port budgets
------------

A budget is the input or output delay allowed outside the block, counted from
the mean clock arrival at the block's port registers, not from the clock pin.
Sign-off holds every port register within 5% of the period of that mean
(55.55 ps for ``clk``); on the signed-off top the widest is 49.2 ps at SS
(``runs/rename_unit_list_gate.rst``). The chip must
therefore balance its own clock to the block's insertion delay, which the
block's timing report gives. The minimum input and output delay is 0 ps on
every port.

==========================================  =========  ===========  ============
Ports                                       Clock      Input delay  Output delay
==========================================  =========  ===========  ============
``dec_*``                                   clk        720 ps       720 ps
``dispatch_*``                              clk        450 ps       450 ps
``retire_*``                                clk        500 ps
``flush_*``                                 clk        450 ps
``s_axi_*``                                 axi_clk    1,111 ps     1,111 ps
Scan chains 0 to 20 in ``func``             clk        555 ps       555 ps
Scan chain 21 in ``func``                   axi_clk    1,111 ps     1,111 ps
Every clocked port in ``shift``             scan_clk   5,000 ps     5,000 ps
==========================================  =========  ===========  ============

Every input is timed as driven by a ``BUFx4_ASAP7_75t_L``, and every output with
a load of 3 fF. A larger load on an output must be buffered outside the block.

Power
-----

The block has one supply, VDD, and one ground, VSS. Its power and IR figures
are at TT and 0.70 V.

Bumps
~~~~~

VDD and VSS enter the block on M9 from a 9 x 3 array of bump sites on a 50 um
pitch, centred on the block. The nets alternate in both directions, and the
south-west site is VDD. The chip's bumps must land on these sites, with pads of
16 um. Each pad connects to the two M9 straps of its own net that lie under it.

=============  ============================================  ============================================
Row, y (um)    VDD sites, x (um)                             VSS sites, x (um)
=============  ============================================  ============================================
145.04         30.04, 130.04, 230.04, 330.04, 430.04         80.04, 180.04, 280.04, 380.04
95.04          80.04, 180.04, 280.04, 380.04                 30.04, 130.04, 230.04, 330.04, 430.04
45.04          30.04, 130.04, 230.04, 330.04, 430.04         80.04, 180.04, 280.04, 380.04
=============  ============================================  ============================================

Grid
~~~~

The top's M7, M8 and M9 straps cover the whole block, tiles included. The
positions below are strap centres from the block's lower left corner. On M9 and
M8 the two nets alternate every 4 um, with VSS first from the west and south
edges.

=====  ==========  =========  ===========  ==============  ==============
Layer  Direction   Width      Pitch, each  First VSS       First VDD
                              net
=====  ==========  =========  ===========  ==============  ==============
M9     vertical    1.6 um     8 um         x = 3.08 um     x = 7.08 um
M8     horizontal  1.6 um     8 um         y = 3.08 um     y = 7.08 um
M7     vertical    0.544 um   10.8 um      x = 3.08 um     x = 8.48 um
=====  ==========  =========  ===========  ==============  ==============

The top's own rows have M1 and M2 rails and M5 and M6 straps on a 5.4 um pitch
below M7.

Tile supply pins
~~~~~~~~~~~~~~~~

The tile (97.2 x 48.6 um) brings VDD and VSS out on M6 as nine horizontal
straps each, 0.288 um wide on a 5.4 um pitch, from x = 1.08 to 96.12 um. In the
tile's own coordinates the VDD straps are centred at y = 2.814 + 5.4k um
(k = 0 to 8), and each VSS strap lies 0.384 um below its VDD strap. The top's M7
straps cross them and land on them through V6 arrays. The tiles of the north row
are placed unflipped and those of the south row flipped about the x axis, so in
the south row each VSS strap lies above its VDD strap.

Reports
~~~~~~~

``make reports`` writes the power report (``build/reports/rename_unit_power.txt``)
and the IR report (``build/reports/rename_unit_ir.txt``) from the final
databases' power check and sign-off runs, and ``make signoff`` ends with it.
The power report gives full load, idle and integer-only power by level and by
kind of cell, with the bench activity of each run. The IR report gives each
rail's drop at each level as sign-off measured it, the top's drop at each
tile's pins and the whole block's drop at 1.25 times full load, summed as
"Rename unit design plan", Power grid, describes.

The IR figures start at the M9 points under the bumps, with an ideal supply at
each. The drop in the package and the bumps is the chip's. On the sign-off runs
of the top of flow commit e0d3496 and the tile of flow commit 69f9537, the
levels read:

===============  ====  ==========  ===========  =====  =================================
Level            Rail  Worst drop  Of 0.70 V    Limit  Worst at
===============  ====  ==========  ===========  =====  =================================
``rename_unit``  VDD   9.34 mV     1.33%        1.6%   Tile 2's supply pins
``rename_unit``  VSS   6.74 mV     0.96%        1.6%   A hold buffer in the south strip
``rename_tile``  VDD   2.23 mV     0.32%        0.8%   A leaf clock buffer of the result
                                                       register, near the pin edge
``rename_tile``  VSS   2.11 mV     0.30%        0.8%   The same buffer
===============  ====  ==========  ===========  =====  =================================

The power check of the same top reads 75.30 mW at full load, 5.22 mW idle and
52.16 mW integer-only, and each tile draws 5.90 to 5.98 mW at full load.

Scan
----

The block has 22 scan chains (``scan_in`` and ``scan_out``), shifted at
100 MHz. ``scan_en`` switches every scan mux to its scan input and also enables
every clock gate, so it must be low in functional operation. The chains and
their clocks are listed in "Rename unit interface", Scan. The chain order file
that comes with the final netlist gives the polarity of each bit, because ASAP7
scan flops have only an inverting output.

Layers
------

The tile routes signals on M1 to M6 and the top on M1 to M7. M8 and M9 carry
power only, over the whole block, so no chip signal can be routed across the
block. The pins of each interface are on the edges given in "Rename unit design
plan", Pin edges.
