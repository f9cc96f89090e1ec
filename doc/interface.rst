Rename unit interface
=====================

The rename unit takes one decoded group of up to ten instructions a cycle on the
decode port and returns it, renamed, on the dispatch port. The back end returns
committed and squashed instructions on the retire port and recovers from a
mispredicted branch on the flush port. A 32-bit AXI4-Lite slave holds the idiom
enables, the checkpoint limit and the stall counters. This note gives what is
seen at the ports and registers, fully enough to verify from.

Conventions
-----------

* ``clk`` is the core clock. ``axi_clk`` is ``clk`` divided by two, with rising
  edges aligned at the block pins. Every port except the AXI4-Lite port and the
  scan ports is sampled and driven on the rising edge of ``clk``.
* A transfer on a valid/ready pair happens on a rising edge where both are high.
* An architectural register is six bits, ``{class, index[4:0]}``. Class 0 is
  integer and class 1 is vector.
* A physical tag is nine bits and belongs to the class of the register it maps.
  Tag 0 of each class is the zero tag. A map entry is ``{known_zero, tag}``.
* Vectors are packed by slot, slot 0 in the low bits. Source ``s`` of slot ``i``
  is element ``3*i + s``. Slot 0 is the oldest instruction of a group.

Decode port (west edge)
-----------------------

==================  =====  ===  =====================================================
Port                Width  Dir  Meaning
==================  =====  ===  =====================================================
dec_valid           1      in   A group is presented
dec_ready           1      out  The unit can accept a group; driven from a flop
dec_slot_valid      10     in   Slot holds an instruction
dec_src_valid       30     in   Source is used
dec_src_reg         180    in   Source register, six bits each
dec_dst_valid       10     in   Slot writes a destination register
dec_dst_reg         60     in   Destination register, six bits each
dec_zero_idiom      10     in   Zero-idiom hint (the result is known to be zero)
dec_move_idiom      10     in   Move-idiom hint
dec_checkpoint      1      in   The group ends at a branch that needs a checkpoint
==================  =====  ===  =====================================================

A field of a slot whose ``dec_slot_valid`` is low is ignored, and so is a source
or destination whose valid bit is low. A zero or move hint without a valid
destination is ignored. A group with no valid slot is still a group: it is
renamed, takes a checkpoint if ``dec_checkpoint`` is set, and is dispatched.

``dec_ready`` is high only when the unit can take the worst-case group on top of
every group it already holds: ten tags of one class, one checkpoint and one
dispatch queue entry, counted for the group in the D register and for the group
that may be accepted in the current cycle. Because it comes from a flop, it is
decided in the previous cycle. In particular it is low whenever, in that cycle,
for some slot, the column of a class's ready queue that serves that slot held
fewer than three tags at the start of the cycle, the live checkpoint count at
the end of the cycle, plus one, plus one more if ``dec_ready`` was high in that
cycle, was above the limit, or the dispatch queue at the end of the cycle could
not take every group then between the D register and the queue plus the two
newest. A group that leaves the queue in that cycle counts as gone, so the five
entries of the queue (``QUEUE_DEPTH``) carry one group per cycle while
``dispatch_ready`` stays high. Slot k takes its tag from column k of its class's
ready queue. A column holds four tags and gains at most one a cycle, from the
class's 16 banks of 32 tags (tag bits [8:5]) in turn. While the bank in turn
holds a free tag for every column that needs one, and checkpoint releases and
``dispatch_ready`` keep up, ``dec_ready`` stays high and one group is accepted
every cycle. With most tags of a class in use, or its free tags in a few banks,
``dec_ready`` can be low for tags while some tags of the class are free.

Dispatch port (east edge)
-------------------------

=======================  =====  ===  ================================================
Port                     Width  Dir  Meaning
=======================  =====  ===  ================================================
dispatch_valid           1      out  A renamed group is presented
dispatch_ready           1      in   The back end takes it
dispatch_squashed        1      out  The group is wrong-path (see Flush)
dispatch_slot_valid      10     out  Copy of ``dec_slot_valid``
dispatch_src_tag         270    out  Source tag, nine bits each
dispatch_src_zero        30     out  Source entry's known-zero bit
dispatch_dst_valid       10     out  Slot valid and destination valid
dispatch_dst_tag         90     out  New destination tag (0 for a zero idiom)
dispatch_old_tag         90     out  Tag that the destination mapped before this slot
dispatch_zero_idiom      10     out  Zero idiom taken (hint and enable both set)
dispatch_move_idiom      10     out  Move idiom marked (hint and enable, no zero idiom)
dispatch_checkpoint      1      out  The group took a checkpoint
dispatch_checkpoint_id   5      out  Its checkpoint ID, 0 when it took none
=======================  =====  ===  ================================================

Fields of an invalid slot, source or destination are zero. The payload is stable
while ``dispatch_valid`` is high and ``dispatch_ready`` is low, except that
``dispatch_squashed`` may rise.

Renaming rules
--------------

For each valid slot ``i`` in order:

1. Each valid source reads the entry of its register as left by slots ``0`` to
   ``i-1`` of the same group, or, where none of them writes it, by the
   speculative map. A source that names the slot's own destination reads the
   mapping before the slot.
2. The old tag of a valid destination is the tag of that same entry.
3. If the zero hint and the zero-idiom enable are both set, the destination
   entry becomes ``{1, 0}`` and no tag is taken. Otherwise the slot takes a free
   tag of the destination's class and the entry becomes ``{0, tag}``. A move
   idiom is only marked, and takes a tag like any other destination.
4. Where several slots write one register, the highest slot's entry is left in
   the speculative map.

The unit chooses which free tag a slot gets. A tag given out is nonzero, of the
right class, and neither mapped nor held by any instruction that has not yet
returned it. The idiom enables are sampled once for a group, in stage A.

A group presented in cycle 0 and accepted is on the dispatch port in cycle 4 when
the dispatch queue is empty and ``dispatch_ready`` is high. No group takes more
than five cycles without backpressure.

Checkpoints
-----------

A group with ``dec_checkpoint`` set takes the next checkpoint ID in circular
order over ``0`` to ``NUM_CHECKPOINTS-1`` (``NUM_CHECKPOINTS`` is 22). The checkpoint holds the
speculative map after the group's last valid slot. ``retire_checkpoint`` releases
the oldest checkpoint live at the start of its cycle and is ignored when there
is none. A group's checkpoint is live from the end of the cycle after the group
is accepted. The live count never
exceeds the ``CHECKPOINT_LIMIT`` register, except that a group accepted before a
lowered limit applies to ``dec_ready`` still takes its checkpoint. Lowering the
limit below the live count leaves the live checkpoints intact and only stops new
ones until enough are released.

Retire port (south edge)
------------------------

==================  =====  ===  =====================================================
Port                Width  Dir  Meaning
==================  =====  ===  =====================================================
retire_valid        10     in   Slot returns an instruction
retire_squash       10     in   The instruction was squashed (free only)
retire_reg          60     in   Architectural destination; bit 5 gives the tag class
retire_tag          90     in   Committed entry's tag
retire_zero         10     in   Committed entry's known-zero bit
retire_free_tag     90     in   Tag to free
retire_checkpoint   1      in   Release the oldest live checkpoint
==================  =====  ===  =====================================================

A commit (valid, not squash) writes ``{retire_zero, retire_tag}`` into the
committed map at ``retire_reg`` and frees ``retire_free_tag``. A squash only frees
``retire_free_tag``. A free of tag 0 is dropped. When several commits in one
cycle name one register, the highest slot wins. A freed tag can be given out
again no earlier than three cycles after it is presented. The back end frees
only tags that the unit gave out and that are not yet free, and frees each once.
A slot whose ``retire_valid`` is low is ignored.

Flush port (south edge)
-----------------------

==================  =====  ===  =====================================================
Port                Width  Dir  Meaning
==================  =====  ===  =====================================================
flush_valid         1      in   Recover from a mispredicted branch
flush_committed     1      in   Restore from the committed map
flush_checkpoint    5      in   Checkpoint to restore when ``flush_committed`` is low
==================  =====  ===  =====================================================

``flush_committed`` and ``flush_checkpoint`` are ignored while ``flush_valid``
is low. Let cycle F be a cycle with ``flush_valid`` high.

* The group on the decode port in F is not accepted, whatever ``dec_ready`` is.
  The group accepted at the end of F-1, which is in the D register in F, is
  dropped: it takes no tag and no checkpoint and is never dispatched.
* Every other group that has not left the dispatch port by the end of F is
  wrong-path. It is dispatched with ``dispatch_squashed`` high, and the back end
  returns its new destination tags as squashes. Its source tags, their known-zero bits and
  its old tags are not specified, and the fields of invalid sources and
  destinations are zero as for any group. It writes neither the map nor a checkpoint after F.
* With ``flush_committed`` low and ``flush_checkpoint`` naming a live
  checkpoint, the speculative map is restored from that checkpoint, which stays
  live, and every younger checkpoint is freed. The next checkpoint taken gets
  the ID after it. The back end names only checkpoints of groups that have
  been dispatched.
* With ``flush_committed`` high, or with a checkpoint that is not live
  (including an ID of ``NUM_CHECKPOINTS`` or more), the speculative map is
  restored from the committed map and every checkpoint is freed. The next
  checkpoint ID is left as it was.
* Commits and a checkpoint release presented in F are older than the flush and
  take effect first. A committed restore therefore includes the commits of F,
  and a release in F can make the named checkpoint not live.
* In F the ``dec_ready`` terms count the state before the flush, in which the
  group in the D register holds a dispatch queue entry but no checkpoint, and
  the restore changes the live checkpoint count at the end of F+1.
* The back end holds ``dispatch_ready`` low in every cycle in which it drives
  ``flush_valid``, and presents no commit after a ``flush_committed`` until it
  has restarted. From F+1 the decoder presents only right-path groups, and it
  withdraws a wrong-path group that was waiting on the port with ``dec_ready``
  low.
