Rename unit design plan
=======================

The rename unit maps one decoded group of up to ten instructions per cycle onto
physical tags for a server-class out-of-order core. Each instruction brings up
to three sources and one destination, from 32 integer and 32 vector
architectural registers. For every source the unit returns the physical tag and
known-zero bit that the register maps to, and for every destination a new tag
and the old tag that it replaces. Zero idioms take the zero tag and pop
nothing, and move idioms are marked. Branch checkpoints of the map allow a
mispredicted branch to be undone in one step.

The unit is built in ASAP7 for 900 MHz (a period of 1.111 ns) as two levels:

* ``rename_tile``, the map-table tile, hardened once and placed eight times.
  Each tile holds the speculative map, the committed map and the checkpoints of
  eight architectural registers, all in flops.
* ``rename_unit``, the top. It holds the free lists, the checkpoint pointers,
  the merge of the tile results, the dispatch queue and the AXI4-Lite
  registers.

There are no macros besides the tiles. What is seen at the ports and registers
is specified in "Rename unit interface". Sizes are set in the package
``rename_pkg``, and ``NUM_CHECKPOINTS`` is never overridden at an instance.

Pipeline
--------

A group passes five stages. Stage names are used below for the cycle in which
the work is done, and the registers between stages are named after where they
sit.

=====  =====  ==================  =================================================
Stage  Cycle  Placed in           Work
=====  =====  ==================  =================================================
D      0      top, west column    The group on the decode pins is loaded straight
                                  into the D register. ``dec_ready`` is a flop.
A      1      top, spine (west)   Class decode, tag need per slot, tag selection
                                  from the ready queue columns and checkpoint
                                  allocation. The group and its new
                                  destination entries are broadcast to the input
                                  registers of all eight tiles.
R      2      tiles               40 map reads, override from earlier destinations
                                  of the group, youngest-writer select,
                                  speculative map write and checkpoint capture.
                                  The results go to the tile result registers.
M      3      top, spine          OR-merge of the eight tile results from west to
                                  east, with the idiom marks and destination tags
                                  carried from A, written into the dispatch queue.
Q      4      top, east column    The head of the dispatch queue drives the
                                  dispatch pins.
=====  =====  ==================  =================================================

A group on the decode pins in cycle 0 is therefore on the dispatch pins in cycle
4 when the queue is empty and ``dispatch_ready`` is high. The requirement allows
five cycles, so one stage is spare. We keep it in reserve for timing closure and
do not plan to use it.

The decode budget of 720 ps (see "Rename unit integration notes", Port budgets)
leaves about 320 ps from a decode pin to a flop, so stage D does no work besides
loading the register and gating its valid bit. Stages D to M never stall.
Backpressure acts only at the decode port, through ``dec_ready``.

Map-update loop
~~~~~~~~~~~~~~~

The sources of a group must see the destinations of the group before it with no
bubble. Group N writes the speculative map at the end of its R cycle, and group
N+1 reads it in its own R cycle, the next one, so no bypass is needed. The new
destination entries reach the tiles already registered, and the override of
sources by earlier destinations depends only on the registered group. The loop
inside a tile is therefore one map entry, the final select of the read and write
paths, and back into the entry, all in one cycle.

Map-table tile
--------------

Tile ``t`` owns class ``t/4`` and indexes ``8*(t%4)`` to ``8*(t%4)+7``, so tiles 0
to 3 hold the integer registers and tiles 4 to 7 the vector registers. A tile
learns its number from the three-bit ``tile_id`` input, which the top ties off,
so all eight copies are one layout.

A tile contains:

* The speculative map, 8 entries of 10 bits (``{known_zero, tag}``), 80 flops.
* The committed map, another 80 flops, written from the top's retire register.
* ``NUM_CHECKPOINTS`` checkpoint rows of 80 bits (1,760 flops at 22).
* 40 read ports, one for each of the 30 sources and ten old destination tags,
  each an 8-to-1 select of 10 bits.
* The override, which gives a source the entry of the youngest earlier slot of
  the same group that writes its register, and otherwise the speculative map.
* The youngest-writer select, which leaves the highest writing slot's entry in
  each speculative entry.
* Capture, which loads the addressed checkpoint row with the map's next-state
  value in the group's R cycle. A row that already holds the map is not
  loaded again (see below).
* Restore, which loads the speculative map from a checkpoint row or from the
  committed map's next-state value.

A tile drives zeros on its result pins for registers that it does not own and
for slots without a valid group, so the top can OR the eight results. The
result register is clocked once more after the last valid group so that it
loads zeros. A restore takes priority over a group in R, for the map and for the
checkpoint rows.

Every group carries a checkpoint in the full-load and integer-only streams, so
each tile would write one row in every cycle even when its map has not
changed. A tile therefore keeps one bit per row that marks the row as equal to
the speculative map. Reset sets every bit, since the rows and the map both
reset to ``{1, 0}``. A capture sets the bit of its row. A group in R that
touches the tile clears every other bit, and a restore clears them all. These
are early conditions, so a group that touches the tile without writing it, or
a restore that leaves the map as it was, only costs a later capture. A capture
into a row whose bit is set is skipped while there is no group in R for the
tile and no restore, because it would write the value that the row already
holds.

Free lists
----------

Each class has a free vector of 512 bits in 16 banks of 32 (``FREE_BANKS``,
``BANK_W``). Tag 0 is the zero tag and is never free. Each bank offers its lowest
free tag every cycle. The offers refill a ready queue of 40 tags per class
(``READY_DEPTH``), kept as ten columns of four. Slot i takes the head of column
i of its class, so a group takes at most one tag from each column, every head is
a fixed register, and no slot waits for the tag need of the slots before it.
Ranking the slots by prefix position instead put about 880 ps between the D
register and the tile pins (estimate), against the 667 ps budget. Each bank
moves its lowest free tag into an offer register of its own, and column k is
refilled from the offer of bank (start + k), where the start rotates by one bank
in every cycle in which a column needs a tag, so the banks drain evenly. While
every column of a class is full the start holds, and the lane selects of the
idle class stay still.

