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
Power and IR                       Power at the full-load, idle and
                                   integer-only workloads by level and kind,
                                   and the static IR drop of each supply net
                                   at each level with the whole block's bound
=================================  ==============================================

They are built from the repository and are not committed. ``make handoff``
collects them in ``build/handoff``, one folder for each level. The
constraints are those of ``make rename_tile-sdc`` and ``make rename_unit-sdc``
(``build/<level>/sdc/<level>_<mode>_<corner>.sdc``). They source no file and
give every port budget as a number (see Port budgets).

Views
-----

``make handoff`` writes every view of both levels into
``build/handoff/rename_tile`` and ``build/handoff/rename_unit`` from the final
databases (``6_final``), then checks them. It fails when a view is missing,
empty or cannot be read as its kind, and names each such view. ``make
handoff-tests`` gives each check a bad input, which it must reject.

==================================  ===============================  ==========================================
View                                Written from                     Leaves out
==================================  ===============================  ==========================================
``LEVEL.gds``                       ``6_final.def`` streamed with    Nothing drawn. The top's GDS holds the
                                    the kit's cell layouts           tile's structure, merged from its GDS
``LEVEL.v``                         ``write_verilog`` of             Supply nets. Tap and filler instances
                                    ``6_final.odb``                  are kept. The top names ``rename_tile``
                                                                     but does not define it
``LEVEL.spef``                      Extraction of ``6_final.odb``    Nothing extracted. One file serves SS, FF
                                    with the kit's RC rules          and TT (below)
``LEVEL.scan``                      The chains traced in             The clock of each flop
                                    ``LEVEL.v``, and in the tile's
                                    netlist for the top
``LEVEL_MODE_CORNER.sdc``           Each level's ``sdc`` target,     See the constraints' own notes
                                    modes ``func`` and ``shift``,
                                    corners SS, FF and TT
``LEVEL.lef``                       ``write_abstract_lef`` of        Everything inside the block but pins and
                                    ``6_final.odb``                  blockages
``LEVEL_slow.lib``,                 ``write_timing_model`` of        Paths inside the block, power,
``LEVEL_fast.lib``,                 ``6_final.odb`` and its SPEF,    uncertainty and port drivers. The top's
``LEVEL_typical.lib``               at SS, FF and TT                 leave out derates and input transitions,
                                                                     which the tile's carry (see Tile timing
                                                                     views)
==================================  ===============================  ==========================================

The tile's abstract and timing views are written by the tile's flow
(``flow/rename_tile/views.tcl``) and the top's by ``flow/common/unit_views.tcl``.
The netlist of the top binds to ``rename_tile.v`` for each of the eight
``u_tile_*`` instances. The check reads the top's netlist, requires that it
instantiates ``rename_tile`` without defining it, and ``scan_order.py`` requires
that every pin of each instance is a port of ``rename_tile`` of the same width.

Parasitics
~~~~~~~~~~

Sign-off extracts one RC set for ASAP7 with the kit's rules and times every
corner with it, so each level hands off one SPEF, which serves SS, FF and TT.
Both levels are flat. The top's net names hold slashes from its RTL hierarchy
(``g_column[3].u_merge/net45287``, 3,278 names), so its SPEF gives a bar as the
hierarchy divider, as sign-off's does, and a reader then takes the slash as
part of the name. Apart from the date line, each file equals the SPEF that
sign-off extracted and timed at SS, FF and TT on the release 1.0 run's final
databases (``runs/release_1_0_clock_round.rst``; compared with ``cmp``).

Scan chain order
~~~~~~~~~~~~~~~~

Both levels use one format. A chain begins with a ``chain`` line, lists its
flops from the one next to the scan input to the one next to the scan output,
and closes with ``end``. Lines that begin with ``#`` are comments.

.. code-block:: text

   chain 16 scan_in[16] scan_out[16] 1136 true
   0 d_src_reg[62]$_DFF_P_ inverted
   1 d_dst_reg[9]$_DFF_P_ true
   ...
   end

The ``chain`` line gives the chain's number, its scan input and output ports,
its length in flops, and whether the bit at the scan output equals (``true``)
or is the complement of (``inverted``) the bit applied at the scan input as
many shifts earlier. Each flop line gives its position, the instance and
whether its ``QN`` holds the bit applied at the scan input (``true``) or its
complement (``inverted``). Every flop is an ``SDFH`` cell, which shifts from
``SI`` to ``QN`` while ``scan_en`` is high. A flop inside a tile is named by its
tile instance and its name in ``rename_tile.v`` (``u_tile_0/r_dst_entry[35]$_DFF_P_``).

