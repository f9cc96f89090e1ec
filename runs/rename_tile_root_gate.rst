Tile root clock gate
====================

The release run's integer-only power read 70.10% of full load
(``runs/release_run.rst``), over the 70% budget, where the clean run had read
69.96%. In the power report of ``runs/rename_unit_power_report.rst`` the
vector tiles drew 1.94 mW in the integer-only run, 1.47 mW of it in their
clock trees up to the leaf gates, which run in every cycle although the
tiles' registers hardly load. The plan expects the vector tiles' clocks to
stay gated in that stream except for checkpoint capture.

Change
------

Commit c3b98d8 put a clock gate at the root of each tile's tree
(``u_root_gate``). It is open while the top's new ``class_active`` input is
set, a restore is asserted, a group is in stage R or its results are still
held, a checkpoint row does not hold the map, or reset is asserted. The top
drives ``class_active`` from the tile's group and commit hold enables, each
qualified by a valid group in D and a valid commit. Why the stale checkpoint
ID register is safe is in ``doc/plan.rst`` (Clock gates).

The flow needed three changes for it:

* The root gate's clock pin sits a whole tree (about 230 ps at SS) ahead of
  the registers, so its enable has that much less time than the leaf gates'.
  Synthesis read ``rst_n`` behind two levels of the placer's reset tree
  (+25.7 ps at the tree stage) and ``restore_valid`` behind the input buffer,
  a repeater and an inverter shared with the map's gates (+11.5 ps on the
  routed tile). The tree stage now takes the reset from the first buffer
  after the pin and gives the restore term an inverter and a buffer of its
  own (commits cebef94, 0700b34 and fccf71e).
* The root gate and its enable added 8.4 um2 of cells, and the floorplan's
  rounding then took one row more, for a die of 4,776.6 um2 against the
  outline goal of 4,750 um2, which sign-off failed. The row count is now
  rounded down (commit b4813a4), and the die stays at 97.2 x 48.6 um.
* The bench's input gate probe read its enable on the falling edge of the
  gated clock, which a woken tile does not have, so the bench with the probe
  failed at its first group. The probe and a new root gate probe are
  described in ``doc/verification.rst`` (Root gate check).

Runs
----

Four tile builds, each in a folder of its own at the pinned thread counts,
with other runs on the machine (the last from the placed database of the
third):

==============================  ================  ================  ================  ================
Figure                          Release run       Flow commit       Flow commit       Flow commit
                                (no root gate)    cebef94           0700b34           fccf71e
==============================  ================  ================  ================  ================
Die                             97.2 x 48.6 um    97.74 x 48.87 um  97.2 x 48.6 um    97.2 x 48.6 um
Placed cells                    17,617            17,743            17,742            17,745
Tree stage, setup WC            +67.19 ps         +58.48 ps         +28.81 ps         +48.76 ps
Routed, before the ECO round    not read          +38.69 / +9.40    not read          +43.37 / +8.61
                                                  ps                                  ps
Final setup SS / hold FF        +5.7 / +10.3 ps   +39.0 / +10.2 ps  +11.5 / +10.7 ps  +45.15 / +10.67
                                                                                      ps
Worst setup path                rst_n to a row    not read          restore_valid to  not read
                                gate's enable                       the root gate
Clock pin slew, TT              27.9 ps           28.7 ps           34.2 ps           29.0 ps
Power, full load (sign-off)     5.557 mW          5.620 mW          5.582 mW          5.577 mW
Sign-off                        PASS              FAIL: goals (die  FAIL: record      PASS, 28 checks
                                                  area), coverage   (setup 11.5 ps
                                                  and mutants       against 48.8 ps,
                                                  (bench probe)     tolerance 22.2
                                                                    ps)
==============================  ================  ================  ================  ================

The builds of 0700b34 and fccf71e were signed off with the bench of commit
0fa1fef and 27cba21, whose probes work with the root gate. On 0700b34 only
the record failed, since its setup slack lay more than 2% of the period from
the clean run's. Commit fccf71e shortens the restore path that set that
slack: its tree stage reads the root gate's enable at +152.8 ps instead of
+27.4 ps on the same placement, and the routed tile signs off with every
check passing, the record among them (``signoff run`` in
``/var/cache/ozarkridge-rgcts2``). Its ECO round stopped once on DRT-1231 at
``checkpoint_rows[1562]/SE`` and routed that net again in its second run, as
the tile's rounds have before.

Top
---

A top was built on the tile of cebef94 (the larger die) at the same commit,
without the stall event guide and the incremental ECO route, to see the top
with the new pin. Its tree stage read +0.85 ps of setup and -0.62 ps of hold
after repair, and its global route -7.11 ps (``u_tile_7/scan_in[1]``) and
+9.51 ps after repair, against -8.87 / +9.32 ps in the clean run. Its
detailed route was stopped by the kernel's out-of-memory killer at 60% of
the first pass, when three other runs shared the machine, and was not run
again.

Power estimate
--------------

The power check (``scripts/power_ratio.py``, bench activity on the netlists
at TT) was run by hand on each top's global route database, with wires
estimated by ``scripts/power_estimate.tcl``, and the routed tile of the same
build, in folders outside the builds. The release run's top and tile give
the same-stage reference:

==============================  ====================  ====================
Figure (mW at TT)               Release run           Root gate top and
                                                      tile of cebef94
==============================  ====================  ====================
Full load                       72.518                74.054
Idle                            4.909 (6.8%)          2.099 (2.8%)
Integer-only                    50.444 (69.6%)        49.871 (67.3%)
Vector tiles, integer-only      1.907                 0.303
Vector tiles, idle              1.663                 0.252
Top's own cells, full load      27.029                28.034
==============================  ====================  ====================

The vector tiles' integer-only power falls by 1.60 mW, and every tile's idle
power by 1.41 mW. The top built here has no stall event guide and is a
different placement, and its own cells draw 1.0 mW more at full load. On the
release run the routed check read 70.10% where this estimate reads 69.6%, so
an estimate at global route read 0.5 points low there.

Not checked
-----------

* No top has been routed or signed off with the root gate, and its power is
  an estimate at global route. The integer-only ratio is not yet known from
  a routed top.
* The tree stage's rewiring expects the structure that synthesis gives now
  (a restore term behind one inverter, a reset term behind buffers) and stops
  the stage with an error if it finds neither.
