Verification of the rename unit
===============================

We verify ``rename_unit`` with the tiles in RTL, from the *Rename unit
interface* note. The self-checking testbench (``tb/rename_unit_tb.sv``) drives
every port from its own decoder, back end and AXI4-Lite master and checks the
unit from the ports, with a scoreboard in SystemVerilog that keeps the rules
of the note. Only the clock gates of the free lists and of the tiles' input
registers are read from inside (see Testbench). A Python reference model,
written from the same note, holds those rules in executable form, checks the
directed decode cases that the bench replays, and has its own tests. The bench does not call the model, since
the sign-off bench runs in Verilator without DPI.

Testbench
---------

The bench's scoreboard keeps its own speculative and committed maps, the
checkpoint snapshots by ID and the owner of every tag of each class. It checks
each dispatched group's source tags and known-zero bits, old and new tags,
idiom marks and checkpoint ID, the squash, drop and withdraw rules of a flush,
the four-cycle latency, the ``dec_ready`` reservation rules, the AXI handshakes,
both reset windows and the stall counters. After a drain it uses up the tags of
each class with frees held and compares the free count with the count measured
after reset, which checks tag conservation from the ports.

Four checks go beyond the interface note and hold the free lists and the
tiles to the power intent of the plan (sections Free lists and Clock gates).

* The directed run begins with twelve groups that each take one vector tag in
  slot 0, decoded apart, so that column 0 is refilled once after each group
  while every vector column is full in between. The start bank must move one
  bank per group, so from the fifth group on each tag given out must come
  from the bank after that of the tag before. The upper four bits of a tag
  name its bank, which makes this a check from the ports.
* The list clock enables reach no port, and sign-off keeps the bench itself
  from reaching into the design. An extra bench in the sign-off configuration
  therefore builds the bench with ``tb/free_list_gates.sv`` and
  ``FREE_LIST_GATES``. The file binds a probe into every instance of the
  kit's clock gate cell, and the probe picks out the two list gates by its
  instance path, which holds the same names in the flattened copy that the
  mutant runs use. In the workload, idle and intonly runs of that bench, a
  list gate must be closed in every cycle once its class has had no free, no
  group with a destination of the class and no core reset for six cycles.
  The reset sets that bound with one cycle of offer loads and four refills,
  while a free closes the gate by the fourth cycle. The bench's own runs,
  the netlist runs and the power flow build the bench without the probe and
  print a note that the gates were not checked.
* A tile's input register must be clocked only for a group that names a
  register of the tile. The tile's sign-off configuration has an extra bench
  of its own, built with ``tb/tile_input_gates.sv`` and ``TILE_INPUT_GATES``,
  whose probe picks out each tile's ``u_input_gate`` by its instance path in
  the same way and follows the enable while the gate's clock is low, as the
  gate's latch does. At each edge the bench compares every tile's enable
  with the group that it saw transferred at the edge before, which sits in
  the D register for the cycle.
  The gate must be open if that group has a register of the tile in a valid
  slot, as a source or a destination, and closed if it has none or if no
  group was transferred. Cycles from the fall of the core reset pin to four
  cycles after its rise are not checked. The workload, intonly and directed
  runs of that bench check the gates. A run fails if it finds other than one
  input gate in a tile, or if the eight tiles saw no group cycle with a
  register of the tile or none without one.
* A tile's root clock gate stops every register of the tile, so it may
  close only while none of them would load. Both sign-off configurations
  have a further extra bench, built with ``tb/tile_root_gates.sv`` and
  ``TILE_ROOT_GATES``. Its probe sorts the clock gates of each tile by
  instance path into the root gate, the checkpoint ID gate and the 41 gates
  below the root, and follows each enable as the input gate probe does. All
  twelve runs of that bench check every tile (see Root gate check below).

In the intonly run the vector list clock stops for good once the columns are
full after reset, so its start bank cannot move there whatever its enable.
A start that turns without a column to refill shows only while the list
clock runs with every column full, which is why the start bank check is a
directed step and not part of the intonly run.

==================  =====================================================================
Run                 Content
==================  =====================================================================
workload            Ten-wide mixed groups, a checkpoint every group, no backpressure;
                    prints ``FIGURE group_rate_pct`` and gives the power activity
idle                Clocks running, no valid group
intonly             Ten-wide integer-only groups, a checkpoint every group
directed            Start bank hold, dependent groups, same-register writers, idioms,
                    disjoint tiles, whole tile sets in turn, vector tiles stopped under
                    an integer-only stream, latency, and the four case files below
flush               Flushes to the first checkpoint after reset and to the first
                    checkpoint that writes tile 0 after the tile sat out a wrap of
                    the IDs, at every ID, then flushes in every stage and with a full
                    queue, committed flushes with
                    same-cycle commits and release, back-to-back flushes, IDs not live
                    or out of range, a flush during each stall cause with a held
                    wrong-path group withdrawn, a flush to every checkpoint ID
backpressure        Random ``dispatch_ready`` and ``dec_valid`` gaps
exhaust             Tags and checkpoints used up, the limit register at, below and
                    changing under traffic, out-of-range limit writes
retire              The checkpoint release cases below first, then a core reset, then
                    commits and squash frees, frees of the zero tag, several commits
                    to one register, a release with none live
reset_core          Core reset alone in mid-traffic, at minimum length, AXI during it,
                    then every checkpoint row of every tile restored after a reset
