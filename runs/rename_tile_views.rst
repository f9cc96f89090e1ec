Tile timing views with derates, transitions and output wire
===========================================================

The top times its eight tiles through the tile's Liberty views. On the
routed top of flow commit e0d3496 those views read setup into a tile up to
55.81 ps better than flat timing of both netlists, hold into a tile 10.92 ps
better and paths out of a tile 12.08 ps (setup) and 11.45 ps (hold) better
(``runs/rename_unit_flat_reference.rst``). These runs rewrite the views of
the tile of flow commit 69f9537 and time the same top through them. They are
in ``/var/cache/ozarkridge-tile-views``, copied from the flat reference
build. The tile was not rebuilt: main's tile SDC has changed since these
databases were made, so make was run with the final databases marked old
(``make -o``) and the views rule ran on them as they are.

Cause
-----

``write_timing_model`` writes each input check as one value at the session's
input transition, ignores derates and indexes an output's tables by the
whole net's capacitance. A scratch session on the slow corner showed that it
does follow ``set_input_transition`` on the data inputs (100 ps moved the
setup arc of ``grp_dst_entry[92]`` from -15.57 to +6.96 ps) and on ``clk``
(20 ps moved every arc by up to 6.1 ps), but not ``set_clock_transition`` on
a propagated clock (no arc moved). With ``-min`` and ``-max`` transitions on
``clk``, the setup checks take the ``-min`` one.

The top's own derates do reach the tile's clock-to-output arcs. On
``u_tile_0/res_src_entry[15]`` at FF the top read 184.98 ps for a table value
of 194.81 ps, which is 0.95 of it. Those arcs therefore carry no derate.

Fix
---

``flow/rename_tile/views.tcl`` now sets the ``clk`` transitions of
``flow/rename_tile/view_transitions.tcl`` before writing the model, writes
the tile's port figures at zero external delay, and then times every port
again with the tile's 5% derates at each input transition of the index. The
views rule folds each output's wire into the model (``scripts/view_wire.py``)
and ``scripts/view_calibrate.py`` writes the view:

* every input's setup and hold values become tables over
  ``constrained_pin_transition``, with ``max_transition`` at the last point,
* every clock-to-output table is moved onto the tile's own arrival at 3 fF,
  the late one in the slow and typical views and the early one in the fast
  view.

The transitions come from ``scripts/tile_pin_slew.tcl`` (``make
rename_tile-pin-slew``) on the routed top:

.. code-block:: text

   SS clk 8 19.2 u_tile_1/clk 18.3 u_tile_3/clk
   SS grp_dst_entry 800 199.1 u_tile_4/grp_dst_entry[93] 16.0 u_tile_7/grp_dst_entry[25]
   SS grp_load 8 261.8 u_tile_0/grp_load 67.5 u_tile_6/grp_load
   SS scan_in 16 205.5 u_tile_1/scan_in[0] 41.1 u_tile_0/scan_in[0]
   FF grp_load 8 216.2 u_tile_0/grp_load 33.2 u_tile_6/grp_load
   TT grp_load 8 231.0 u_tile_0/grp_load 46.7 u_tile_6/grp_load

The index ends 20% above the largest data transition, rounded up (320 ps at
SS, 260 at FF, 280 at TT). The routed top reads no tile pin over these
limits at any corner (``report_check_types -max_slew -violators`` lists
none). The same report with a 100 ps limit written into the fast view
listed 51 tile pins, so the timer does read the limit.

The last step of the rule reads the view back against the figures it was
written from, and ``make rename_tile-views-compare`` does the same for all
three views:

.. code-block:: text

   arc               worst view - design (ps)  port
   setup                                -0.00  commit_entry[87] at 40 ps
   hold                                  0.00  commit_entry[0] at 0 ps
   clock to output                       0.00  res_src_entry[151]
   16800 arcs checked
   VIEW CALIBRATION PASS at 1 ps

Before the last move, ``scripts/view_compare.py`` read the clock-to-output of
the model 13.09, 6.46 and 8.87 ps early at SS, FF and TT
(``res_src_entry[27]``), and 1.14, 1.01 and 1.06 ps early with the wire
folded (``res_src_entry[29]``). The rest is the delay of the wire itself.