``scripts/scan_order.py`` writes the file by walking each chain in the final
netlist from its scan input, through buffers, inverters and the tiles' own
chains, to the scan output, and counts the inverters on the way. It fails
unless every step reaches exactly one scan flop, tile scan input or scan
output, the chain ends at the scan output of its own number, every flop
agrees with the order that placement stitched, every scan flop of the
netlist is on a chain, and every scan flop's ``SE`` (and each tile's
``scan_en``) follows ``scan_en`` through buffers and inverter pairs. On the
release 1.0 run's final netlists (the chains' lengths and polarities follow
the tree stage's stitching, so they can change with each build):

===============  ======  =================  ===========  ===========
Level            Chains  Flops each         Clock        At scan_out
===============  ======  =================  ===========  ===========
``rename_tile``  0, 1    1,303 and 1,297    ``clk``      inverted
``rename_unit``  0-15    1,303 (even) and   ``clk``      inverted
                         1,297 (odd),
                         through
                         ``u_tile_N`` for
                         chains 2N, 2N+1
``rename_unit``  16      1,134              ``clk``      true
``rename_unit``  17, 18  1,137              ``clk``      inverted
``rename_unit``  19      1,135              ``clk``      inverted
``rename_unit``  20      1,137              ``clk``      inverted
``rename_unit``  21      47                 ``axi_clk``  inverted
===============  ======  =================  ===========  ===========

The top holds 26,527 scan flops in all.

Abstracts
~~~~~~~~~

The tile's abstract is the one the top was built with. Its signal pins are on
the spine edge (south, y = 0), on M3 and M5. It blocks M1 to M6 over the whole
tile and leaves M7 to the top. VDD and VSS are pins on its M6 straps.

The top's abstract is 460.08 x 190.08 um. It blocks M1 to M8 over the whole
block, and M9 only between the straps. The M9 straps, 1.6 um wide on an 8 um
pitch, are the VDD and VSS pins, where the bumps land, so a blockage over them
would stop the bump vias. VDD and VSS also show 40 nm stubs on M8 where the M8
straps meet the west and east edges. These are not meant for a connection. The
check requires that each of the 84 VDD and 78 VSS bump sources of the top's
sign-off configuration lies on an M9 shape of its own net and under no
blockage, and that every signal port of the netlist is a pin.

Timing views
~~~~~~~~~~~~

Each view is written in a session of its own, with one corner's cell
Liberty and, for the top, the tiles' view of the same corner, because a
session with several corners gave the fast view the slow clock-to-output. The
SDC of the views creates the clocks and a 3 fF load on every output, and
nothing else, so that the chip applies its own derates, uncertainty and port
drivers. A driving cell on the clock port would be counted into every arc.
Clocks are propagated through the extracted trees.

The top's views have setup and hold arcs on 642 inputs, clock-to-output arcs
on 590 outputs, and the insertion delay of both clock trees. The 31 inputs
that the block does not read and the two constant response bits have no arcs.
``rst_n`` and ``axi_rst_n`` have setup and hold arcs to their clocks, while the
block's own SDC treats them as asynchronous, bounded to one period.

=======  ====================  =======================
View     ``clk`` tree (ps)     ``axi_clk`` tree (ps)
         min to max            min to max
=======  ====================  =======================
slow     302.0 to 506.3        404.6 to 494.7
typical  236.1 to 387.5        302.7 to 341.3
fast     198.0 to 326.7        242.4 to 259.6
=======  ====================  =======================

``write_timing_model`` indexes an output's delay and slew by the capacitance
of the whole net, the block's own wire from the port driver to the pin
included, while the chip's timer passes only the load outside the block. The
top's views therefore fold each output's own wire (0.561 fF at most in the
release 1.0 run) into its tables with ``scripts/view_wire.py``: each table is read
again at its load plus that wire. Without this, the slow view of an earlier
build (main 56b7a1f) read ``s_axi_rdata[25]`` 2.24 ps early at 3 fF.

After each top view is written, the same session times the design with every
port at zero external delay, and ``scripts/view_compare.py`` reads the view's
arcs at 3 fF against those figures. The rule fails when any arc differs by more
than 1 ps. The check also requires every delay arc of both levels' views to be
faster at fast than at typical, and at typical than at slow.

=======  ============  ============  =======================
View     Setup (ps)    Hold (ps)     Clock to output (ps)
=======  ============  ============  =======================
slow     0.00          0.00          -0.38
typical  0.00          0.00          -0.38
fast     0.00          0.00          -0.39
=======  ============  ============  =======================