reset_axi           AXI reset alone in mid-traffic, enables changing under traffic
reset_both          Both resets alone and together, from random states, on each phase
axi                 Every register, reset values, read-only writes, SLVERR, strobes,
                    a read and a write of one register together
==================  =====================================================================

``signoff run signoff/rename_unit.toml --only lock,design,bench`` on the
commit that made the bench's checkpoint reservation follow the note passed all
twelve runs, with ``bench_group_rate_pct`` of 100 and ``bench_cycles`` of
1,267. The twelve runs take about 34 s in that check, builds included. The
bench does not cover the stall counters wrapping at 2\ :sup:`32` or shift mode
with ``scan_en`` high. Shift is covered by the project's own scan shift check
on the netlists instead.

The retire run begins with the checkpoint release cases, which follow the
interface's rule that a release frees the oldest checkpoint live at the start
of its cycle. Commits are held in each, so that a committed restore shows in
the source tags. ``+test=release`` runs them alone.

* A release in the cycle after a group with a checkpoint is accepted finds
  none live. STATUS must read 1, and a flush to the group's checkpoint must
  give the register it wrote the group's tag.
* With one checkpoint live, releases in the cycle a group is accepted and in
  its stage A cycle leave only the group's checkpoint, with the next ID, and a
  flush to it restores from it.
* With two live and a flush to the younger, releases in the flush cycle and
  the two after it free the older checkpoint, then the named one after the
  restore, and then find none while a group accepted after the flush
  allocates.
* At a limit of 3 with three live and groups waiting, six releases in cycles
  with no allocation must each raise ``dec_ready`` in the next cycle, and
  STALL_CHECKPOINTS must rise by exactly the stalls that the rule gives.
  Random releases at limits of 2, 3, 5 and 22 check the counter the same way.

In every run ``dec_ready`` must be high after each cycle in which its three
terms held, with the checkpoint term taken from the bench's live checkpoints.
The tag queues cannot be seen from the ports, so the tag term is taken as
met only 48 cycles after the last group that took a tag, with at least 176
tags of each class free. Cycles near a limit change or an AXI reset, and the
flush cycle and the two after it, are skipped. Each run prints how many cycles
it checked. In the workload and intonly runs that is none, since tags never
settle under a steady stream, so this check does not cover them.

A STATUS read must return the live count of the ``clk`` cycle that ends with
its address handshake, which is the count the bench's model held at the end
of the cycle before. The model restores the count at a flush in F and the
design at the end of F+1, so a read accepted in F+1 must return the count
from before the flush. On the RTL of commit cbc8365 the twelve runs make 421
STATUS reads, and in 154 of them the count changed within the eight cycles
before acceptance that an earlier window check accepted.

Among the release cases, the retire run (seed 4) flushes three times to the
oldest of several live checkpoints, which takes the count from 2 to 1 and
then twice from 3 to 1. One read is accepted in F (edge 167), one in F+1
(edge 183, flush at edge 182) and one in F+2 (edge 201, flush at edge 199).
The run fails if a read is accepted at another edge than the one it is
placed for, or if a flush leaves the count unchanged. The step adds 188
cycles to the retire run, so the later edges of that run quoted in this
section come from the bench before it.

Scratch copies of the RTL, built as sign-off builds the bench, show the
check failing:

* Copies of ``rename_checkpoints.sv`` that change the count at the end of F,
  or that show the restored count on STATUS in F+1, fail the retire run
  alone, at edge 185, where the read accepted at edge 183 returns 1 instead
  of 3. The bench without the step passes all twelve runs on both.
* On the bench before the step, a copy that shows the count a cycle late (an
  extra flop in ``rename_axi_regs.sv``) and one that shows it a cycle early
  (``live_count`` taken from ``live_next``) fail the retire, reset_core,
  reset_axi, reset_both and axi runs, first in the retire run::

     ERROR edge 597: STATUS 0x00001601, expected 0x00001600 for the read accepted at edge 595
     ERROR edge 689: STATUS 0x00001602, expected 0x00001601 for the read accepted at edge 687

  The earlier window check passed all twelve runs on both copies.

The copies are not kept.

On the RTL before the release was applied in its own cycle, the release
cases failed on STATUS, on the restored tags, on ``dec_ready`` after each
release at the limit and on the counter, and the ``reset_core`` and ``axi``
runs failed the ready and STATUS checks; each new check was seen to fail
there or on a broken copy of the bench. The four branches left over were
made to fail in the retire run (seed 4) on scratch copies of commit cbc8365
built with Verilator as sign-off builds the bench, next to a build of the unchanged RTL
and bench that passes that run. With ``dec_ready`` cleared in the cycle after
a flush in a copy of ``rename_unit.sv``, the group after the flush of edge
114 in the third case is taken at edge 116, and the accepted-after-the-flush
check fails at edge 120 as the run's only error.

The other three branches read the bench's own model, which counts the groups
it saw accepted and numbers their checkpoints itself, so an RTL bug can reach
them only after the ID or ``dec_ready`` checks have failed. A copy of
``rename_checkpoints.sv`` whose next ID skips one after a restore fails on the
dispatched IDs from edge 59 and never prints the wrong-ID branch. One whose
limit compare never stalls fails on ``dec_ready`` at edge 236 and stops at
the error limit before the no-stall check. One that drops the second of two
allocations in consecutive cycles fails on a dispatched ID at edge 119 while
the two-live check passes, and it reaches the no-stall check at edge 428,
after 13 other errors.