Each list has a clock gate ahead of its bank and column gates, its offer
valids, its start and its column counts. It opens for a free of the class, a
possible pop, a column that needs a tag, a nonempty bank without an offer, or
reset, since nothing in the list can change without one of them. The possible
pop is a valid group in D with a slot that needs a tag of the class, taken
before the flush kill to keep ``flush_valid`` off the gate. A class that is
not in use, such as the vector class in an integer-only stream, therefore
has its whole list stopped once its columns are full. The freed tags reach
each list's bank decoders masked by that list's free valids, so the decoders
of one class stay still while the other class retires.

Retirement frees up to ten tags a cycle, commits and squashes alike, by setting
their bits in the free vector. Every bit therefore compares against ten freed
tags, which makes the set logic one of the larger parts of the top (about 5,100
cells for both classes, estimate). A tag is
never in the free vector and the ready queue at once, so for each class the
free, queued, mapped and in-flight tags always add up to 511.

The depth of the ready queue follows from ``dec_ready``, which is loaded a cycle
ahead (see Decode ready and the dispatch queue). At the start of a cycle it must
leave one tag in every column for each of three groups that have not yet taken
theirs: the group held in the D register, the group that may be accepted now,
and the one after it, which the flop admits. Each column therefore needs three
tags at every cycle start, 30 for the class. At one group a cycle with ten tags
of one class, every column loses a tag in each cycle and must get one back in the
same cycle. A column asks for a refill when its count at the start of the cycle
is below its depth, because that count is a register, so a column that holds
three needs one free entry. That makes four per column and 40 per class.

A freed tag reaches the free vector from the retire register one cycle after it
is presented and then passes through its bank's offer register into a column,
so stage A can take it no earlier than the third cycle after it is presented.

Checkpoints
-----------

A group with ``dec_checkpoint`` set takes the next checkpoint ID in circular
order in stage A, and the tiles capture the map after its last valid slot in its
R cycle. Checkpoints are released in order by ``retire_checkpoint``, which
is applied in its own cycle, after a registered flush's restore and before
the cycle's allocation, so it never frees the checkpoint taken in that cycle.
The pin selects between next states computed with and without the release,
which keeps it one multiplexer from the live count, the limit term of
``dec_ready`` and the flush's liveness check. The ``CHECKPOINT_LIMIT``
register caps the live count at or below ``NUM_CHECKPOINTS``. The checkpoint pointers and the live count are in the top.

``NUM_CHECKPOINTS`` is the parameter that moves the size most. It sets the
number of branches in flight, not the throughput, and 12 to 22 is accepted.
Each checkpoint adds one 80-bit row and one input of the restore select to
every tile. The first synthesis of the tile gave 12,823 cells with 20
checkpoints and 13,085 with 22, or 131 cells a checkpoint. Both are well below
the estimate of 20,000 cells, so ``NUM_CHECKPOINTS`` is 22, the top of the
accepted range. The tile then stays close to its planned outline (see
Floorplan).

Decode ready and the dispatch queue
-----------------------------------

``dec_ready`` for cycle c+1 is loaded at the end of cycle c, because
``dec_valid`` arrives 720 ps into the cycle and cannot be used. The group on the
decode pins in cycle c is therefore counted as accepted, and the flop must leave
room for three groups that have not yet taken their resources: the group held in
the D register, the group that may be accepted in c, and the group that the flop
admits in c+1. The two groups that are not yet known are counted at their worst
case, which is ten tags of one class, one checkpoint and one dispatch queue
entry. ``dec_ready`` is high in c+1 only when all of these hold in cycle c:

* Every column of both ready queues holds at least three tags at the start of
  c, one for each of the three groups (30 for a class).
* The live checkpoint count at the end of c, after the cycle's release and the
  allocation of the group in the D register, plus one for the group that the
  flop admits, plus one for the group on the pins in c only if ``dec_ready`` was
  high in c, is at most the limit. Counting the group on the pins only when it
  can be accepted keeps a limit of 1 from closing the decode port for good.
* The queue occupancy at the end of c, after the write from stage M and the
  transfer on the dispatch port, plus the groups in the D register and the tile
  input registers, plus two, is at most ``QUEUE_DEPTH``.

The group in the D register is counted at ten tags of a class, because its exact
need per class is stage A's own work and would lengthen the ready flop's input
path. Its checkpoint need is a registered bit and is used as it is.

At one group a cycle with ``dispatch_ready`` high, the queue holds one group at
the end of each cycle (the group just written from stage M, after the group at
the head has left). The D register and the tile input registers hold one group
each, and the two newest make five in all:

  1 + 2 + 2 = 5 = ``QUEUE_DEPTH``

Counting the transfer on the dispatch port saves one queue entry of 527 flops.
It puts ``dispatch_ready``, which arrives on the east edge 450 ps into the cycle,
on the input of the ready flop, which sits on the west edge beside the decode
pins about 420 um away. That path has 1,111 - 450 - 30 - 40 = 591 ps for the
wire and a small compare (see Port budgets of the tile for the figures used).

The stall counters count the cycles in which ``dec_valid`` is high and
``dec_ready`` is low, by cause, in the core domain. A stalled cycle is
registered first and counted in the next cycle.

Flush
-----

The cycle rules of a flush are in "Rename unit interface", Flush port. The
structure behind them is as follows.

* ``flush_valid`` on the pin in the flush cycle F blocks the acceptance of the
  group on the decode port and cancels the tag pops and the checkpoint
  allocation of stage A, so the group in the D register takes no tag and no
  checkpoint. The flush pin is kept off the long broadcast to the tiles: that
  group still reaches the tiles' stage R in F+1, where the restore takes
  priority over its map write and its capture, and the top drops its results in
  stage M.
