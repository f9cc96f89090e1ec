Incremental ECO route of the top
================================

Every incremental detailed route of the top had stopped on DRT-1231 (a pin
without an access point) at the SE pin of a scan flop, on a net that the ECO
had not touched, so the first ECO round routed the whole top again. In the
release run (``runs/release_run.rst``) the repair read +10.38 ps of setup
and +8.0 ps of hold on the old wires, and sign-off read -8.92 ps and -2.18
ps after the whole route. The runs below are on a copy of the release run's
build (``/var/cache/ozarkridge-ecoroute``, stages equal to commit e73086b),
from its routed database on.

Cause
-----

The SE pin of ``SDFHx1`` is an M2 bar across the cell (0.211 to 1.229 um),
with the pin's M1 and V1 at both ends. Most pins of the kit's cells are on
M1 and are reached through a via at an access point, but wires on M2, the
lowest routing layer, can run onto this bar directly. The detailed router
works in boxes of 7 x 7 gcells (3.99 um here), and a wire that crosses the
edge of a box is cut there. We looked at seven stops on record, with each
build's routed database, the pin's cell and the net's wires around it:

====================================================  =====  =====  ================================
Pin (``/SE``)                                         Level  Pass   Net's M2 wire at the bar
====================================================  =====  =====  ================================
``u_int_free.g_column[0].entry[3][0]``, release run   top    3      from the east, ends on an edge
                                                                    29 nm inside the east end
``u_vec_free.g_bank[13].free_bits[2]``, clean run     top    3      from the west, ends on an edge
                                                                    11 nm inside the west end
``u_int_free.g_bank[14].free_bits[3]``, clean run     top    3      from the west, 5 nm inside
``u_int_free.g_column[9].entry[0][7]``, clean run     top    3      from the east, 5 nm inside
``res_src_entry[207]``, release run                   tile   1      from the east, 29 nm inside
``r_dst_entry[69]``, clean run                        tile   1      from the east, 5 nm inside
``res_src_entry[100]``, ``ozarkridge-power``          tile   1      from the west, 17 nm inside
====================================================  =====  =====  ================================

In every case the wire's M2 segment ends exactly on a box edge that lies on
the bar, and the route stopped in the pass whose boxes have that edge. The
first pass's edges lie at multiples of 7 gcells and the third pass's 5
gcells earlier, which is where each edge above falls. The whole route that
left the wire had run the same passes, so an ECO route meets the same edges,
and the router reports the pin without an access point once that pass rips
the net up. We did not read the router's source to see why. Nets routed in
the same session never stopped like this, in any whole route of either
level. Of the 5,728 SE pins (147 nets) of the release run's first-round
database, about 1,460 have a box edge of each of the first three passes on
the bar, and 4 to 11 a pass have it 29 nm inside the east end, as at its
stop. Routing one stopped pin's net again only moved the stop to the next
such pin, which is why the retry in ``unit.mk`` could not get the top
through, while the tile (2,600 SE pins) got through with one retry in each
build.

Fix
---

``eco_route`` now destroys the wires of every net on an ``SDF*`` cell's SE
pin before the route, beside the nets of the changed cells and their
neighbours, so that the router routes the whole scan enable tree's leaf nets
in its own session. Round 1 no longer sets ``ECO_FULL_ROUTE``, and the retry
on DRT-1231 (``unit.mk``, ``5_3_eco.access``) stays for pins of other kinds.
The router also writes its violations after each pass
(``-drc_report_iter_step 1``). A second incremental round now repairs on
the first round's new wires (commit c93a148, below).

Round 1, incremental
--------------------

``make rename_unit-eco`` and ``make rename_unit`` on commit 922440e. Up to
the route, the round's log is the release run's line for line: two hold
buffers out, 25 slew buffers, 99 cells resized and two pin swaps for setup
(+10.38 ps at WC on the old wires), 36 hold buffers (+8.0 ps at BC), 147
cells changed. The route then ran once, with no DRT-1231:

.. code-block:: text

   [INFO FLW-0014] Routing 131 scan enable nets again.
   [INFO FLW-0008] Changed 147 cells, routing 813 nets again.
   [INFO DRT-0199]   Number of violations = 7580.
   [INFO DRT-0199]   Number of violations = 1032.
   [INFO DRT-0199]   Number of violations = 737.
   [INFO DRT-0199]   Number of violations = 6.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.

After the second and the third pass, 319 of the violations were metal
spacing between the rails and wires at clock buffer inputs (232 on M2, 87 on
M1), mostly on nets that the round had not destroyed. The fourth pass routed
those nets again and cleared them. The release run's second round read 104
and 309 metal spacing violations on M1 and M2 after two passes. No report of
them was kept, so whether they were the same is not known.

Why the repaired paths moved
----------------------------

The incremental route kept 51,752 nets' wires, and still the round's worst
setup moved as far as with the whole route. The repair times the routed top
on the detailed route's SPEF, and two kinds of edit move pins that the old
parasitics do not hold:

* A pin swap. The setup repair moved ``net33971`` from input C of
  ``_44389_`` (upsized to ``AND3x4``) to input B. The SPEF has no node for
  B, so the repair saw no wire there: 0.00 ps of wire delay and 59.9 ps of
  slew at B, where the routed net gives 62.0 ps and 188.6 ps. The path from
  ``flush_valid`` to ``u_int_free.g_column[9].entry[1][1]/D`` through that
  pin read +76.3 ps at WC on the repaired database with the old SPEF (a
  probe that ran the repair again and wrote its database), and -12.64 ps
  after the route.
  Round 2 swapped the net back to C, with the same effect in its own view
  (+9.43 ps), and the endpoint read -17.16 ps at SS after its route. The
  flat round's SLVT swaps on that path closed both.
* A load split. The slew repair moved nine of the ten loads of
  ``g_retire[5].free_q[6]``'s output to a new buffer (``load_slew43196``).
  The net kept its old parasitics, 20.4 fF for ten loads, so the scan input
  that it still drives read +35.0 ps of hold, and after the route, with
  4.0 fF, it read -2.15 ps. Round 2 saw it on the new wires and added one
  hold buffer.

We tried reading placement estimates before the SPEF, so that the resizer
could estimate the nets that it changes. The repair then stopped with
EST-0104 (inconsistent parasitics state) after the hold buffers were taken
out, so round 2 stands in for it. ``repair_timing -skip_pin_swap`` in both
rounds would remove the first kind, and was not run.

Round 2
-------

The second round of commit 7fb2077, taken out in edd64a4 when its route
stopped on DRT-1231, is back in ``unit.mk`` (commit c93a148) and ran on
round 1's database with ``make rename_unit-eco``. Its repair read -10.08 ps
at WC on round 1's wires (18 endpoints) and made two pin swaps (+9.43 ps),
fixed two slews and added one hold buffer (+5 ps margin). It changed 3 cells
and routed 157 nets again (145 scan enable nets), once, with no DRT-1231
(2,986, 600, 371, 3 and 0 violations). ``signoff run ... --only slack``
(458 s) then gave PASS, 30 of 30 items:

.. code-block:: text

   PASS  slack        30 of 30 items passed, 458 s
   figures: period_ns=1.111 setup_slack_ns=0.002901 hold_slack_ns=0.007487

Results
-------

=======================================  ====================  ====================  ====================
Figure                                   Release run, whole    Round 1,              Round 2,
                                         route                 incremental           incremental
=======================================  ====================  ====================  ====================
Nets routed again                        52,983 (all)          813                   157
Nets whose wires changed                 28,370 of 52,922      1,170 of 52,922       347 of 52,983
                                                               (168 clock nets)      (101 clock nets)
Detailed route                           61.9 min, 8 passes    50.3 min, 7 passes    39.8 min, 5 passes
Round, repair and route                  about 66 min          55 min                44 min
Stand-alone SDC before the flat round,   -11.67 / -2.18 ps     -12.64 / -2.15 ps     -17.16 / +7.99 ps
SS setup / FF hold
Flat round                               4 swaps, -8.92 ps     3 swaps, +1.94 ps     5 swaps, +2.90 ps
Final report, WC setup / BC hold         -8.9 / -2.2 ps        +1.9 / -2.1 ps        +2.9 / +8.0 ps
Sign-off slack, SS setup / FF hold       -8.92 / -2.18 ps      +1.94 / -2.15 ps      +2.90 / +7.49 ps
=======================================  ====================  ====================  ====================

Sign-off on round 1 alone is ``signoff run signoff/rename_unit.toml --only
slack`` (375 s): SIGNOFF FAIL, 28 of 30 items, on one endpoint in both
modes:

.. code-block:: text

   fail hold/func/FF: -0.002145 ns (at least 0), g_retire[5].free_q[6]$_DFF_P_/QN
     to g_retire[2].entry_q[9]$_DFF_P_/SI; 1 of 16074 endpoints miss
   figures: period_ns=1.111 setup_slack_ns=0.001938 hold_slack_ns=-0.002145

The whole sign-off, ``signoff run signoff/rename_unit.toml`` on round 2's
database (3,420 s), passed 28 checks, routing, DRC, LVS, slack, clocks,
electrical and IR among them. It failed levels and record, because this
build has no sign-off run of the tile under ``build/signoff``: levels finds
no run of the tile's own on its GDS, and power without the tiles' runs read
28.071 mW against the recorded 72.231 mW.

.. code-block:: text

   FAIL  levels       0 of 1 items passed, 0 s
           fail rename_tile: no run of its own has judged this GDS; see 'signoff help levels'
   FAIL  record       16 of 17 items passed, 0 s
           fail power_mw: 28.071, recorded as 72.231 (within 1.44)
   SIGNOFF FAIL rename_unit (not signed off): 28 passed; failed: levels, record;
     not applicable: frozen, antenna, rebuilt, faults

Not checked
-----------

* The tile's sign-off was not run in this build, so levels and the top's
  power with the tiles were not judged, and ``make release`` was not run.

* The retry on DRT-1231 did not run, since nothing stopped, so it was not
  seen to work again after this change.
* Neither round was run twice, so their repeatability at eight threads is
  not shown. The cause of the stops is read from the positions of seven of
  them, not from the router's source.
* The tile's ECO round is unchanged and still needs its retry.
* The comment on the scan enable nets in ``eco_route.tcl`` was reworded after
  both runs (commit of this record). The text is in the rounds' stamps, so
  ``make`` on that commit routes both rounds again.
