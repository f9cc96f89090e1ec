Rename unit design review
=========================

The table below keeps the findings of the design review of the plan (1 to 11),
of a second review of the plan (a and b), and of the review of a proposed
change that gave each tile row its own copy of the broadcast by register class
(c to h). Each row gives the failing case,
its severity, the fix now in the plan, the interface or the constraints (or the
reason for none), and the test or run that covers it. Bench runs are named by
their ``+test`` argument. The status column says whether the covering run has
been run and what it gave. The release 1.0 run is the build recorded in
``runs/release_1_0_clock_round.rst``: both levels from a fresh clone, with
the layout of flow commit 3c28d78, sign-off at both levels with
``--record`` (SIGNOFF PASS), the own checks and the reports on the same
databases; commit d7f54e6 adds only its ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1
   :widths: 4 30 9 27 20 10

   * - No.
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
     - Status
   * - 1
     - A commit to r5 and ``flush_committed`` arrive in one cycle. The restore
       copies the committed map before the commit lands, so r5 maps to the tag
       that the commit frees, and that tag is later handed out twice. A release
       in the same cycle can underflow the live count.
     - serious
     - Commits and a release presented with a flush are older and take effect
       first. The committed restore takes the committed map's next-state
       value. No commit follows ``flush_committed`` until the back end has
       restarted.
     - ``flush`` and ``retire`` runs against the bench's scoreboard
     - passes (bench at commit 5b9816a, and every run of the sign-off bench
       in the release 1.0 run, flow commit 3c28d78); closed
   * - 2
     - With the limit at 20 and releases held, the two groups accepted before
       stage A allocates are not counted, so a 21st checkpoint overwrites the
       oldest live row and a later flush restores the wrong map.
     - serious
     - ``dec_ready`` counts the group in the D register and the group that may
       be accepted now at their worst case.
     - ``exhaust`` run, with an assertion that the live count never passes the
       limit, also with the limit register below ``NUM_CHECKPOINTS``
     - passes (bench at commit 5b9816a, and every run of the sign-off bench
       in the release 1.0 run, flow commit 3c28d78); closed
   * - 3
     - A gated tile result register keeps the last tag of a tile that the next
       group does not use, and the OR-merge corrupts another tile's result. A
       gated input register can likewise rewrite an entry after a restore.
     - serious
     - Stage valid bits are not gated. The result register is clocked once more
       after its last valid group and loads zeros.
     - ``directed`` run (groups on disjoint tiles, integer-only after vector
       traffic), and gate-level simulation
     - ``directed`` passes (bench at commit 5b9816a); sign-off's gate-level
       simulation passes all twelve bench runs, ``directed`` among them, on the
       synthesized and final netlists of both levels from three random start
       states and from all ones (release 1.0 run,
       ``runs/release_1_0_clock_round.rst``, flow commit 3c28d78). With the
       tiles' root clock gates, the ``directed`` run's steps for alternating
       integer and vector groups and for flushes to checkpoints taken while
       the vector tiles were stopped pass with the root gate probe (bench at
       commit 5a51c88, ``doc/verification.rst``, Root gate check), and on the
       scoreboard alone in that gate-level simulation, whose bench holds
       them; the probe runs on the RTL only; closed
   * - 4
     - The queue head leaves in the flush cycle with ``dispatch_squashed`` low,
       because the unit sees the flush a cycle later. It executes, or its tags
       leak until the free list runs dry.
     - serious
     - The back end holds ``dispatch_ready`` low while it drives
       ``flush_valid``. ``dispatch_squashed`` may rise while a group waits.
     - ``flush`` run, with an assertion in the testbench's back end
     - passes (bench at commit 5b9816a, and every run of the sign-off bench
       in the release 1.0 run, flow commit 3c28d78); closed
   * - 5
     - Nothing writes a gated map entry during a synchronous reset, so it keeps
       a random tag that the free list also hands out. Gated stage flops leave
       ``dispatch_valid`` unknown.
     - serious
     - Every clock-gate enable is ORed with its domain's synchronized reset.
       Valid bits and pointers are not gated.
     - Four-state reset simulation, and gate-level runs from random start states
     - four-state reset of both levels passes (``make rename_unit-xprop``,
       ``make rename_tile-xprop``, in ``make signoff-checks`` of the release
       1.0 run); sign-off's gate-level simulation from three random start
       states and from all ones passes every bench run on the final netlists
       of both levels (release 1.0 run, flow commit 3c28d78); closed
   * - 6
     - A 45 um spine carries about 1,100 bus bits against about 1,160 usable
       tracks on M4 and M6, 95% before any cell or repeater.
     - serious
     - The spine was first made 55 um (about 1,400 tracks, 80% used), and is
       now 75 um (about 1,900 tracks, 58% used), with the top about
       460 x 190 um.
     - Global route of the top with no overflow, congestion map in runs/
     - the first global routes overflowed (58,120, then 39,153) where synthesis had gathered the tile results into one OR tree in the middle of the spine; with the merge as a column chain the overflow is 10 (runs/rename_unit_merge_chain.rst); at 55 um the spine's horizontal capacity overflowed by 40,234 before repair and the repaired route gave -906.7 ps; at 75 um the global route has no overflow and -82.7 ps before repair, and the detailed route and ECO end with no violations and setup met at every corner (runs/rename_unit_route.rst); the release 1.0 run keeps the second build's global route (no overflow) and detailed route (0 violations, runs/release_1_0_second.rst); its clock round and timing rounds end with 0 violations, and sign-off's routing and DRC pass (runs/release_1_0_clock_round.rst, flow commit 3c28d78); closed
   * - 7
     - The registered ready needs 30 tags of a class at a cycle start. A ready
       queue of 20 never raises ``dec_ready``, and one of 30 refilled into the
       space free at the cycle start halves the group rate.
     - moderate
     - 40 tags per class, holding at least 30 at every cycle start.
     - ``workload`` run printing ``group_rate_pct`` of 100
     - passes, 100% (bench at commit 5b9816a, and the top sign-off's goal
       ``bench_group_rate_pct`` of 100 in the release 1.0 run); closed
   * - 8
     - The zero-idiom enable changes between a group's A and M cycles. A slot
       takes a real tag in A but is marked a zero idiom in M, so the tag is never
       written and its readers wait. An AXI reset alone does the same.
     - moderate
     - The enables are sampled once, in stage A, and the marks travel with the
       group.
     - ``reset_axi`` and ``directed`` runs, checking each mark against its tag
     - passes (bench at commit 5b9816a, and every run of the sign-off bench
       in the release 1.0 run, flow commit 3c28d78); closed
   * - 9
     - A core reset asserts between two ``axi_clk`` edges, and a stall counter
       read is accepted one ``axi_clk`` edge after the core entered reset.
     - moderate
     - An ``axi_clk`` copy of the synchronized core reset holds the AXI ready
       outputs low.
     - ``reset_core`` run, on each phase of ``clk`` against ``axi_clk``, with an
       access in the first cycle after the reset
     - passes (bench at commit 5b9816a, and every run of the sign-off bench
       in the release 1.0 run, flow commit 3c28d78); closed
   * - 10
     - About 5,600 flops and at least 16,000 other cells give the top 22,000 to
       28,000 cells, against an estimate of 16,000.
     - moderate
     - The plan states 24,000 to 28,000 for the top. The locked limits are
       unchanged, and the first synthesis decides.
     - Cell counts of the first synthesis of each level, in runs/
     - tile 15,845 cells and top 31,497 cells at the flow's first synthesis
       (runs/README.rst); routed in the release 1.0 run (flow commit
       3c28d78), the tile holds 17,745 placed cells (1,280 hold buffers) and
       the top 51,195 (38,318 at synthesis, 4,456 hold buffers), 193,155 for
       the block against the planned 176,000 (``doc/plan.rst``, Sizes); the
       earlier builds held 21,545 and 57,359 (229,719) before the hold
       buffers were fixed at their causes; closed, 9.7% over the plan
   * - 11
     - Reported: the clock insertion delay from the south centre to the west
       column leaves no time for ``dec_ready`` within its 720 ps output budget.
     - rejected
     - Port delays count from the mean clock arrival at the port registers, and
       sign-off holds those registers within 5% of the period (55.5 ps) of
       the mean, so the insertion delay cancels.
     - Sign-off clocks and slack checks on the decode ports
     - sign-off's clocks check passes on the routed top of the release 1.0
       run with 49.25 ps at SS against 55.55 ps, 0 of 4,050 port registers
       over (flow commit 3c28d78), and the decode ports' slack passes at
       every corner; closed
   * - a
     - A wrong-path group waits on the decode port with ``dec_ready`` low during
       a flush, is accepted after it and is renamed as right-path.
     - serious
     - Specification: from the cycle after ``flush_valid`` the decoder presents
       only right-path groups and withdraws a waiting wrong-path group.
     - ``flush`` run, a flush during each stall cause
     - passes (bench at commit 5b9816a, and every run of the sign-off bench
       in the release 1.0 run, flow commit 3c28d78); closed
   * - b
     - The synchronous crossings between ``clk`` and ``axi_clk`` assume aligned
       pins, with only 8 ps of hold uncertainty to cover any skew between them.
     - serious
     - A maximum pin skew of 10 ps in the integration notes, added to the
       inter-clock setup and hold uncertainty in both directions in the top's
       functional constraints.
     - Sign-off timing of the top
     - in ``flow/rename_unit/func.sdc`` (40 ps setup, 18 ps hold between the clocks); sign-off's slack check passes in both modes and its crossings check passes (shift mode, which only shifts the chains, not searched) on the routed top of the release 1.0 run (flow commit 3c28d78, ``runs/release_1_0_clock_round.rst``), and flat timing passes across the hierarchy; closed
   * - c
     - The copies by class add about 450 bus bits to the spine, 82% of its usable
       M4 and M6 tracks by the plan's count, and about 97% at the busiest cut
       measured on the shared broadcast.
     - serious
     - Change withdrawn. Its global route detoured to -847.1 ps of setup with
       slews of 2.6 ns at x = 240 um, against -82.7 ps with one shared copy.
     - Global route and spine cuts of both netlists
     - runs/rename_unit_class_broadcast.rst
   * - d
     - The change is not shown to reach 70% of full load in the integer-only
       stream, since it also lowers full-load power.
     - moderate
     - Change withdrawn. The estimate at the tree stage read 76.6% with the
       copies and 76.7% without: the copies saved 3.4 mW in the integer-only
       run and 4.3 mW at full load.
     - Power check on tree-stage databases of both netlists
     - runs/rename_unit_class_broadcast.rst; the change stays withdrawn. The
       tiles' root clock gates (RTL commit c3b98d8) stop the vector tiles'
       trees in the integer-only run (0% open in the root gate bench,
       runs/rename_tile_root_gate.rst). The signed-off top of the release
       1.0 run reads 68.4% integer-only (52.262 of 76.383 mW) against 70%,
       and 3.6% idle (``make signoff-checks``,
       runs/release_1_0_clock_round.rst), where an earlier release run missed at
       70.10% (runs/release_run.rst); closed
   * - e
     - Reported: a tile's gated input register keeps the ownership bits of its
       last group, so an untouched tile reads them again in the next valid
       group, after a flush as well.
     - rejected
     - The tile's stage R valid bit is set only in a cycle that loads the input
       register, and every read, map write and result of stage R is gated by
       it, so stale ownership bits are never used.
     - ``directed`` run (groups on disjoint tiles) and ``flush`` run
     - passes (bench at commit 5b9816a, and every run of the sign-off bench
       in the release 1.0 run, flow commit 3c28d78); closed
   * - f
     - Reported: every tile's result register is clocked in each valid cycle,
       since its enable follows the shared group valid bit.
     - rejected
     - The result register's gate follows the tile's own stage R valid bit and
       the cycle after it, not the shared group valid bit.
     - Power check, vector tiles in the integer-only run
     - 2.6 mW with the copies against 1.6 mW in idle (runs/rename_unit_class_broadcast.rst)
   * - g
     - The gate after the retire register takes from the 253 ps that the
       commit budget leaves for the spine.
     - moderate
     - Moot, as the change was withdrawn.
     - none
     - not run
   * - h
     - The top's cell estimate is not updated for the copies.
     - minor
     - Moot, as the change was withdrawn. The copies added 582 cells.
     - Synthesis count
     - runs/rename_unit_class_broadcast.rst