* The flush is registered at the south side of the spine, beside the retire
  register, at the end of F. In F+1 the registered flush drives the tiles'
  ``restore_*`` inputs, and the tiles apply the restore at the end of F+1, which
  is before the first group accepted after F reaches R.
* Commits presented in F are in the same retire register, so the committed
  restore takes the committed map's next-state value in the tile and includes
  them. A release in F is applied to the live count before the named checkpoint
  is checked.
* The groups in stages R and M during F, and the groups in the dispatch queue,
  hold tags. In F+1 the registered flush marks every group in the queue and the
  group written into it in that cycle as squashed. They leave through the
  dispatch port with ``dispatch_squashed`` set, so the back end returns their
  tags through the retire port.

Clocks and resets
-----------------

=============  ==============  =====  =======================================
Clock          Pins            Mode   Period and relation
=============  ==============  =====  =======================================
``clk``        ``clk``         func   1.111 ns
``axi_clk``    ``axi_clk``     func   2.222 ns, ``clk`` divided by two outside
                                      the block, rising edges aligned at the pins
``scan_clk``   ``clk``,        shift  10 ns, asynchronous to both functional
               ``axi_clk``            clocks
=============  ==============  =====  =======================================

The crossings between ``clk`` and ``axi_clk`` are synchronous and timed, with no
synchronizer. They are the register writes from the AXI side (``CONTROL`` and
``CHECKPOINT_LIMIT``), the stall counters and ``STATUS`` read by the AXI side,
and the ``axi_clk`` copy of the synchronized core reset. Each has one ``clk``
period for setup. The two clock pins may differ by up to 10 ps at the block,
which is added to the setup and hold uncertainty of the paths between the two
clocks (see "Rename unit integration notes", Clocks).

The ``clk`` pin sits at the centre of the south edge and the ``axi_clk`` pin at
the centre of the north edge. The root of the ``clk`` tree is at the middle of
the spine, so the eight tiles, whose clock pins face the spine, are reached
symmetrically. The ``axi_clk`` logic is small and sits near the north end of the
middle channel.

``rst_n`` and ``axi_rst_n`` are each synchronized by a two-flop ``reset_sync``
in their own domain and then applied synchronously, because no ASAP7 scan flop
has an asynchronous reset. The tiles receive the synchronized core reset. The
AXI side keeps its own copy of the synchronized core reset, registered on
``axi_clk``. It holds the AXI ready outputs low, so the AXI port and the logic
behind it enter and leave a core reset on the same ``axi_clk`` edge.

Clock tree as built
~~~~~~~~~~~~~~~~~~~

The top's tree stage (``flow/rename_unit/cts.tcl`` and ``clock.tcl``) builds
the ``clk`` tree in three parts, with LVT buffers only:

