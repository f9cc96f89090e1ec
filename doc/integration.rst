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
Constraints                        Standalone SDC for each mode (``func`` and
                                   ``shift``) and corner (SS, FF and TT)
Power and IR                       Power at the full-load workload, and the
                                   static IR drop of each supply net at each
                                   level
=================================  ==============================================

They are built from the repository and are not committed. ``make handoff``
collects them in ``build/handoff``, one folder for each level. The
constraints are those of ``make rename_tile-sdc`` and ``make rename_unit-sdc``
(``build/<level>/sdc/<level>_<mode>_<corner>.sdc``). They source no file and
give every port budget as a number (see Port budgets).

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

The block's own SDCs find the register nearest the mean clock arrival in the
timing session and count the budgets from its clock pin. The delivered SDCs
give the same budgets as delays from the clock edge at the block's clock pin,
one file for each mode and corner, with propagated clocks. Each file names its
reference register and that register's arrivals in its header. They are
resolved as OpenSTA uses a reference pin: a maximum delay counts from the
latest arrival of the rising edge at the register and a minimum delay from the
earliest, for inputs and outputs alike. An input delay therefore adds the
arrival and an output delay takes it off, so every minimum output delay is
negative. When a file is written, its slack on every port path, setup and
hold, is compared with that of the block's own SDC in one session at its
corner, and the file is not written if any differs by more than 0.01 ps.

The arrivals of the top's reference registers are as follows, from the final
database of flow commit e0d3496 (``runs/rename_unit_flat_reference.rst``):

============  ======  ===============  ================
Clock         Corner  Latest (ps)      Earliest (ps)
============  ======  ===============  ================
``clk``       SS      448.9            385.0
``clk``       FF      290.0            250.0
``clk``       TT      346.9            298.9
``axi_clk``   SS      431.5            378.0
``axi_clk``   FF      253.5            223.1
``axi_clk``   TT      319.5            280.5
``scan_clk``  SS      448.8            384.9
``scan_clk``  FF      289.6            249.8
``scan_clk``  TT      347.2            298.2
============  ======  ===============  ================

A ``dec_*`` input at SS, for example, has a maximum input delay of
720 + 448.9 = 1,168.9 ps and a minimum of 385.0 ps from the ``clk`` edge at the
pin. The figures move with every change of the clock tree, so the files are
written again from each final database.

Tile timing views
-----------------

The tile's Liberty views give each tile input one setup and one hold value
against ``clk``, taken from the routed tile with no transition on its pins
and without its own derates. Against flat timing of both netlists they read
paths into a tile up to 55.8 ps better at SS, and more where the transition
at the pin is larger, by about 0.2 ps for every ps. A parent that times the
tile through these views must keep the following slack through them, or time
the path flat with the tile's netlist and parasitics:

=========================  =====  ======  =======
Paths                      Check  Corner  Margin
=========================  =====  ======  =======
Into a tile                setup  SS      60 ps
Out of a tile              setup  SS      15 ps
Into or out of a tile      hold   FF      12 ps
=========================  =====  ======  =======

The margins are derived in "Rename unit design plan", Tile timing views.

Power grid
----------

VDD and VSS enter the block on M9 at bump sites on a 50 um pitch over the whole
block, VDD and VSS alternating. The chip's bumps must land on those sites. M8 and
M9 carry only the block's grid.

The block's static IR figures start at its M9 supply pins, with an ideal supply
at each bump site. The drop in the package and the bumps is the chip's. How the
block's own share is split between the top and the tiles is given in "Rename
unit design plan", Power grid.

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