These three branches were therefore made to fail on copies of the bench. With
the group after the flush in the third case given no checkpoint and only the
flush cycle's release kept, checkpoint 4 stays live where 5 is expected, and
the wrong-ID branch fails first at edge 119. With releases left on in the
case at the limit, three checkpoints are never live at a stall, and the
no-stall check fails first at edge 432 and again in each later round. With a
third writer ahead of the flush in the third case, the two-live check fails
at edge 113 as the only error. The copies are not kept.

The flush run begins with 22 flushes aimed at checkpoint rows that a tile
may have left unwritten because they already held its map. In each, one group
writes all eight registers of tile 0 and takes a checkpoint, and a younger
group writes a register of every tile and takes the next one. The run then
flushes to the older checkpoint and reads every register. The first of these
comes straight after reset. Before each of the other 21, groups that leave
tile 0 alone take and release 24 checkpoints, so the next writer's ID is
three past the previous one and the 22 writers take every ID once. The run
fails if they do not, or if the checkpoints live before and after the flush
are not the two and the one expected. These flushes add about 6,100 cycles,
and the flush run now takes 18,167 cycles and under a second.

Mutants
~~~~~~~

Sign-off plants 30 mutants over all modules and 20 more in control logic.
At the top, with the tiles in RTL, the bench kills all 50 (sign-off on commit
289d923). By the bench alone, the tile's own run kills 30 of 30 and 19 of
20. The survivor is mutant 104, ``|dst_owned`` stuck at 1 in
``tile_touched``. It opens the input register's clock gate for a group that
touches no register of the tile. The loaded fields are then never used,
because ``r_src_owned`` and ``r_dst_owned`` load as zero, so in the unit the
mutant changes only the gate's activity and no port shows it. The input gate
check of the tile's extra bench catches it (see Input gate check below).

On the capture skip branch, the tile's mutant 21 inverts ``r_active`` in the
skip condition of row 21 alone. It survived every run until the flushes to
fresh rows were added to the flush run, which now catches it. The same
flushes catch mutant 95 of the top, which captures into row 20 of tile 5 on
every checkpoint. An earlier version of the new flushes, which changed only
the random sequence of the flushes after them, let mutant 95 survive, while
the version before that caught it, so the random flushes reached that row by
chance. The runs below use the bench of the commit that added these flushes,
with ``-j 4``.

=====================  ============  ============  ===========================================
Run                    All           Control       Survivors
=====================  ============  ============  ===========================================
Tile, before           29 of 30      19 of 20      21, 108
Tile, after            30 of 30      19 of 20      108
Top, before            not run       not run       not run
Top, after             30 of 30      19 of 20      105
=====================  ============  ============  ===========================================

The tile's run before the change is the one given in *Capture skip in the
tile*, section Function and mutants. Survivor 108 is mutant 104 above under a
new number. Survivor 105 holds ``|column_need`` at 1 in the vector free list,
so the start bank turns every cycle as it did before the start bank hold.
That changes which free tag a column gives out, which the interface note
leaves to the unit. We know of no other effect at the ports, but that rests on
reasoning and not on a proof. Sign-off did not prove it equivalent, and it
stays a listed survivor.

The clock gate for the whole free list and the start bank hold left two
survivors in the top's run. Mutant 97 holds the free, pop and refill terms of
the integer list's enable at 1, so that list's clock never stops, and mutant
105 is survivor 105 above. Mutant 97 changes no port, and mutant 105 changes
only which free tags are given out. With the two checks of the testbench
section, ``signoff run signoff/rename_unit.toml --only
lock,design,bench,coverage,mutants -j 3`` catches 30 of 30 and 20 of 20. The
idle run of the extra bench catches mutant 97, with the integer list gate
open in all 1,416 quiet cycles, and the directed run catches mutant 105, whose
start moves three banks for each lone group. Sign-off does not count the
extra bench at a release, and by the bench alone the control draw is 19 of
20, with mutant 97 left.

=====================  ============  ============  ===========================================
Run                    All           Control       Survivors
=====================  ============  ============  ===========================================
List clock, before     30 of 30      18 of 20      97, 105
List clock, after      30 of 30      20 of 20      none (97 by the bench alone)
=====================  ============  ============  ===========================================

Scratch copies of ``rename_free_list.sv`` were built with Verilator as
sign-off builds the bench, with the clock gate model from ``tests/models``.
With ``list_enable`` tied to 1, the workload, idle and intonly runs of the
extra bench fail for both lists at the first quiet cycle, six cycles after
reset. With the start bank turning on every edge of ``clk``, the directed run
fails at the first refill it compares, and so it does with the condition of
the turn held at 1 as in mutant 105. The intonly run passes with both start
bank copies, as expected from the stopped list clock. The copies are not part
of the repository.

A scratch copy of the tile with ``r_active`` inverted in the skip condition
of every row fails the flush run at the first flush after reset, one with it
inverted in row 21 alone fails at the writer that takes ID 21, and one that
captures into row 20 of tile 5 on every checkpoint fails with wrong source
tags in tile 5. With 23 idle checkpoints between writers instead of 24, the
writers take 11 of the 22 IDs and the run fails on that count. The copies
are not kept.

Input gate check
~~~~~~~~~~~~~~~~