The top's functional SDC no longer takes the tiles' setup checks 18% longer.
Its standalone SDCs were written again from the same top database. The
reference registers and arrivals are unchanged, and the proof session reads
the top's worst setup through the views at SS as -6.81 ps, against +7.39 ps
with the first views and the check derate.

Results
-------

``make rename_unit-view-margin`` on the same top, view less flat, worst
pin, where a positive figure means the view reads the pin better:

======================  =====  ======  ===============  ===============
Paths                   Check  Corner  First views      New views
======================  =====  ======  ===============  ===============
Into a tile             setup  SS      +55.81 ps        +0.56 ps
Out of a tile           setup  SS      +12.08 ps        -1.83 ps
Into a tile             hold   FF      +10.92 ps        +0.66 ps
Out of a tile           hold   FF      +11.45 ps        +9.44 ps
======================  =====  ======  ===============  ===============

.. code-block:: text

   setup at SS, tile inputs: 4544 pins, view minus flat at most 0.56 ps, at least -45.75 ps
     worst flat inputs:
        -0.01  u_tile_7/grp_dst_entry[92]  view -6.82  flat -6.80  slew 66.3
         0.17  u_tile_3/scan_in[1]  view -3.52  flat -3.70  slew 130.1
   setup at SS, tile outputs: 3136 pins, view minus flat at most -1.83 ps, at least -22.96 ps
   hold at FF, tile inputs: 4544 pins, view minus flat at most 0.66 ps, at least -34.47 ps
   hold at FF, tile outputs: 3136 pins, view minus flat at most 9.44 ps, at least -0.05 ps
        9.44  u_tile_6/res_src_entry[15]  view 126.36  flat 116.92  slew 42.0

The margins that the plan and the integration notes state, and that the
comparison counts against, are now 1 ps of setup and hold into a tile, none
of setup out of one and 10 ps of hold out of one. Run again with them, the
comparison counts 4 tile inputs under 1 ps of setup at SS, the two that miss
flat among them, and no other pin under its margin.

``make rename_unit-flat-timing`` does not read the views and gives the same
figures as before: func SS setup -6.80 ps (2 endpoints, FAIL), func FF hold
+7.38 ps, shift SS setup +1,012.32 ps and shift FF hold +7.38 ps.

Not done
--------

* Hold out of a tile still reads up to 9.44 ps better through the fast view.
  The top's timer looks the tile's output up at the whole capacitance of the
  top's net, while flat timing sees the tile's output buffer drive that net
  through its resistance (``res_src_entry[15]`` of tile 0: 18.49 ps flat at
  0.95, against 22.51 ps into the tile's own wire and 3 fF). The same makes
  setup out of a tile read up to 22.96 ps worse. It is stated as a margin.
* The slow and typical views give the late clock-to-output, so hold out of a
  tile at SS and TT can read up to 22.1 and 15.9 ps better than the tile's
  early arrival, and the fast view's early tables read setup out of a tile at
  FF up to 11.6 ps better. Neither is measured on the top, since the
  comparison times setup at SS and hold at FF only.
* The ``clk`` transition in the views is a pair of fixed values, and no limit
  keeps the top's clock at the tile pins between them. A transition 10 ps
  outside them moves an arc by about 3 ps.
* The views were written from the tile of flow commit 69f9537, whose routed
  database this top was built with. The tile rebuilt since with new hold
  budgets (``runs/rename_tile_hold.rst``) gets its own views from the same
  rule, and the top takes them from placement on at its next build. Neither
  the top nor sign-off was run again here.
* The transitions were first read in a direct session through the first
  views. ``make rename_tile-pin-slew``, run afterwards through the new views
  and the new standalone SDCs, gave the same file at every corner.
* ``make checks-tests`` in this build folder passed 55 of 57 tests, the nine
  new ones included. The two scan shift tests that read the placed tile's
  chain file stopped with an error, because the copied folder holds no
  ``3_place.chains``. They were not run elsewhere.
