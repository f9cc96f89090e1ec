Flat timing from the top's own reference
========================================

Both levels' SDCs count their port budgets from ``at_mean_arrival``, the
sign-off helper that names the register nearest the mean clock arrival as
each delay's reference pin. Chip integration needs the budgets without that
helper, and the flat check read the top's SDC through it in a graph that
holds the tiles' registers too. These runs are on the final databases of
flow commit e0d3496 (copied from the build that matches main), in
``/var/cache/ozarkridge-flat-ref``.

Standalone constraints
----------------------

``make rename_tile-sdc`` and ``make rename_unit-sdc`` write
``build/<level>/sdc/<level>_<mode>_<corner>.sdc`` for ``func`` and ``shift`` at
SS, FF and TT (``flow/common/sdc.mk``, ``flow/common/standalone_sdc.tcl``).
One openroad session a file reads the final database, its parasitics and, at
the top, the tile's view of the corner, then the level's SDC as sign-off reads
it, and writes the SDC again with each referenced delay as a number.

How OpenSTA uses a reference pin was read from the tile's reports at SS
before anything was written. The reference register
``res_src_entry[4]$_SDFF_PN0_/CLK`` sees the rising edge at 223.084 ps late and
187.057 ps early:

===========================  =========================================
Delay                        Reference arrival in the check
===========================  =========================================
``-max`` input (500 ps)      723.084, the late arrival plus 500
``-min`` input (0 ps)        187.057, the early arrival
``-max`` output (667 ps)     required 1,334.084 - 30 - 667, the late
                             arrival one period on
``-min`` output (0 ps)       required 187.057 + 8, the early arrival
===========================  =========================================

No reconvergence credit is taken on these paths. A maximum delay is
therefore written as the budget plus the late arrival for an input and less
it for an output, and a minimum delay with the early arrival in the same way.
Sign-off reads the kit's sequential libraries with the clock gates' ``when``
condition on the CLK to GCLK arc dropped. The generator reads copies made in
the same way, since in ``shift`` the gates' SE is held at 1 and the mean
would otherwise leave out every gated register. Its first version read the
kit's files and picked ``r_active`` in the tile's shift mode, where sign-off
picks ``res_src_entry[4]``. Every reference register now matches the one in
sign-off's constraints of the same level, mode and corner.

The same session times the level's SDC and the new file in two modes of one
scene each, on the same parasitics, and compares every port's worst setup
and hold slack. The file is written only when none differs by more than
0.01 ps. "Late, early" is the reference register's arrival for ``clk`` (for
``scan_clk`` in shift) in ps, setup and hold are the worst slack under both
files, a port has two checks, and the last column is the largest difference
in ps:

=====  =====  ======  ==============  ========  ======  ============  ==========
Level  Mode   Corner  Late, early     Setup     Hold    Port checks   Largest
=====  =====  ======  ==============  ========  ======  ============  ==========
tile   func   SS      223.1, 187.1    +25.83    +35.82  1926 of 1930  0.0002
tile   func   FF      136.7, 115.4    +264.61   +9.84   1926 of 1930  0.0001
tile   func   TT      167.1, 140.7    +180.10   +18.74  1926 of 1930  0.0001
tile   shift  SS      223.1, 187.1    +4247.83  +35.82  1926 of 1930  0.0010
tile   shift  FF      136.7, 115.4    +4486.61  +9.84   1926 of 1930  0.0010
tile   shift  TT      167.1, 140.7    +4402.10  +18.74  1926 of 1930  0.0001
unit   func   SS      448.9, 385.0    +7.39     +16.75  2460 of 2534  0.0001
unit   func   FF      290.0, 250.0    +133.64   +7.38   2460 of 2534  0.0002
unit   func   TT      346.9, 298.9    +102.58   +13.69  2460 of 2534  0.0001
unit   shift  SS      448.8, 384.9    +1012.32  +16.67  2460 of 2534  0.0010
unit   shift  FF      289.6, 249.8    +1057.39  +7.38   2460 of 2534  0.0000
unit   shift  TT      347.2, 298.2    +1040.99  +13.69  2460 of 2534  0.0010
=====  =====  ======  ==============  ========  ======  ============  ==========