The tile's sign-off run on flow commit 2fb5e33 left survivor 108, which is
mutant 104 above under its current number. We added the input gate check of
the Testbench section for it, and ``signoff run signoff/rename_tile.toml
--only lock,design,bench,coverage,mutants -j 4`` on commit 73683db draws the
same 50 mutants as that run and catches all of them. Mutant 108 falls
to the extra bench's intonly run, in which every vector tile's gate opens in
all 1,222 group cycles, none of which holds a register of the tile. The
twelve runs of the bench and the three of the extra bench pass without a
mutant, and lines and branches stay at 100%. The top's run of the same
groups on that commit still passes its twelve runs with 30 of 30 and 20 of
20, and its bench prints a note that the tile gates were not checked.

=====================  ============  ============  ===========================================
Run                    All           Control       Survivors
=====================  ============  ============  ===========================================
Tile, before           30 of 30      19 of 20      108
Tile, after            30 of 30      20 of 20      none (108 by the bench alone)
=====================  ============  ============  ===========================================

Without a mutant, the extra bench's runs see each tile's gate in these
cycles, with no error.

==========  ======================  ======================  ========
Run         Group with a register   Group without one       No group
==========  ======================  ======================  ========
workload    1,190 to 1,204          18 to 32                32
intonly     1,222 (tiles 0 to 3)    1,222 (tiles 4 to 7)    32
directed    428 to 514              271 to 357              671
==========  ======================  ======================  ========

Scratch builds of the extra bench, made as sign-off builds it, show the check
failing. With ``|dst_owned`` replaced by 1 in a copy of the tile, the
workload, intonly and directed runs fail at the first group without a
register of some tile, at edge 18. With the probe pointed at each tile's
result gate, which opens a cycle later, the workload run fails at edge 18,
and with a probe that matches no gate it fails on the count of gates. The
copies are not kept.

The check has these limits.

* It runs in three runs of the RTL. The flush, reset and backpressure runs
  and the netlists do not check the gates. The tree stage splits the input
  gate into several copies, so the probe would not find one gate per tile in
  a netlist after it.
* ``scan_en`` stays low, as in every bench run.
* Sign-off does not count an extra bench at a release, so by the bench alone
  the tile's control draw stays at 19 of 20, with mutant 108 left.

At the tile's own pins the mutant is not free of effects. A random
simulation ran the tile beside a mutated copy in lockstep on the same port
stimulus, with groups, restores, commits and reset pulses of random length,
in three runs of a million cycles for each range of pulse lengths. With
pulses of one to four cycles the results differed in 72 cycles, each after a
pulse of one cycle. With pulses of two to five and of four to seven cycles
they never differed. A one-cycle pulse that meets a valid group of the tile
in R loads that group's results in the reset cycle and clears
``results_held``, so the tile keeps driving them until its next group of its
own, while the mutant loads zeros at the next group whether the group holds
a register of the tile or not. The tile therefore needs ``rst_n`` low for at
least two cycles. The unit holds ``rst_n`` low for at least four cycles
("Rename unit interface", Resets) and its synchronizer passes that length
on, so no tile in the unit sees a shorter pulse. Sign-off's own proof, which
starts from zeros with free inputs at the tile's pins, also reports the
mutant not equivalent. The lockstep simulation was a scratch run and is not
kept.

Root gate check
~~~~~~~~~~~~~~~

Commit c3b98d8 put a clock gate at the root of each tile's clock tree. It
opens for ``class_active`` from the top, a restore, a group in R, held
results, a checkpoint row that does not hold the map, or reset. The top
drives ``class_active`` from its group and commit hold enables, so a tile
wakes for a group or commit of its register class. We test the gate from the
tile rules of the plan and the power intent of the *Rename unit
architecture* (section Power grid and budgets), with these checks in every
run of the probe build. Edges from the fall of the core reset pin to four
cycles after its rise are left out, as for the input gate, except for the
reset rule below.

* Safety. At an edge with the root closed, every gate below it must be
  closed, apart from the checkpoint ID gate. That register and the capture
  flag would load under an ungated clock, but with every row current and no
  group in R they select no row. The stage R flag and the held-results flag
  have no gate of their own. The result gate is closed only while both are
  low, and the stage R flag can load a one only with the input gate open, so
  the gates cover them.
* Need from the ports. The root must be open at the edge that loads a group
  with a register of the tile in a valid slot, at the next edge, which loads
  its results, and at the one after, which clears them. It must be open at
  the edge after a retire with a commit to the tile, at the edge after every
  ``flush_valid``, and at every edge of the core reset (from the fourth edge
  after the pin falls to the second after it rises).
* No wake without a cause. A tile whose root has closed holds still, so until
  it loads a group of its own or a restore it may be open only at an edge
  with a group of its class in D, a commit of its class, or a restore. The
  class of a group is read from its source and destination valids without
  the slot valids, as the top reads it.
* Power runs. No tile may open in the idle run, and no vector tile in the
  intonly run, once the reset is over. This is tighter than the architecture,
  which lets the vector tiles' clocks run for checkpoint capture, but with
  every row at the reset map no capture writes anything.
* A run fails if the probe finds other than one root gate, one checkpoint ID
  gate and 41 gates below the root in a tile.

Each run prints a line per tile for scripts, for example from the intonly run:

.. code-block:: text

   ROOT_GATE run=intonly tile=4 open=0 cycles=1255 open_pct=0.00 wakes_group=0 wakes_commit=0 wakes_restore=0 wakes_class=0

``open_pct`` is the share of checked cycles with the root open. The
``wakes_`` fields count the openings after a closed edge by cause: a group of
the tile, a commit to the tile, a restore, or a group or commit of the class
alone. The figures below come from the root gate bench's runs without a
mutant in the mutant checks of both sign-off configurations on commit
5a51c88 (see below), which agree.

