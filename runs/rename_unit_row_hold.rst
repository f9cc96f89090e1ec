Row hold of the tile broadcast
==============================

Every tile receives the same ``grp_*`` and ``commit_*`` buses from the top.
In the integer-only stream the vector tiles own none of the registers on them,
yet their input buffers, hold buffers, ownership compares and commit select
follow every toggle. We now hold a row's fields at zero at its tiles' pins
whenever the group, or the retire register, holds no register of the row's
class. The change is in ``rtl/rename_unit.sv`` alone, and the tile, its pins
and its build are unchanged.

Change
------

The enables are registered. The class OR in front of the tile pins would not
fit, because the broadcast from the D register to the pins has about 25 ps of
setup slack.

============================  ===================  ============================================
Register (one per tile t)     Clock                Loads
============================  ===================  ============================================
``d_group_hold[t].enable``    ``d_clk`` (with D)   a valid source or destination of class t/4 in
                                                   the ``dec_*`` inputs
``g_commit_hold[t].enable``   ``clk``, reset to 0  a valid, unsquashed retire of class t/4, in
                                                   every cycle with a ``retire_valid`` bit set
============================  ===================  ============================================

At the pins of tile t, ``grp_src_valid``, ``grp_src_reg``, ``grp_dst_valid``,
``grp_dst_reg`` and ``grp_dst_entry`` are ANDed with the group enable, and
``commit_valid``, ``commit_reg`` and ``commit_entry`` with the commit enable.
``grp_valid``, ``grp_load``, ``grp_checkpoint`` and ``grp_checkpoint_id`` stay
shared, so every tile still captures checkpoints.

The tile's function is unchanged. A held tile sees no valid source or
destination, so ``tile_touched`` and ``data_load`` are low exactly when they
were before, because a tile of row c only owns registers of class c. Its input
register is not loaded, ``r_active`` stays low, the output register's extra
cycle follows ``r_active`` as before, and checkpoint capture and the restore
priority depend only on the shared fields. The group enable leaves out the slot
valids to keep the decode inputs' paths short. A stale source of a class in an
invalid slot therefore only costs power. The commit enable holds through
cycles without a retire, like the retire register, so the held commit fields
stay still then.

Each tile has its own enable flops, marked ``keep``, and the gates of each tile
read one shared copy of every field. The flops of the group side sit in a
block named ``d_group_hold`` so that they start placement in the D register's
guide. A ``keep`` on a field that is a register output (``grp_src_reg``,
``grp_dst_reg``) renamed 240 D register flops in the first build and took them
out of that guide, so only the fields that come from logic carry it.

Runs
----

Both runs start from the tile's build of main, which make kept as it was.

======================  ==============================================================
Step                    Command
======================  ==============================================================
Function                ``signoff run signoff/rename_unit.toml --only lock,design,bench``
Top to the clock tree   ``make rename_unit-cts``
Power estimate          ``make rename_unit-power-estimate POWER_ESTIMATE_STAGE=4_cts``
======================  ==============================================================

The baseline is the same estimate on main at e9affbf. The change is commit
aba694e. Its build was made from the same RTL with one comment worded
differently.

Power
-----

These figures are estimates at the clock-tree stage with estimated wires, mW
at TT over the window of 945 cycles. On main the routed top read 77.5%
integer-only, where its own estimate at this stage read 77.1%.

=========================  ==========  ==========
Run                        main        row hold
=========================  ==========  ==========
workload                   69.528      69.626
idle                       5.751       5.850
intonly                    53.611      49.592
idle ratio                 8.3%        8.4%
intonly ratio              77.1%       71.2%
=========================  ==========  ==========

The check printed::

  run           total  internal switching   leakage  of load   pins with activity
  workload     69.626    38.122    30.961    0.5441   100.0%              100.00%
  idle          5.850     3.941     1.226    0.6841     8.4%              100.00%
  intonly      49.592    26.837    22.158    0.5970    71.2%              100.00%
  FAIL intonly power is 71.2% of full load, over the budget of 70%

We split both estimates by place with a copy of the power grouping script that
reads the estimate's netlists, parasitics and activity. Its totals match the
check's within 0.004 mW. The copy is not kept in the repository.

==============  =========================  =========================
Place           main                       row hold
                workload / idle / intonly  workload / idle / intonly
==============  =========================  =========================
Top             25.224 / 2.604 / 22.778    25.439 / 2.703 / 22.302
Tiles 0-3       22.164 / 1.574 / 24.758    22.117 / 1.574 / 24.731
Tiles 4-7       22.140 / 1.573 / 6.076     22.070 / 1.573 / 2.558
==============  =========================  =========================