The func figures are those of sign-off (top setup +7.39 ps, hold +7.38 ps;
tile +25.8 ps, +9.8 ps). The ports without a timed path are the clock pins and
the held, constant and unread ones. ``make sdc-tests`` moves the first ``-max`` input delay of the
tile's func SS file 1 ps later and checks it again:

.. code-block:: text

   failure grp_checkpoint max slack 328.0870 ps referenced, 327.0870 ps standalone
   failure grp_dst_reg[0] max slack 385.7473 ps referenced, 384.7472 ps standalone
   ...
   largest_difference_ps 1.0002 grp_src_reg[58] max
   STANDALONE SDC FAIL: 283 ports differ by more than 0.01 ps

Flat timing
-----------

``make rename_unit-flat-timing`` now reads ``build/rename_unit/sdc/rename_unit_<mode>_<corner>.sdc``
and reports the reference from its header, with the same register's arrival
in the flat graph beside it. Outside test mode a referenced SDC fails, and so
does a header of another corner (``tests/checks/test_flat_timing.py``, one more
case, all seven pass). Before, the reference in the flat graph was
``u_tile_3/checkpoint_rows[1487]`` at SS, a tile register near the mean of all
registers.

==============  =======  ==============================  ==============================
Mode, corner    Judged   Mean of every register          Top's own reference
==============  =======  ==============================  ==============================
func SS         setup    -6.80 ps (1 endpoint), FAIL     -6.80 ps (2 endpoints, TNS
                                                         -10.50 ps), FAIL
func FF         hold     -0.07 ps (2 endpoints), FAIL    +7.38 ps, PASS
shift SS        setup    +1,012.32 ps, PASS              +1,012.32 ps, PASS
shift FF        hold     +7.38 ps, PASS                  +7.38 ps, PASS
func SS         hold     +6.35 ps, not judged            +16.75 ps, not judged
==============  =======  ==============================  ==============================

The first column is main's run of the same databases (``runs/rename_unit_list_gate.rst``).
The reference register's arrival in the flat graph equals the resolved one
(448.89 ps late and 385.02 ps early at SS, 289.95 and 249.95 ps at FF), since
the top's clock tree is the same netlist in both sessions.

The top's own reference is 11.9 ps later at SS and 10.8 ps later at FF than
the mean of every register, so the decode inputs now reach their registers
as late as in sign-off and hold passes. Setup of the input ports is tighter by
the same amount, and ``scan_in[7]``, which runs straight into tile 3's scan
chain, fails at -3.70 ps. Both setup misses at SS are paths into a tile:

.. code-block:: text

   scan_in[7] -> u_tile_3/r_dst_index[25] (flat)
     1004.39 input external delay (555.5 + 448.89)
     1296.43 v u_tile_3/hold5766/A        113.69 ps at the tile pin
     1449.15 v u_tile_3/r_dst_index[25]/SI
     1492.33 ^ u_tile_3/r_dst_index[25]/CLK
       -3.70 slack (VIOLATED)

   scan_in[7] -> u_tile_3/scan_in[1] (through the view)
     1296.32 v u_tile_3/scan_in[1]        113.47 ps at the tile pin
     1313.75 ^ u_tile_3/clk
       54.50 library setup time (-46.19 x 1.18)
       41.94 slack (MET)

Tile views against flat timing
------------------------------