==============  ======  =================  =================
Run             Cycles  Tiles 0 to 3 open  Tiles 4 to 7 open
==============  ======  =================  =================
workload         1,255  99.60%             99.60%
idle             1,419  0%                 0%
intonly          1,255  99.60%             0%
directed         2,013  93.09 to 93.29%    84.70 to 90.26%
flush           18,155  98.68 to 99.97%    99.97%
backpressure     4,193  99.45%             99.45%
exhaust          4,877  99.69%             99.69%
retire           2,197  99.32%             99.32%
reset_core      13,110  95.71%             95.70 to 95.71%
reset_axi        2,735  99.45%             99.45%
reset_both       4,226  99.08%             99.08%
axi              1,205  25.89%             25.89%
==============  ======  =================  =================

In mixed traffic a tile's rows are seldom all current, so its root stays open.
In the workload run the roots are closed only in the five checked cycles
before the first group.

The directed run has two new steps after its disjoint tiles, which cover case
3 of the *Rename unit design review* for the root gate.

* Whole tile sets in turn. Fourteen blocks of 1 to 26 groups, each group with
  a checkpoint, alternate between integer-only and vector-only groups, with up
  to three empty groups between blocks and commits 0 to 8 cycles after
  dispatch. A block of 23 or more groups stops the other set, and the next
  block wakes it. The probe build fails the step if a tile was not woken by a
  group of its own.
* Vector tiles stopped. Sixteen vector groups are followed by a group that
  writes two registers of every vector tile without a checkpoint, then by 66
  integer-only groups that each take a checkpoint, with commits 60 cycles
  after dispatch. Their invalid sources and destinations name vector
  registers, which must not wake the vector tiles. The vector tiles stop
  once their 22 rows hold the map, and the vector commits arrive in stopped
  tiles. A group that reads one register of tile 4 then wakes the other
  vector tiles for its cycle in D only. A flush to the youngest checkpoint
  restores a row captured while the vector tiles were stopped, and every
  register is read back. Last, with commits held,
  another vector writer and 22 integer-only checkpoints stop the vector tiles
  again, and a committed flush must bring back the committed map, which holds
  the commits that arrived while they were stopped. The probe build fails the
  step if the group for tile 4 did not wake the other three, if the flush
  target was captured with a vector tile running, if no commit reached a
  stopped vector tile, or if a vector tile was running when the committed
  flush came.

Sign-off's mutant draws on commit 5a51c88 hold no mutant on the root gate's
enable or on the wake, at either level.
``signoff run signoff/rename_unit.toml --only lock,design,bench,coverage,mutants -j 4``
and ``signoff run signoff/rename_tile.toml --only lock,design,bench,mutants -j 4``
gave these results. On c3b98d8 the tile's mutant check stopped before any
mutant, because the input gate bench's workload run failed without one (see
below). The top's mutant 100 holds ``results_held`` of tile 6 at 1, which
keeps that tile's root open and changes no port. The idle run of the root
gate bench now catches it. Lines and branches stay at 100% at the top.

=====================  ============  ============  ===========================================
Run                    All           Control       Survivors
=====================  ============  ============  ===========================================
Top, c3b98d8           30 of 30      19 of 20      100
Top, 5a51c88           30 of 30      20 of 20      none (18 of 20 by the bench alone)
Tile, c3b98d8          not judged    not judged    the run without a mutant failed
Tile, 5a51c88          30 of 30      20 of 20      none (19 of 20 by the bench alone)
=====================  ============  ============  ===========================================

For a review we drew more sets with ``--only mutants --seed``: seeds 1 to 4
at the tile and 1 to 3 at the top, on commit 901f8bd. The tile's draws held
five mutants of the root gate, and all were caught: ``r_active`` stuck at 0
in its enable (directed run), the OR of its first four terms inverted, its
clock stuck at 0 and its clock inverted (axi run), and its enable stuck at 1
(idle run of the root gate bench). The top's draws held none on the wake.
Its third draw left mutant 4, which takes slot 1's destination register into
the vector class without its valid, so that an integer-only group can wake
stopped vector tiles. The stopped-vector step now sends such groups, and the
same draw on ee2db3d catches mutant 4 in the root gate bench's directed run.

These draws also left survivors away from the root gate. Several concern
what the root gate takes for granted after a core reset, namely that every
checkpoint row and committed entry holds the reset map: a row gate without
its reset term (tile seed 2, top seeds 1 and 3), a committed entry gate
without it (tile seed 3), and the known-zero bit of a row entry stuck at 0
(tile seeds 2 and 3). The reset_core run now ends with 22 rounds that each
write every row of every tile, reset the core, take k + 1 checkpoints with
empty groups, which every tile skips with its clock stopped, and flush to
the last, so that each round restores another row in every tile. It then
commits every register, resets the core and flushes to the committed map at
once. The run grew from 6,321 to 13,411 cycles. The same draws catch all of
these survivors in the reset_core run, tile seed 2 and top seeds 1 and 3 on
commit 35e1095 and tile seed 3 on 5a51c88. Scratch copies of the tile
without the reset term in every row gate, in row 16's alone and in committed
entry 4's alone fail the reset_core run on the scoreboard.

These survivors of the review draws remain, and we have not answered them.

* The restore term of the capture stuck at 0 (tile seed 3). It lets a group
  that reaches R in a restore cycle write the row of the ID it would have
  taken. By our reasoning, not a proof, no live checkpoint names that row and
  it is written again before its next use.
