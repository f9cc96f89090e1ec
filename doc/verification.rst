Verification of the rename unit
===============================

We verify ``rename_unit`` with the tiles in RTL, from the *Rename unit
interface* note. The self-checking testbench (``tb/rename_unit_tb.sv``) drives
every port from its own decoder, back end and AXI4-Lite master and checks the
unit from the ports alone, with a scoreboard in SystemVerilog that keeps the
rules of the note. A Python reference model, written from the same note, holds
those rules in executable form, checks the directed decode cases that the
bench replays, and has its own tests. The bench does not call the model, since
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

==================  =====================================================================
Run                 Content
==================  =====================================================================
workload            Ten-wide mixed groups, a checkpoint every group, no backpressure;
                    prints ``FIGURE group_rate_pct`` and gives the power activity
idle                Clocks running, no valid group
intonly             Ten-wide integer-only groups, a checkpoint every group
directed            Dependent groups, same-register writers, idioms, disjoint tiles,
                    latency, and the four case files below
flush               Flushes in every stage and with a full queue, committed flushes with
                    same-cycle commits and release, back-to-back flushes, IDs not live
                    or out of range, a flush during each stall cause with a held
                    wrong-path group withdrawn, a flush to every checkpoint ID
backpressure        Random ``dispatch_ready`` and ``dec_valid`` gaps
exhaust             Tags and checkpoints used up, the limit register at, below and
                    changing under traffic, out-of-range limit writes
retire              Commits and squash frees, frees of the zero tag, several commits to
                    one register, a release with none live
reset_core          Core reset alone in mid-traffic, at minimum length, AXI during it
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

Mutants
~~~~~~~

Sign-off plants 30 mutants over all modules and 20 more in control logic.
At the top, with the tiles in RTL, the bench kills all 50 (sign-off on commit
289d923). The tile's own run on the signed-off tile kills 30 of 30 and 19 of
20. The survivor is mutant 104, ``|dst_owned`` stuck at 1 in
``tile_touched``. It opens the input register's clock gate for a group that
touches no register of the tile. The loaded fields are then never used,
because ``r_src_owned`` and ``r_dst_owned`` load as zero, so the mutant
changes only the gate's activity and no port shows it. A test that catches it
must observe the clock gate, which the bench does not do.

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