* The tiles leave the clock net while the register trees are built and get
  an H of their own: a ``BUFx16f`` root at the middle of the spine, one at the
  middle of each half, a ``BUFx12`` in each of the four tile columns driving
  its north and south tile, and a ``BUFx12`` in front of each tile's clock pin,
  all on equal wires. The ``clk`` registers, the tiles' registers behind
  their clock pins (timed with the tiles' insertion delay from their views)
  and the ``axi_clk`` registers are then brought to one mean arrival at WC:
  each early branch gets a chain of buffers at its root.
* The ungated registers get a root buffer of their own at their centroid, and
  the tree builder builds the register trees below it and below the clock
  gates.
* Each gate's tree and each largest ungated subtree is a group, and every
  group is brought to the latest group's mean arrival at WC by a chain of
  buffers ahead of its root. Tree nets whose buffers see more than 150 ps are
  split, and every clock pin with more than 40 ps of slew at WC, gates
  included, gets a buffer halfway from its driver, fed from its leaf buffer's
  input unless it is alone behind its own buffer. Port registers more than
  25 ps ahead of the mean at WC go behind a chain of ``BUFx4`` on their leaf.
  The reset synchronizer's second stage gets a ``BUFx8`` leaf beside its tap,
  fed early enough up its tree to keep 70 ps of setup into the tiles at WC.

The tree stage times the clock on placement wires, which the routed wires
can move by tens of ps a branch: in the second release 1.0 build
(``runs/release_1_0_second.rst``) the vector free list's column 9 group came
out 27.8 ps later than its estimate at WC and ``d_src_reg[16]`` 35.2 ps
earlier, and one register's clock pin slew read 39.9 ps on placement wires
and 72.5 ps once routed. A clock round on the routed top therefore comes
ahead of the timing rounds (``flow/rename_unit/eco_clock.tcl``). On the
extracted wires, it feeds the slow-pin buffer above any group of port
registers more than 52 ps after the mean at WC one level up the tree, and
gives a register clock pin with more than 60 ps of slew at WC a ``BUFx8``
beside it, fed from its leaf buffer's input, or moves the pin's own
slow-pin buffer beside it when the pin is alone on that buffer's net. It
repairs no timing; the timing rounds after it do.

The scan chains are stitched again by clock leaf after the tree, and hold is
repaired there with 10 ps in hand. The ``axi_clk`` tree is built by the same
builder and trimmed by groups in the same way. On the release 1.0 run's
routed top (``runs/release_1_0_clock_round.rst``) sign-off reads the ``clk``
port registers within 49.25 ps of their mean at SS (limit 55.55 ps) and
every clock pin within 45.2 ps of slew at TT (limit 60 ps). The tile's tree is the builder's own,
with its scan chains stitched again by clock leaf.

Clock gates
~~~~~~~~~~~

Every clock gate is the ``clock_gate`` wrapper around ``ICGx2_ASAP7_75t_L``. Its
enable is ORed with its domain's synchronized reset, so that a synchronous reset
reaches every gated flop, and its test enable is ``scan_en``. No enable depends
on a decode pin in the same cycle. Stage valid bits, queue pointers and
checkpoint pointers are not gated.

=========================  ===================================================
Gated flops                Enable
=========================  ===================================================
Whole tile (root gate)     ``class_active``, a restore, a group in R or its
                           results still held, a checkpoint row that does not
                           hold the map, or reset
Tile input register        ``grp_load`` and the group names a register of the
                           tile
Tile checkpoint ID         ``grp_load`` and ``grp_checkpoint``
Tile result register       A valid group in R, and the cycle after it
Speculative map entry      Written by the group in R, or a restore
Committed map entry        A commit to the entry
Checkpoint row             Capture into the row, unless the row already holds
                           the map and neither a group in R nor a restore can
                           change it
Checkpoint row marks       A group in R for the tile, a restore, or a capture
                           into a row not yet marked
Free list (whole)          A free or possible pop of the class, a column
                           that needs a tag, or a nonempty bank without an
                           offer
Free-vector bank           A refill takes its offer, or a free lands in it
Ready queue column         A pop from the column or a refill
D register                 ``dec_ready`` (a flop), since ``dec_valid`` is late
Top R and M registers      The valid bit of the group entering the stage
Dispatch queue entry       A write into the entry
Retire register slot       Its ``retire_valid``
AXI read data              An accepted read
Stall counter              A stalled cycle of its cause, registered first
=========================  ===================================================

Each tile has a root gate at its ``clk`` pin, ahead of its own tree and of
the gates above. The top drives the tile's ``class_active`` input from the
enables that hold the tile's group and commit fields, qualified by a valid
group in D and a valid commit, so the input is set in every cycle in which the
tile can load a group or write its committed map. With ``class_active`` low, no
restore, no group in R and every checkpoint row current, no register of the
tile would change except the checkpoint ID register and its capture flag.
Those two then keep stale values, but a capture needs a group in R or a row
that is not current, so they select nothing before they load again.

In the integer-only stream the vector tiles see no reads or writes. Their rows
all hold the reset map, so their root gates stay closed and their trees stop
below the ``clk`` pin. Before the root gate was added, their trees up to the
leaf gates drew 1.47 mW of the integer-only 52.16 mW in the power report of
``runs/rename_unit_power_report.rst``.

Modes and scan
~~~~~~~~~~~~~~

The modes are ``func`` and ``shift``. ``scan_en`` is low in ``func``. In
``shift`` the scan clock drives both clock pins and ``scan_en`` is high, so every
scan mux selects its scan input and every clock gate is open.

Full scan uses ASAP7 ``SDFH`` flops, swapped in and stitched by location after
synthesis. There are 22 chains (``SCAN_CHAINS``): two in each tile and six in
the top, five on ``clk`` and one on ``axi_clk``. No chain crosses from the
``clk`` tree to the ``axi_clk`` tree, and no chain ends on a synchronizer's first
stage. From the flop counts below, a tile chain is about 1,290 flops, a top
``clk`` chain about 1,090 and the ``axi_clk`` chain about 50 (estimates), so one
load takes about 13 us at 100 MHz.

Floorplan
---------

Tile
~~~~

The tile was planned from its cell estimate:

* 2,580 scan flops at 0.365 um\ :sup:`2` (``SDFHx1``) is about 940 um\ :sup:`2`.
* 17,420 other cells at about 0.085 um\ :sup:`2` on average (estimate, from the
  ASAP7 L library, where an ``INVx1`` is 0.044 and an ``AO22x1`` 0.131) is about
  1,480 um\ :sup:`2`.
* 2,420 um\ :sup:`2` of cells at 52% starting utilization needs about
  4,650 um\ :sup:`2`. A 2:1 rectangle of that area is about 96 x 48 um.

The first synthesis of the tile, with 20 checkpoints, has fewer and larger
cells: 12,823 cells (2,418 flops) of 2,029 um\ :sup:`2`, and 2,206 um\ :sup:`2`
once the scan flops are swapped in. The floorplan step sizes the die from the
cell area at 52%, with four rows of margin on every side, and gave 95.6 x 47.8 um
for it. With 22 checkpoints the built tile is 97.2 x 48.6 um
(4,723.9 um\ :sup:`2`), and its routed cells fill 57.8% of the core.

Utilization is kept low for the read-port wiring. Every pin is on the long south
edge, on M5 and M3. The tile has about 965 pins (388 ``grp_*``, 7 ``restore_*``,
170 ``commit_*``, 390 ``res_*`` and eleven for clock, clock wake, reset,
``tile_id`` and scan),
or ten per um of edge, against about 28 M3 and 21 M5 tracks per um.

Inside the tile the map entries and the 40 read selects sit along the pin edge,
with the override and write-select logic beside them. The checkpoint rows take
the half away from the pins, since capture and restore are their only paths.
The tile routes on M1 to M6 and brings VDD and VSS out on M6.

Top
~~~

The top is 460.08 x 190.08 um (87,452 um\ :sup:`2`):

* The north row holds tiles 0 to 3 from west to east, unmirrored (R0), with
  their pins facing south. The south row holds tiles 4 to 7, mirrored about the x
  axis (MX), with their pins facing north. Both rows face the spine.
* Channels between tiles in a row are 10 um and hold no cells. The requirement
  allows at most 12 um.
* Width: four tiles and three channels take 4 x 97 + 3 x 10 = 418 um. The rows
  are centred, and the remaining 42 um form the west column (about 21 um) for
  stage D beside the decode pins and the east column (about 21 um) for the
  dispatch queue beside the dispatch pins. The queue is about 2,640 flops and
  1,150 um\ :sup:`2` of cells (estimate), or about a third of its column.
* Height: two tile rows and the spine take 48 + 75 + 48 = 171 um. Strips of
  about 10 um at the north and south edges bring the AXI and retire buses to the
  middle channels.

The top's own cells, about 4,500 um\ :sup:`2` (estimate), fill only about 11% of
the area outside the tiles. The top's size is set by the tiles and by the
spine's horizontal wiring, not by its cells.

Spine
~~~~~

The spine holds stage A, the free lists and the checkpoint pointers in its west
half, the merge along its length, and the retire and flush registers near its
middle, where the retire bus arrives through the middle channel of the south
row. Its horizontal buses run on M4 and M6. The busiest cut is at about
x = 180 um, west of the retire register, where all of these pass:

=============================================  ======
Bus                                            Bits
=============================================  ======
Broadcast of the group and its new entries     388
Merge chain (``res_*``)                        390
Committed-map writes (``commit_*``)            170
Retire frees to the free lists                 110
Flush, idiom marks, slot valid bits, config    about 40
Total                                          about 1,100
=============================================  ======

The track supply in 75 um is derived as follows:

* M4 at a 48 nm pitch gives 20.8 tracks per um and M6 at 64 nm gives 15.6, so
  75 um holds about 2,700 tracks.
* The global router's derating of 25% on every routing layer leaves about 2,050.
* Power straps and their via stacks take about 150 more (estimate).

The buses then use about 1,100 of 1,900 usable tracks, or 58%. The first plan
gave the spine 55 um, where they would have used 80%. The top's first global
route on that floorplan overflowed the spine's horizontal capacity by 40,234
before repair (most of it on M2, where the spine's cells also connect), and the
repair rounds detoured the buses onto M2 and M3, which cost 907 ps of setup.
With 75 um the same netlist routed globally at -82.7 ps (see the top's routing
record in ``runs/``).

The middle channel of the south row carries the retire and flush inputs and the
core clock and reset, about 280 nets, up to the spine. M3, M5 and M7 give about
64 vertical tracks per um, or about 45 after derating and straps, so a 10 um
channel has about 450 tracks and is about 60% used.

Pin edges
~~~~~~~~~

======  =========================================================
Edge    Pins
======  =========================================================
West    Decode port (313) and scan (37)
East    Dispatch port (529), and the scan inputs and outputs of the
        chains of tiles 3 and 7 (8) above it
South   Retire (271) and flush (7) near the middle channel, ``clk``
        and ``rst_n`` at the centre
North   AXI4-Lite (98) near the middle channel, ``axi_clk`` and
        ``axi_rst_n`` at the centre
======  =========================================================

Pins on the west and east edges are on horizontal layers and those on the north
and south edges on vertical layers. The clock and reset pins are on M5.

Layers
------

Tiles route signals on M1 to M6 and the top on M1 to M7. M8 and M9 carry power
only, over the whole block.

Power grid
----------

Bumps sit on a 50 um pitch over the whole block, VDD and VSS alternating, and
feed M9. Over 460 x 190 um that is 9 x 3 bump sites, 14 for VDD and 13 for
VSS. The top grid runs M9, M8 and M7 down to the tiles' M6 straps and to the
spine's own rails. The sites, straps and tile pins are listed in "Rename unit
integration notes", Power.

The static drop limit is 3% per rail at 1.25 times full-load power. The drop is
proportional to the current, so at the full-load workload that sign-off
simulates the limit is 3% / 1.25 = 2.4%. The drops of the two levels add, and we
share the 2.4% out as:

* 1.6% for the top, from the bumps to the tile pins and to the spine's cells.
* 0.8% inside a tile, from its M6 pins to its cells.

The tiles draw the highest current density in the block, since their 40-port
entries toggle at full load, but the distance from a tile's straps to its cells
is short. Sign-off judges each level against its own share.

How the level drops add
~~~~~~~~~~~~~~~~~~~~~~~

Sign-off solves each level on its own grid. The top's run has ideal sources at
the M9 points under the bumps and draws each tile's whole current, at the power
of the tile's own run, from one node that is joined to the tile's M6 pins. The
tile's run has an ideal source on each of its M6 pins.

A cell in a tile therefore sees the top's drop at that tile's pins plus the
tile's own drop. The tile's grid is a resistive network, so the voltage of any
of its nodes is a weighted mean of its pin voltages less the drop that the node
has with ideal pins. The worst drop at a tile's pins plus the tile's worst drop
is thus an upper bound for every cell in that tile. In the top's grid the lowest
VDD node (and the highest VSS node) is one that draws current, so no pin of a
tile drops more than the top's worst. For each rail we judge the sum of the
top's worst drop and the tile's worst drop, which bounds every cell of the
block. The solver's node for a tile's pins gives a closer sum for each tile,
which we list beside it.

A static solution is linear in the cell currents, and at a fixed supply each
current is proportional to the cell's power. A drop therefore scales with power,
and the drop at 1.25 times full load is 1.25 times the drop at full load, as
long as the power keeps its spread over the block. Sign-off's power reads below
the steady window of the own power check (see Power and threshold voltages). We
therefore also scale the top's drops by the ratio of the block's two figures and
the tile's drops by the ratio of the busiest tile's, and judge the larger
result. Two level checks that pass thus leave the
block within 3% only at sign-off's power. At the steady window's power they
could reach 3.08% (an earlier build), and the block's own figure is
needed.

``make rename_unit-ir-report`` (``scripts/ir_report.py``) reads both levels'
sign-off reports and node voltages and does these sums. On the release 1.0
run's sign-off of both levels (``runs/release_1_0_clock_round.rst``, flow
commit 3c28d78), with 0.70 V and a power of 74.42 mW for the block and
5.577 mW for a tile (76.38 mW and 5.749 mW in the steady window), it
gives:

====  ===========  =============  ==========  ============  ===========  ==============  =====
Rail  Top's worst  Worst at a     Tile's own  Closer sum    Bound at     Bound at 1.25   Limit
      (mV)         tile's pins    worst (mV)  by tile (mV)  full load    times full
                   (mV)                                     (mV)         load
====  ===========  =============  ==========  ============  ===========  ==============  =====
VDD   9.27         9.28, tile 6   2.73        12.01         12.00        2.14%, 2.20%    3%
                                                                         steady
VSS   8.60         5.28, tile 4   2.42        7.70          11.02        1.97%, 2.02%    3%
                                                                         steady
====  ===========  =============  ==========  ============  ===========  ==============  =====

The steady figures scale the top's drops by 74.10 / 72.23 and the tile's by
5.736 / 5.559 (the busiest tile of the own power check). VDD has 0.94 points
of margin at the steady window's power, and it would reach 3% at 1.82 times
full load.

Every tile's centre lies near a column of sites that is VSS in both tile rows
(x = 80, 180, 280 and 380 um), and the VDD sites of those rows fall at the
tiles' ends and in the channels. The worst VDD drop is at the pins of tiles 2
and 6 (9.03 and 8.93 mV). The solver places a tile's pin node at the centre of
its straps, which for tile 2 is (283.6, 157.0) um, 12 um from the VSS site at
(280.04, 145.04) um and 48 um from the nearest VDD site at (330.04, 145.04) um.
The worst VSS drop of the top's own cells is a clock buffer of the retire
registers at (209.8, 65.3) um in the spine, about 36 um from the nearest VSS
sites at (230.04, 95.04) and (180.04, 45.04) um.

Power and threshold voltages
----------------------------

Full load is the sustained workload: ten-wide mixed integer and vector groups
with a checkpoint every cycle. Measured from testbench activity on the routed
top, against full load:

* Idle power (clock running, no valid groups) must be at most 15%.
* A ten-wide integer-only stream with the same checkpoint rate must be at most
  70%.

Idle power is mostly the clock tree up to the gates and the ungated flops.
In idle every gated register is stopped except the D register, whose gate
follows ``dec_ready``. In the integer-only stream the vector tiles are stopped
except for their checkpoint ID register.

``make rename_unit-power`` measures the ratios from the bench's workload, idle
and intonly runs on the final netlists. Each run is traced over the same window
of 945 cycles (300 to 1,350 ns), in which the workload and intonly streams take a
group in every cycle, and its power is read at TT with the parasitics of both
levels. ``make rename_unit-power-report`` adds the split by level and by kind of
cell and the activity that each run used. On the routed top of flow commit
e0d3496, full load is 75.30 mW, idle 6.9% of it and integer-only 69.3%
(``runs/rename_unit_power_report.rst``). Sign-off's own figure for the same top,
73.36 mW, is a mean over the whole bench run, from reset to the last group.

LVT is the main threshold voltage. SLVT cells are used only where timing needs
them and must stay at or below 35% of all cells.

Port budgets of the tile
------------------------

The tile's port budgets are derived from the top's pipeline. We use these
figures for the slow corner:

* The period T is 1,111 ps, and the setup uncertainty is 30 ps.
* An ``SDFHx1`` has a clock-to-output of about 80 ps and a setup of about 40 ps
  at SS, 0.63 V and 100 C (estimates from the ASAP7 LVT library at moderate slew
  and load).

The uncertainty is charged once, to the tile's side, where its own constraints
apply it. A budget is an input or output delay at the tile pin, counted from the
mean clock arrival at the tile's registers.

=====================  ======  ===========  ===========================================
Ports                  Dir     Budget       Derivation
=====================  ======  ===========  ===========================================
``grp_valid``,         in      500 ps       0.45 T. These come straight from the
``grp_load``,                               top's D register, through at most one
``grp_src_*``,                              gate, so the top has 500 - 80 = 420 ps
``grp_dst_valid``,                          to broadcast them across the spine. The
``grp_dst_reg``,                            tile has 1,111 - 500 - 30 - 50 = 531 ps
``grp_checkpoint``                          for the ownership compares and the input
                                            gate's enable, whose clock pin comes
                                            about 50 ps ahead of the registers'.
``grp_dst_entry``,     in      667 ps       0.60 T for the top's stage A tag select
``grp_checkpoint_id``                       and the broadcast, which leaves 667 - 80
                                            = 587 ps after the D register. The tile
                                            has 1,111 - 667 - 30 - 40 = 374 ps to its
                                            input register.
``restore_*``,         in      333 ps       0.30 T from the top's flush and retire
``commit_*``,                               registers across the spine, 253 ps after
``class_active``
                                            their clock-to-output. The tile has 1,111 -
                                            333 - 30 - 40 = 708 ps for the commit
                                            select, the committed restore and the
                                            checkpoint select into the map.
``res_*``              out     667 ps       The top has 667 - 40 = 627 ps for the
                                            merge across the spine and the queue
                                            write. The tile has 1,111 - 667 - 30 =
                                            414 ps, of which 80 ps is the result
                                            register's clock-to-output.
=====================  ======  ===========  ===========================================

The restore and commit inputs get the short budget because the work behind them
is in the tile, where the committed restore must pass through the commit select
before it reaches the map. The tile's ``rst_n`` (from the top's synchronizer) and
``tile_id`` take 333 ps as well, and its scan ports half the period.