* The skip term of one row of tile 6 stuck at 1 (top seed 1), which only adds
  captures.
* The clock of row 1's gate inverted (tile seed 1). Without delays it
  captures the same data half a cycle early.
* In the top: a vector list push term, an integer bank gate's reset term and
  bit 24 of a stall counter (seed 1), a dispatch queue entry gate's reset
  term (seed 2, drawn on 901f8bd only), and the D register gate's reset term
  held at 1 (seed 3).

To cover the new lines we built scratch copies of the RTL with one term of
the root enable or of the wake changed, and ran all twelve runs of the probe
build on each in Verilator, as sign-off builds the bench. The copies ran with
the bench of commit 901f8bd, and the last one, and the one without
``grp_load`` again, with that of ee2db3d. The last column says whether the
bench's scoreboard reported an error of its own, which is what the bench
without the probe would fail on. The copies are not kept.

=============================================  ==============================  ==========================  ================
Change                                         Runs that fail                  Probe checks that failed    Scoreboard
=============================================  ==============================  ==========================  ================
root without ``class_active``                  all but idle                    safety, group need          every such run
root without ``restore_valid``                 directed                        safety, restore need        directed
root without ``r_active``                      directed, flush, reset_core     safety, results need,       directed,
                                                                               wake cause                  reset_core
root without ``results_held``                  none                            none                        none
root without ``results_held`` and row term     all but workload, idle and      safety, clear need          every such run
                                               intonly
root without the row term                      directed, flush, backpressure,  safety                      directed, flush,
                                               exhaust, retire, three resets                               exhaust, retire
root without ``reset``                         all                             reset                       reset_core
root enable tied to 1                          idle, intonly, directed         power runs, directed steps  none
wake without the group term                    all but idle                    safety, group need          every such run
wake without the commit term                   directed                        safety, commit need,        directed
                                                                               directed steps
wake without ``grp_load``                      directed                        wake cause                  none
wake without ``|commit_valid``                 directed, flush                 wake cause, directed steps  none
commits wake both classes                      intonly, directed               wake cause, power runs      none
groups wake both classes                       intonly, directed, reset_core   wake cause, power runs      none
top reads slot 1's invalid vector destination  directed                        wake cause                  none
=============================================  ==============================  ==========================  ================

The ``results_held`` term cannot be caught. A group in R leaves at most one
of the 22 rows current, so in the cycle after it the row term holds the root
open anyway, and the copy without the term behaves as the RTL does. We show
the clear need failing with both terms removed instead. A scratch probe that
looks for ``u_root_gatex`` fails the workload run on the gate count, and on
the reset, safety and group need checks. The copies are not kept.

The input gate probe sampled its enable at the falling edge of the gate's
clock. With the root gate in the clock path, the cycle that wakes a tile has
no falling edge before the edge that loads the group, so the probe read the
enable of the tile's last open cycle. On c3b98d8 sign-off's mutant check of
the tile therefore failed without a mutant, in the workload run of the input
gate bench at edge 18 in seven tiles::

   ERROR edge 18: u_tile_0 input clock gate enable 0 in a cycle whose group holds a register of the tile

The probe now follows the enable as the latch does, and the same bench
catches the tile's mutant 109 (``|dst_owned`` stuck at 1) in its intonly run.

The root gate checks have these limits.

* They run on the RTL only, with ``scan_en`` low. In a netlist the tree stage
  splits the gates, so the probe would not find one root gate per tile.
* The safety rule reads the RTL's own enables. It shows that a closed root
  hides no load that the RTL would make, not that those enables are right,
  which rests on the scoreboard and the input gate check.
* Whether a capture may be skipped depends on row state that no port shows.
  A lost capture is checked only through the row gates' enables and through
  the flushes to checkpoints taken while tiles were stopped.
* The stale checkpoint ID and capture flag are not compared with what an
  ungated tile would hold. Their safety rests on the argument in the RTL and
  on those flushes.
* Sign-off does not count an extra bench at a release. By the bench alone,
  the copies that only keep tiles running (the enable tied to 1 and the last
  five changes) pass every run, and so does the top's mutant 100.
* Sign-off's gate-level simulation runs the longer directed and reset_core
  runs on the netlists (release 1.0 run), without the probe, so there they
  are checked by the scoreboard alone.

What was run on the final databases
-----------------------------------

The release 1.0 run (``runs/release_1_0_clock_round.rst``, the layout of flow
commit 3c28d78; commit d7f54e6 adds only its ``runs/signoff.csv``) is the
build on which every exit criterion was judged together. ``make signoff
SIGNOFF_FLAGS=--record`` ran sign-off at both levels, the own checks (``make
signoff-checks CHECK_STAGE=6_final``) and ``make reports`` on the same
databases. Sign-off passed at both levels: the tile's 27 checks with setup
+45.15 ps at SS and hold +10.67 ps at FF, the top's 29 with setup +0.23 ps
at SS, hold +4.92 ps at FF in shift mode and +5.15 ps in func, port skew
49.25 ps at SS against 55.55 ps and IR drop 1.325% (VDD) and 1.228% (VSS)
against 1.6%. On its databases:

=================================  ==============================================  =================================
Check                              What it covers                                  Result
=================================  ==============================================  =================================
Sign-off bench, both levels        The twelve runs above in RTL; the tile's        all pass, group rate 100%
                                   sign-off runs the unit's bench with the tile
                                   in each of its eight places, and its extra
                                   benches