In the integer-only run, the vector tiles' hold buffers fell from 1.495 to
0.060 mW, their port buffers from 0.990 to 0.013 mW and their logic from
1.125 to 0.259 mW. The 2.558 mW left over their idle 1.573 mW is checkpoint
capture (clock buffers 1.692 mW, flops 0.451 mW). The top's own power fell by
0.48 mW in the integer-only run and rose by 0.22 mW at full load. The 4,400
hold gates draw 1.589 mW at full load and 0.705 mW integer-only.

Full load is unchanged, because every workload group holds both classes. The
budget needs integer-only at or below 48.74 mW at this full load, so the
estimate misses by 0.85 mW. If the routed ratio again reads 0.4 to 0.8 points
above the estimate, the routed top would land near 71.6 to 72.0%.

Timing
------

The figures come from the flow's logs and reports at SS with estimated wires.
Setup WNS and TNS and the hold WNS are in ps.

=====================  =====================  =====================
Stage                  main                   row hold
=====================  =====================  =====================
Placement              +3.61 / 0 / +10.98     -0.42 / -1.08 / +10.98
Trees, before repair   -47.95 / hold -73.86   -99.40 / hold -87.08
Trees, after repair    +19.41 / 0 / +4.01     -32.03 / -216.40 / -36.70
Hold TNS after repair  0                      -3,522.54
Hold buffers added     8,867                  2,800
=====================  =====================  =====================

The setup misses after the trees are the D pins of six group enable flops
(-12 to -17 ps in a two-corner session of the tree database) and three
``u_axi_regs.stall_event`` flops (-16 to -25 ps, from ``dec_valid``). Global
placement started the enable flops in the D register's guide, but the
timing-driven pass moved those of tiles 1 to 3 and 5 to 7 to x = 134 to
150 um, toward their 550 gates, while the class OR stays at the decode pins on
the west edge. Hold repair then stopped at -39.1 ps with "Unable to repair all
hold checks within margin". Every failing hold endpoint is a D register bit
whose input also feeds the class OR (the class bits and ``dec_src_valid``), so
a hold buffer there would lengthen the failing setup paths.

In a first build, without the ``d_`` prefix and with the renamed D register
outside its guide, the enable flops sat beside the tiles and the top read
-72.88 ps setup and -68.04 ps hold after repair. The enable's input path cannot
reach the tiles.

The same two-corner session read these worst setup slacks at the tile pins:

===================  ======  ========
Pins                 main    row hold
===================  ======  ========
``grp_src_reg``      57.3    24.1
``grp_src_valid``    55.6    23.5
``grp_dst_reg``      62.8    24.5
``grp_dst_valid``    68.7    26.7
``grp_dst_entry``    33.1    25.4
``commit_reg``       25.6    22.4
``commit_valid``     90.0    23.3
``commit_entry``     245.5   105.4
===================  ======  ========

Synthesis and the merge check
-----------------------------

The top's own cells after synthesis rose from 32,371 to 37,715 (registers
5,712 to 5,728). After the clock tree the design holds 224,392 cells with the
tile's netlist in its eight places, against 220,049 on main.

We checked in ``build/rename_unit/results/1_synth.v`` that every one of the
4,400 held pins of the eight tiles is driven by a gate whose enable input
traces, through buffers and inverters only, to that tile's own flop and no
other, and whose other input is one net shared by the same pin of all eight
tiles, driven by eight distinct gates. All 4,400 pins passed, with 16 enable
flops. The clock-tree netlist that the estimate wrote passed the same check.
The check failed on main's netlist (4,400 pins, no enable flops). We also
synthesized the change without the flops' ``keep``. Synthesis then left four
enable flops, one per row and side, and the check failed on 3,890 pins. The
checking script is not kept in the repository.

Not checked
-----------

* The top misses setup (-32.03 ps) and hold (-36.70 ps) after the clock tree,
  so the change is not ready for routing. Keeping the group enable flops
  beside the D register would need a placement constraint in the flow, which
  was not tried.
* The integer-only ratio misses 70% at the estimate (71.2%).
* No global or detailed route was run, so there is no routed power or timing.
* Coverage and mutants were not run. The bench passed 16 of 16 items, and the
  gate-level simulation of the power estimate passed the bench in its three
  runs. Swapping the class of either enable, in an earlier version of the
  change with the same logic, made the bench fail.
* Flat timing, scan shift, the four-state reset check and the Vt share were
  not run on this build.