Each figure is the worst of the view less the design. The worst clock-to-output
is at ``dispatch_dst_tag[83]`` at every corner. The figures of both tables are
from ``make handoff`` on the release 1.0 run's final databases (flow commit
3c28d78),
with 3,744 arcs compared a view. ``scan_en``, which has arcs to both
clocks, is left out of the comparison.

Limits of the views:

* The views time the block at its ports only. The chip applies its own
  derates, uncertainty and port drivers, and must keep the block's inputs
  within the transitions that sign-off checked (every input driven by a
  ``BUFx4_ASAP7_75t_L``, see Port budgets).
* The GDS is checked for its header and its structures only. LVS is
  sign-off's check on the same databases. The handed-off netlist itself is not
  compared with the GDS here.
* The tile's views are the ones the top was built and signed off with, written
  from the routed tile before the top's placement.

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
(55.55 ps for ``clk``). On the release 1.0 run's top the widest is 49.25 ps
at SS (``runs/release_1_0_clock_round.rst``). The chip must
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

The arrivals of the top's reference registers are as follows, from the
release 1.0 run's final database (flow commit 3c28d78), as the handed-off
SDCs give them:

============  ======  ===============  ================
Clock         Corner  Latest (ps)      Earliest (ps)
============  ======  ===============  ================
``clk``       SS      456.93           392.27
``clk``       FF      287.82           247.18
``clk``       TT      348.57           299.41
``axi_clk``   SS      460.68           404.17
``axi_clk``   FF      270.52           238.51
``axi_clk``   TT      341.10           300.03
``scan_clk``  SS      457.85           391.48
``scan_clk``  FF      287.84           246.95
``scan_clk``  TT      348.89           299.04
============  ======  ===============  ================

A ``dec_*`` input at SS, for example, has a maximum input delay of
720 + 435.95 = 1,155.95 ps and a minimum of 374.86 ps from the ``clk`` edge
at the pin. The figures move with every change of the clock tree, so the files are
written again from each final database.

Tile timing views
-----------------

The tile's Liberty views give each tile input setup and hold tables over the
transition at the pin, timed on the routed tile with its own 5% derates, and
each output clock-to-output tables that take the tile's own wire to the pin.
Every input carries ``max_transition`` at the end of its table: 320 ps in the
slow view, 260 ps in the fast view and 280 ps in the typical view. A parent
must keep every tile pin within it, and its own derates then apply to the
tile's clock-to-output arcs as to any cell. The slow and typical views give
the late clock-to-output and the fast view the early one, since one Liberty
table serves both.

Against flat timing of both netlists on the routed top, a parent that times
the tile through these views must keep the following slack through them, or
time the path flat with the tile's netlist and parasitics:

=========================  =====  ======  =======
Paths                      Check  Corner  Margin
=========================  =====  ======  =======
Into a tile                setup  SS      1 ps
Out of a tile              setup  SS      none
Into a tile                hold   FF      1 ps
Out of a tile              hold   FF      10 ps
=========================  =====  ======  =======

Hold out of a tile at SS and TT, through the late clock-to-output, can read up
to 22.1 and 15.9 ps better than the tile's early arrival and has no measured
margin. The margins are derived in "Rename unit design plan", Tile timing
views.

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
each. The drop in the package and the bumps is the chip's. On the release 1.0
run's sign-off of both levels (``runs/release_1_0_clock_round.rst``, flow
commit 3c28d78), the levels read:

===============  ====  ==========  ===========  =====  =================================
Level            Rail  Worst drop  Of 0.70 V    Limit  Worst at
===============  ====  ==========  ===========  =====  =================================
``rename_unit``  VDD   9.27 mV     1.33%        1.6%   Tile 6's supply pins
``rename_unit``  VSS   8.60 mV     1.23%        1.6%   A retire register's clock buffer
                                                       at the south edge
                                                       (``clock_pin_74_buffer``)
``rename_tile``  VDD   2.73 mV     0.39%        0.8%   A leaf clock buffer of the result
                                                       register
``rename_tile``  VSS   2.42 mV     0.35%        0.8%   A hold buffer (``hold2588``)
===============  ====  ==========  ===========  =====  =================================

The power check of the same top reads 76.38 mW at full load, 2.78 mW idle and
52.26 mW integer-only, and the busiest tile draws 5.75 mW at full load. The
whole block's bound at 1.25 times the steady full load is 2.20% on VDD and
2.02% on VSS, against 3%. VDD would reach 3% at 1.70 times full load
("Rename unit design plan", How the level drops add).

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