Sign-off coverage                  Lines and branches of the RTL, all runs         100% and 100% at each level
                                                                                   (top 360 lines, 131 branches),
                                                                                   by the main bench alone too
Sign-off mutants                   30 drawn over all modules and 20 in control     30 of 30 and 20 of 20 at each
                                   logic, at each level                            level; by the main bench alone
                                                                                   (``--release``) 30 of 30, and
                                                                                   control 19 of 20 at the tile
                                                                                   and 18 of 20 at the top
Sign-off gate-level simulation     The twelve runs on the synthesized and final    all pass at both levels
                                   netlists, from three random start states and
                                   from all ones, without cell delays
Sign-off equivalence, RTL,         The netlists against the RTL and each other,    pass
structure, crossings               latches, loops, clock domain crossings
Scan shift (own)                   Every chain of the final netlists loaded and    tile 2 of 2, top 22 of 22
                                   read back by flop name, in Verilator with the   (26,527 flops)
                                   kit's cells; the top with the tile's netlist
                                   in each place
Four-state reset (own)             Every output known after the minimum reset,     both levels pass
                                   every flop starting at X, in Icarus on the RTL
Flat timing (own)                  Both final netlists and parasitics in one       pass, setup +8.04 ps at SS
                                   graph, SS setup and FF hold, both modes         and hold +5.15 ps at FF (+8.55
                                                                                   and +8.01 ps through a tile's
                                                                                   pins); shift passes
Power ratios (own)                 The workload, idle and intonly runs on the      idle 3.6%, intonly 68.4%
                                   final netlists at TT                            (2.777 and 52.262 of 76.383 mW)
=================================  ==============================================  =================================

The three control mutants that the main bench missed at ``--release`` each
hold a clock gate open, which no port shows: the tile's 109 (``|dst_owned``
stuck at 1 in ``tile_touched``) and the top's 97 (the integer free list's
``list_enable`` terms stuck at 1) and 99 (``u_tile_6.results_held`` stuck at
1). The main bench cannot see them, because it drives and reads the ports
alone. On commit cbc8365, which changes no RTL, bench, design or
configuration file from the release commit, ``signoff run --only
lock,design,bench,coverage,mutants -j 4`` drew the same mutants at each level
and caught all 50 at each with the probe benches. Their failing lines were::

   97   ERROR edge 1431: integer free list clock gate open in 1416 of 1416 quiet cycles
   99   ERROR edge 1431: u_tile_6 root clock gate open in 1419 cycles of the idle run
   109  ERROR edge 18: u_tile_4 input clock gate enable 1 in a cycle whose group holds no register of the tile

Mutant 97 fell to the list gate bench's idle run, 99 to the root gate
bench's idle run and 109 to the input gate bench's intonly run. In the same
run the tile's mutant 107, which ``--release`` set aside as changing only
idle pins, was caught by the root gate bench's retire run. Sign-off does not
count the probe benches at a release, so the release figures stay as above.

The integer-only ratio, which an earlier release run missed at 70.10%
(``runs/release_run.rst``), is within its 70% budget. The other own checks
pass too: an SLVT share of 14.0% in the tile and 12.7% in the whole block,
the tile's placed utilization of 52.98%, and a whole-block IR drop at 1.25
times full load of 2.20% (VDD) and 2.02% (VSS) against 3%, on the steady
full load basis.

Not run, or run only in part:

* The bench does not wrap the stall counters at 2\ :sup:`32` and does not run
  shift mode with ``scan_en`` high; shift is checked by the scan shift check
  on the netlists, which loads and unloads the chains but does not capture.
  No capture pattern and no fault coverage of the scan chains was computed.
* Gate-level simulation runs without cell or wire delays; timing is judged
  by static timing only. The power runs, without delays too, leave glitch
  power out.
* The input gate, list gate and root gate checks run on the RTL only (see
  Mutants, Input gate check and Root gate check).
* ASAP7 has no LVS deck: sign-off traces the GDS's metal and vias to the
  cells' pins, and extracts no device. The top's sign-off traces the tiles to
  their pins and not inside; the tile's own sign-off checks inside.
* Sign-off's DRC runs the kit's deck on a draw of windows: 188 of the top's
  940 and 36 of the tile's 50 in the release 1.0 run; ``--seed`` draws
  others. It does not judge 17 rules (14 in the tile) that stock blocks break
  too, with 132,483 markers at the top.
* The mutants are a draw of 50 a level, not every possible mutant.
* The handed-off netlists are traced for the scan order and checked for
  their ports, but not compared with the GDS beyond sign-off's LVS on the same
  databases (``doc/integration.rst``, Views).

Reference model and cases
-------------------------

The model
~~~~~~~~~

The model in ``model/rename_model.py`` keeps the state that the interface note
makes visible. It holds the speculative and committed maps (an entry is
``{known_zero, tag}``, reset ``{1, 0}``), a free list per class with tags 1 to
511 free after reset, the live checkpoints in age order with the next ID, and
the CONTROL and CHECKPOINT_LIMIT registers. It needs only the standard library.

The bench reports each port event of a cycle to the model and then calls
``clock()``. The model applies the port events at ``clock()`` in the order the
note gives, so the bench may report them in any order. The AXI methods act at
once, so for a read and a write of one register in the same cycle the bench
calls ``axi_read`` first.