Up to the tile pins the two sessions agree within about 0.1 ps on these paths: the
same launch clock, the same top cells and wires, and the same transition at
the pin (113.5 against 113.7 ps, and 65.9 against 66.3 ps on
``d_dst_reg[59]``'s path into tile 7). The capture clock reaches the tile's
``clk`` pin about 1 ps apart, since the view's pin capacitance differs from the
tile's first clock buffer. The difference is inside the tile. Timed alone
from the pin to the capturing register (a scratch session on the tile's final
database, not kept), the view's arc of -46.19 ps becomes -30.91 ps with the
tile's derates, -5.32 ps with the 113.7 ps transition at the pin and -10.47
ps with the 18.7 ps transition at its ``clk`` pin. The top reads the view's
arc 18% longer, which for a negative arc is -54.50 ps. That leaves 44.0 ps
of the 45.6 ps difference in slack. For ``grp_dst_entry[92]`` of tile 7 the
same steps give -15.57, +1.15, +18.88 and +13.93 ps against -18.37 ps as the
top reads it, 32.3 of 33.2 ps. ``write_timing_model`` ignores derates: a view
written with the tile's 5% derates set had the same arcs to the last digit,
and one written with an 80 ps input transition lengthened the arc of
``grp_dst_entry[92]`` by 19.6 ps.

``make rename_unit-view-margin`` times the top through the view and flat at
SS and FF and compares the worst slack through every tile pin:

.. code-block:: text

   setup at SS, tile inputs: 4544 pins, view minus flat at most 55.81 ps, at least -59.59 ps
     transition 0 to 50 ps: 687 pins, view minus flat 1.20 ps on average, at most 34.65 ps
     transition 50 to 100 ps: 3710 pins, view minus flat 11.07 ps on average, at most 40.92 ps
     transition 100 to 150 ps: 107 pins, view minus flat 17.81 ps on average, at most 48.16 ps
     transition 150 to 200 ps: 34 pins, view minus flat 15.05 ps on average, at most 55.81 ps
     transition 200 to 999 ps: 6 pins, view minus flat 40.87 ps on average, at most 47.88 ps
     249 pins keep less than 60 ps through the view, 2 of them miss flat
        55.81  u_tile_5/scan_in[1]  view 185.70  flat 129.88  slew 194.0
        53.07  u_tile_6/scan_in[1]  view 123.60  flat 70.53  slew 168.2
        51.75  u_tile_4/grp_dst_entry[93]  view 208.78  flat 157.02  slew 199.8
        48.84  u_tile_7/grp_dst_entry[51]  view 92.99  flat 44.14  slew 171.0
        48.16  u_tile_0/grp_checkpoint_id[3]  view 376.37  flat 328.20  slew 139.5
     worst flat inputs:
        33.21  u_tile_7/grp_dst_entry[92]  view 26.41  flat -6.80  slew 66.3
        45.63  u_tile_3/scan_in[1]  view 41.94  flat -3.70  slew 130.1
   ...
   setup at SS, tile outputs: 3136 pins, view minus flat at most 12.08 ps, at least -3.01 ps
   hold at FF, tile inputs: 4544 pins, view minus flat at most 10.92 ps, at least -24.82 ps
   hold at FF, tile outputs: 3136 pins, view minus flat at most 11.45 ps, at least 4.03 ps

Each tile's ``scan_en`` (held by case analysis) and ``tile_id`` pins have no
constrained path. The first run wrote them with infinite slack and the
comparison printed ``nan``; they are now left out, and the comparison stops on
any figure that is not finite, as it did on that run's file.

We state margins rather than change the views. The margins (60 ps of setup
into a tile, 15 ps out of one, 12 ps of hold either way) are derived in the
plan and stated in the integration notes as a limit of the views. Views
that carry the derates and a transition limit would be the better model, but
the derates would have to be timed pin by pin into the Liberty, and the views
and the top's SDC are inputs of every stage of the top, so the change needs a
rebuilt and closed top that this round cannot give. The 1.18 check derate on
the tiles stays for the same reason, although it makes the negative arcs more
optimistic. Its ``get_cells u_tile_*`` also matches the top's buffers
``u_tile_N_clock_buffer``, which have no checks, so that part does nothing.

Open
----

* Flat timing still fails: func SS setup -6.80 ps from ``d_dst_reg[59]`` into
  tile 7 and -3.70 ps from ``scan_in[7]`` into tile 3. Both paths keep less
  than the 60 ps margin through the view, and a top ECO round is needed to
  close them (the fifth round's flat swaps again, or a stronger driver on the
  two tile pins, whose transitions are 66 and 114 ps).
* The standalone files are proven against the flow's extracted parasitics
  (``6_final.spef``), not against the parasitics that sign-off extracts
  afresh. Their reference registers are sign-off's, but their arrivals were
  not compared with sign-off's session.
* The view margins come from one routed top. A top with larger transitions
  at the tile pins can exceed them, by about 0.2 ps for each ps of transition.