* Flushes in consecutive cycles are each applied in full, in order.

The restore is complete for the first group accepted after F.

AXI4-Lite port (north edge)
---------------------------

The slave runs on ``axi_clk``. Address bits ``[1:0]`` are ignored. A write is
accepted when ``s_axi_awvalid`` and ``s_axi_wvalid`` are both high.
``s_axi_awready`` and ``s_axi_wready`` rise together for one cycle, in the cycle
after both valids are high with no write response pending. The response follows
one cycle later and is held until ``s_axi_bready``. A read address is
accepted when no read response is pending, and the data follows one cycle later.
Only byte lane 0 is written, and only when ``s_axi_wstrb[0]`` is set.

==========  ==================  ======  ============  ====================================
Address     Register            Access  Reset         Fields
==========  ==================  ======  ============  ====================================
0x00        CONTROL             RW      0x00000003    [0] zero-idiom enable, [1] move-idiom enable
0x04        CHECKPOINT_LIMIT    RW      22            [4:0] live checkpoint limit
0x08        STALL_TAGS          RO      0             cycles stalled for tags
0x0C        STALL_CHECKPOINTS   RO      0             cycles stalled for a checkpoint
0x10        STALL_DISPATCH      RO      0             cycles stalled for the dispatch queue
0x14        STATUS              RO      0x00001600    [4:0] live checkpoints, [12:8] NUM_CHECKPOINTS
==========  ==================  ======  ============  ====================================

* CHECKPOINT_LIMIT takes ``s_axi_wdata[7:0]``. A write of 0 stores 1, and a
  write above 22 stores 22. Unused bits of every register read as 0.
* A stall counter counts the cycles of ``clk`` in which ``dec_valid`` is high and
  ``dec_ready`` low for its cause. A cycle with several causes counts in each.
  A stalled cycle is counted at the end of the next ``clk`` cycle. The counters
  wrap at 2\ :sup:`32` and are cleared by the core reset only.
* A read returns the stall counters and STATUS as they stand in the ``clk``
  cycle that ends with its address handshake.
* Writes to a read-only register are ignored with an OKAY response. An access to
  any other address returns SLVERR, and a read there returns 0.
* A read and a write of one register accepted in the same cycle return the value
  before the write.
* A new CONTROL value applies to groups that reach stage A from the second
  ``clk`` cycle after the write is accepted. A new CHECKPOINT_LIMIT value applies
  to ``dec_ready`` from the third.

Resets
------

``rst_n`` resets the core domain and ``axi_rst_n`` the AXI domain. Both are
asynchronous, active low, and synchronized in their own domain by two flops, so
each takes effect two to three edges of its clock after the pin changes.

===========  ========================  ======================================================
Reset        Minimum length            What it clears
===========  ========================  ======================================================
rst_n        4 cycles of ``clk``       Maps (every register to ``{1, 0}``), free lists (tags 1
                                       to 511 of each class free), checkpoints (none live, next ID 0),
                                       pipeline, dispatch queue, stall counters
axi_rst_n    4 cycles of ``axi_clk``   CONTROL, CHECKPOINT_LIMIT and the AXI handshake state
===========  ========================  ======================================================

* While the core reset is active ``dec_ready`` and ``dispatch_valid`` are low, and
  retire and flush inputs are ignored. ``dec_ready`` rises once the ready queues
  hold enough tags, by the eighth rising edge of ``clk`` after ``rst_n`` rises.
* The AXI side keeps a copy of the synchronized core reset registered on
  ``axi_clk``. While it, or the AXI reset, is active, ``s_axi_awready``,
  ``s_axi_wready`` and ``s_axi_arready`` are low, so no AXI transfer is accepted
  while the logic behind it is in reset. A response already pending completes.
* An AXI reset alone returns CONTROL and CHECKPOINT_LIMIT to their reset values
  and drops any pending response. The core keeps running and uses the reset
  values from the next group that reaches stage A.
* A core reset alone keeps CONTROL and CHECKPOINT_LIMIT.
* ``s_axi_arready`` is high in the first ``axi_clk`` cycle after both resets
  have ended on the AXI side, and a write whose valids were already high is
  accepted in that cycle.

Scan
----

======================  =====  ===  =============================================
Port                    Width  Dir  Meaning
======================  =====  ===  =============================================
scan_en                 1      in   Shift enable and clock-gate test enable
scan_in                 22     in   Chain inputs
scan_out                22     out  Chain outputs
======================  =====  ===  =============================================

In shift mode ``scan_clk`` (10 ns) drives both ``clk`` and ``axi_clk``. Chains 0
to 15 run through the tiles, two each (tile ``t`` holds chains ``2t`` and
``2t+1``). Chains 16 to 20 run through the top's ``clk`` registers and chain 21
through its ``axi_clk`` registers. ASAP7 scan flops have only an inverting
output, so the chain order file that comes with the final netlist gives the
polarity of each bit.