=========================  ==================================================================
Method                     Called for
=========================  ==================================================================
``decode(group)``          A group transferred on the decode port in this cycle
``retire(slots, rel)``     The retire port in this cycle, with ``retire_checkpoint``
``flush(committed, c)``    ``flush_valid`` high in this cycle
``check_dispatch(obs)``    A group transferred on the dispatch port, returning the mismatches
``axi_write``              An AXI write accepted in this cycle, returning the response
``axi_read``               An AXI read accepted in this cycle, returning data and response
``reset_core``             The core reset reaching the core registers
``reset_axi``              The AXI reset reaching the AXI registers
``decode_stalled()``       ``dec_valid`` high and ``dec_ready`` low in this cycle
``clock()``                The end of the cycle
=========================  ==================================================================

At the end of a cycle the model writes the commits, frees the returned tags and
releases the oldest checkpoint. It then either applies the flush or renames the
group held in the D register, and finally loads the group accepted in this cycle
into the D register. The model renames a group in the cycle after it is accepted.
This is where it takes tags and a checkpoint, reads the idiom enables and checks
the checkpoint limit.

A flush drops the group in the D register and the group on the decode port. It
marks every renamed group that has not been dispatched as squashed, and then
restores from the named checkpoint or from the committed map. A group
transferred in the flush cycle counts as dispatched before the flush.

The unit chooses the free tags, so the model takes an allocation policy.

* ``"lowest"`` gives the lowest free tag of the class that has been free for at
  least three cycles. The generator and the model tests use it.
* A callable ``policy(tag_class, available, sequence, slot)`` returns the tag
  for one slot. ``ObservedTags`` is such a policy, built from the dispatched
  groups of a trace in dispatch order, so that the bench can replay a run with
  the tags the unit chose.

The model checks every tag that a policy returns. A zero tag, a tag that is not
free, or a tag freed fewer than three cycles earlier is listed as a mismatch of
its group, and so is a checkpoint taken with the live count at the limit. For a
squashed group the model does not compare the source tags, their known-zero
bits or the old tags, since the note leaves them open.

We left these out of the model.

* ``dec_ready`` and the stall causes, which depend on the ready queues. A stall
  counter reads as 0 until the bench reports a stalled cycle with
  ``decode_stalled()``, and as unknown (``None``) after that.
* The latency of a group and the dispatch queue depth.
* AXI handshake timing, reset synchronizer timing and scan.

Case files
~~~~~~~~~~

``tests/cases/gen_cases.py`` writes the directed cases from fixed seeds. Each
file starts with the line ``// generated by tests/cases/gen_cases.py`` and then
holds one group per line for ``$readmemh``, as 80 hex digits (320 bits). A line
whose pad field is ``9'h1FF`` ends the case. Register fields are six bits
``{class, index}``, slot 0 is in the low bits, and source ``s`` of slot ``i`` is
element ``3*i + s``.

====================  =========  =====
Field                 Bits       Width
====================  =========  =====
``dec_slot_valid``    9:0        10
``dec_src_valid``     39:10      30
``dec_src_reg``       219:40     180
``dec_dst_valid``     229:220    10
``dec_dst_reg``       289:230    60
``dec_zero_idiom``    299:290    10
``dec_move_idiom``    309:300    10
``dec_checkpoint``    310        1
pad                   319:311    9
====================  =========  =====

==================  ======  ===========  ==============================================================
Case                Groups  Checkpoints  Content
==================  ======  ===========  ==============================================================
dependent           48      17           Each group's sources read the previous group's destinations
same_register       35      13           Several slots write one register, sources read earlier slots
                                         and their own slot's destination
idioms              37      14           Zero and move hints alone and together, hints without a
                                         destination, hints and fields in invalid slots
disjoint_tiles      60      11           Groups alternating between tiles 0, 2, 5, 7 and 1, 3, 4, 6,
                                         then tile 0 against tile 7, then vector-only and integer-only
==================  ======  ===========  ==============================================================

The generator replays each case through the model with the lowest-free policy
to show that it is legal. One group is accepted every cycle, each group is
dispatched four cycles after it is accepted, and it retires six cycles after
dispatch, releasing its checkpoint then. The replay fails if a class runs out
of free tags or a checkpoint would pass the limit of 22. The most live
checkpoints in any case is 6, and the most tags of one class out of the free
list is 99.

``python3 tests/cases/gen_cases.py`` rewrites the files. With ``--check`` it
compares the committed files with fresh output instead, and returns 1 on any
difference or failed replay.

Tests and results
~~~~~~~~~~~~~~~~~

``python3 -m unittest discover -s model``, run from the top of the repository,
runs one test for each rule of the note, including these.

* A committed flush with a commit to the same register and a checkpoint release
  in the flush cycle
* A checkpoint taken at the limit, with the limit at 22 and lowered below the
  live count
* A flush naming a checkpoint that was released earlier or in the flush cycle
* Tag conservation over a random run of 3,000 groups with checkpoint and
  committed flushes, in which free, mapped and in-flight tags of each class add
  up to 511 after every cycle

=========================================  ============================================
Run                                        Result
=========================================  ============================================
Model tests                                57 tests pass in about 4 s
Model tests, flush applied before commits  3 fail (both flush cases, conservation)
Model tests, sources read after the write  6 fail
``gen_cases.py --check``                   All four cases legal and up to date
``gen_cases.py --check``, one line edited  Returns 1 and names the file
=========================================  ============================================

The two altered models were scratch copies and are not kept. The bench's
directed run replays all four cases through the RTL.