Budget reference
~~~~~~~~~~~~~~~~

Each level's SDC counts its budgets from the clock pin of the register
nearest the mean clock arrival at the level's own registers, which the
sign-off helper finds in the timing session. The top times the tiles through
their views, so its mean is that of the top's registers alone. The
standalone SDCs hold that register's arrival at each corner as a number,
and they are what chip integration receives (see "Rename unit integration
notes", Port budgets).

The project's flat check times both netlists in one graph and reads the top's
standalone SDC of the corner that it times. Read through the helper, the mean
in that graph would take in the tiles' registers as well, which the tree
reaches earlier than the top's. On the final database of flow commit e0d3496
the mean of every register is 405.0 ps at SS and 259.1 ps at FF, against
417.0 and 270.0 ps for the top's own. The decode inputs were then timed about
11 ps earlier than sign-off times them, and two missed hold by up to 0.07 ps. With the top's own reference, flat hold
at FF is +7.38 ps, as in sign-off (``runs/rename_unit_flat_reference.rst``).

Tile timing views
~~~~~~~~~~~~~~~~~

The top is placed, repaired and signed off with the tile's Liberty views, so
a view must read every path through a tile pin as flat timing of both
netlists would. ``write_timing_model`` alone does not. It gives each input one
setup and one hold value at the session's input transitions, it ignores
derates (a view written with the tile's 5% derates set has the same arcs),
and it indexes an output's tables by the whole net's capacitance, the tile's
own wire to the pin included. The first views, written with no transition
and an 18% check derate on the tiles in the top's SDC, read the two paths
that miss flat setup at SS as follows. Each row is the tile's setup
requirement at its pin in ps after the edge at its ``clk`` pin, timed on the
tile alone with the named effect added to the row above, at the transitions
that the routed top delivers.

=============================================  ===================  ======================
Requirement (ps)                               ``scan_in[1]``,      ``grp_dst_entry[92]``,
                                               tile 3               tile 7
=============================================  ===================  ======================
First view, as the top read it (arc x 1.18)    -54.50               -18.37
First view's own arc                           -46.19               -15.57
With the tile's derates                        -30.91               +1.15
With the transition at the pin                 -5.32 (113.7 ps)     +18.88 (66.2 ps)
With the transition at ``clk``                 -10.47 (18.7 ps)     +13.93 (17.9 ps)
New slow view at the pin's transition          -9.01                +15.12
(``clk`` at 13 ps, below)
=============================================  ===================  ======================

In the slow view 228 of the 572 inputs have a negative setup arc, because
their paths inside the tile are shorter than its clock insertion, and the
check derate made those more optimistic. Over all tile inputs the first views
read setup at SS up to 55.8 ps better than flat timing, and hold at FF up to
10.9 ps better, with margins of 60 and 12 ps stated for them.

The views now carry these effects themselves (``flow/rename_tile/views.tcl``,
``scripts/view_calibrate.py``):

* Each input's setup and hold checks are tables over the transition at the
  pin, timed on the routed tile with its own derates at every point of the
  index, with every port at zero external delay.
* The clock transition is the least at the tiles' ``clk`` pins for setup
  into the tile and the largest for hold and for clock to output, each with
  25% of margin, since a slower clock edge lowers the setup requirement and
  delays the tile's outputs.
* Every input has ``max_transition`` at the end of the index, so the top's
  repair and sign-off keep each tile pin inside the table.
* Each output's own wire is folded into its tables as for the top's views,
  and each clock-to-output table is then moved onto the tile's own arrival at
  3 fF, which takes the remaining wire delay (1.14 ps at most).
* The top derates the tile's clock-to-output arcs with its own cell derates
  (a fast-view arc of 194.81 ps was read as 184.98 ps), so those arcs carry
  no derate of their own.
* A Liberty arc has one table for early and late. The slow and typical
  views take the late arrival, and the fast view the early one, because
  hold is judged at FF. The tile's late and early clock-to-output differ by
  15.8 to 22.1 ps at SS, 11.4 to 15.9 at TT and 8.4 to 11.6 at FF.

The index and clock transitions come from ``make rename_tile-pin-slew``,
which times the routed top through the views at each corner and reads the
transition at every tile input. The largest data transition is on
``grp_load`` in each corner, and the index ends 20% above it, rounded up.

======  =====================  ==================  ===================  ===================
Corner  Largest at a data pin  Index (ps)          ``clk`` pins (ps)    ``clk`` in the view
======  =====================  ==================  ===================  ===================
SS      261.8 ps               0 to 320, 7 points  18.3 to 19.2         13 early, 24 late
FF      216.2 ps               0 to 260, 7 points  10.8 to 11.4         8 early, 15 late
TT      231.0 ps               0 to 280, 7 points  13.1 to 13.9         9 early, 18 late
======  =====================  ==================  ===================  ===================

With these views and no check derate in the top's SDC, the routed top of flow
commit e0d3496 reads through the tiles (tile of flow commit 69f9537, ``make
rename_unit-view-margin``) as follows. A positive difference means the view
reads the pin better than flat timing.

======================  =====  ======  ==================  ==================
Paths                   Check  Corner  First views, worst  New views, worst
                                       view less flat      view less flat
======================  =====  ======  ==================  ==================
Into a tile             setup  SS      +55.81 ps           +0.56 ps
Out of a tile           setup  SS      +12.08 ps           -1.83 ps
Into a tile             hold   FF      +10.92 ps           +0.66 ps
Out of a tile           hold   FF      +11.45 ps           +9.44 ps
======================  =====  ======  ==================  ==================

The top's worst setup through the views is now -6.82 ps at
``u_tile_7/grp_dst_entry[92]``, against -6.80 ps flat. The margins are
rounded up from the new figures: 1 ps of setup and hold into a tile, none of
setup out of one, and 10 ps of hold out of one at FF. The hold out of a tile
is left because the top's timer looks the tile's outputs up at the whole
capacitance of the top's net, while flat timing sees the tile's output
buffer drive that net through its wire resistance. On
``u_tile_0/res_src_entry[15]`` at FF the buffer takes 19.5 ps flat before the
early derate, against 22.5 ps into the tile's own wire and 3 fF, and the
view reads the pin's hold 9.27 ps better. The same
effect makes setup out of a tile read 1.8 to 23.0 ps worse through the view.
Hold out of a tile at SS and TT is not measured. There the views give the
late clock-to-output, so they can read it up to 22.1 and 15.9 ps better than
the tile's own early arrival.

Tile budgets for hold
~~~~~~~~~~~~~~~~~~~~~

The minimum input delay of a tile pin sets how early the tile expects the
top's data, and the tile's hold repair pads every shorter path up to it. We
take these budgets from the routed top (flow commit e0d3496, ``6_final.odb``
with its extracted parasitics), timed at FF alone with the tile's fast view and
the top's functional constraints, clocks propagated. For every input pin of
the eight tiles we read:

* A, the earliest arrival at the pin less the tile's mean register clock
  arrival. That mean is the top's arrival at the tile's ``clk`` pin (128.4 to
  146.4 ps) plus the fast view's insertion delay (117.4 ps), so 245.8 to
  263.8 ps against the top's own mean of 270.0 ps.
* L, the clock arrival of the register that launches the earliest path, less
  the top's mean.

Sign-off holds a port register of the top within 55.5 ps (5% of the period)
of the mean, so a rebuilt top may launch the same path from as early as
-55.5 ps. The arrival that the top can be held to is therefore A - L - 55.5.
We take 10 ps more off for the spread of a rebuild, about one hold buffer at
FF. The only repeat at hand, the top's tree stage in the capture skip build,
found the earliest ``grp_*`` arrival at 41 ps, against 42.5 ps here. The same
margin is kept for registers that are not port registers, such as the free
lists' columns, since nothing bounds their clocks more tightly. A budget that
comes out below zero stays at 0 ps, the earlier figure. The top's sign-off
then times the real hold at those pins through the tile's fast view, and a
rebuilt top that launches them earlier must add the delay itself.

=========================  ===========================  =======  =======  =============  ======
Ports                      Earliest pin (tile, launch)  A (ps)   L (ps)   A - L - 55.5   Budget
=========================  ===========================  =======  =======  =============  ======
``grp_src_reg``,           ``grp_src_reg[30]`` (0,      42.5     -8.8     -4.2           0 ps
``grp_dst_reg``, valids,   ``d_src_reg[30]``)
``grp_load``,
``grp_checkpoint``
``grp_dst_entry``,         ``grp_dst_entry[11]`` (2,    69.2     -10.5    24.2           14 ps
``grp_checkpoint_id``      vector free list column 1)
``restore_*``              ``restore_checkpoint[4]``    53.8     12.8     -14.5          0 ps
                           (6, checkpoint pointers)
``commit_*``               ``commit_reg[14]`` (2,       49.8     1.8      -7.5           0 ps
                           commit hold enable)
``rst_n``                  ``rst_n`` (6, core reset     102.9    -14.7    62.2           52 ps
                           synchronizer)
=========================  ===========================  =======  =======  =============  ======

The valids alone would allow 7.9 ps (``grp_dst_valid[3]``), and the checkpoint
ID alone 35.1 ps, but each shares its constraint with the worse pins above.
``tile_id`` is tied off at the top and keeps 0 ps, and so do the scan inputs,
which reach only the head of each chain. The shift mode takes the same
budgets, because the top launches these pins from the same registers on the
same tree in both modes, and sign-off times the input register's data pins in
shift as well. With 0 ps there, ``grp_dst_entry[48]`` read +3.3 ps of hold at
FF in the shift mode, in the sign-off of the tile built at flow commit
b944336. With the budget, the mode's worst hold at FF is +10.3 ps, on a scan
path.

Sizes
-----

==========================  ==================  ====================  ============  =========================
Level                       Cells planned       Cells measured        Flops         Main contents
==========================  ==================  ====================  ============  =========================
``rename_tile``             20,000              15,948 synthesized,   2,600         Maps, checkpoint rows,
                                                17,745 placed (1,280                40 read ports, override,
                                                hold buffers)                       write select, restore
``rename_unit`` (own)       32,000              38,318 synthesized,   5,727         Free lists, ready
                                                51,195 placed (4,456                queues, stage A, merge,
                                                hold buffers)                       dispatch queue, retire,
                                                                                    AXI
Whole block                 about 176,000       193,155 placed        26,527
==========================  ==================  ====================  ============  =========================

The measured figures come from the release 1.0 run
(``runs/release_1_0_clock_round.rst``), from the signed-off databases of both
levels. The flop
counts are those of the synthesized netlists (``synth_cells`` reports), with
``NUM_CHECKPOINTS`` at 22:

* Tile: speculative and committed maps 160, checkpoint rows 1,760 and their
  22 marks, input register about 270 (ownership bits and three-bit indexes of
  the 40 reads, ten destination entries and the checkpoint ID), result
  register 390.
* Top: free vectors 1,024, ready queues with their counts and bank pointers
  about 790, D register and ready about 320, the R and M copies of the dispatch
  fields that the tiles do not return about 270, dispatch queue 5 x 527 = 2,635,
  retire and flush registers about 280, checkpoint state and stall counters
  about 120, AXI registers about 50.

The top is larger than planned, mostly because of the dispatch queue that the
registered ``dec_ready`` needs, the free-vector set logic, which takes ten
frees a cycle, and the buffers of the spine's long wires (about 2,900 from
the global route's 100 um limit in the clean run). The tiles came out below
their estimate, so the whole block is 9.7% over the requirements' figure of
about 176,000 cells. Hold buffers are 7.2% of a tile's cells and 8.7% of the
top's. Sign-off's
size check allows each level 1.5 times the cell count set in its limits.

A change of ``NUM_CHECKPOINTS`` is made only in the package, and the
checkpoint limit's clamp and reset value and the ``STATUS`` field in "Rename
unit interface" follow it.
