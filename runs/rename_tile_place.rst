Tile placement
==============

.. image:: rename_tile_place.png
   :width: 600

``make rename_tile rename_tile-picture`` built the tile from synthesis through
placement and the views, with flow commit 3921ff3 and the tile RTL of commit
46653e5 (22 checkpoints). Every figure below comes from that run, at SS
(0.63 V, 100 C) with the functional SDC: 30 ps setup uncertainty, 5% derates
early and late, ideal clocks and placement parasitics. The report is
``build/rename_tile/reports/3_place.rpt``.

In the picture the checkpoint rows are blue, the speculative map red, the
committed map purple, the input registers orange, the result registers dark
green, clock gates black, buffers light green and other logic grey. The pins
are the ticks along the south edge.

Results
-------

=====================================  ==================
Figure                                 Value
=====================================  ==================
Synthesized cells                      15,845
Synthesized cells, buffers and ties    14,410
aside
Registers, clock gates                 2,578 and 41
Cell area after the scan swap          2,282.0 um2
Die, core                              97.2 x 48.6 um, 95.04 x 46.44 um
Placed cells (taps aside), taps        15,978 and 605
Placed cell area, utilization          2,311.6 um2, 52.4%
SLVT share (placed, synthesized)       14.6%, 22.5%
Setup WNS, TNS                         +98.5 ps, 0
Hold WNS (before the tree)             +11.6 ps
Setup WNS with global-route RC         +80.0 ps
Global-route usage                     35.1%, no overflow
Scan chains                            2 of 1,289 flops
=====================================  ==================

The worst paths all start at tile inputs:

::

  u_input_gate.u_icg/ENA (ICGx2_ASAP7_75t_L)              1042.8  944.3   98.5 (MET)
  g_speculative[4].stored[1]$_SDFF_PN0_/D (SDFHx1_...)    1035.7  931.7  104.0 (MET)
  checkpoint_rows[922]$_DFF_P_/D (register to register)   1039.1  832.4  206.6 (MET)
  res_src_entry[6] (output)                                414.0  157.1  256.9 (MET)

The first is a ``grp_*`` input (667 ps) through the ownership compare with
``tile_id`` and the 40-input OR into the input register's clock gate. The
second is ``restore_checkpoint`` (333 ps) through the 22-to-1 checkpoint
select into the speculative map. The RTL has no long internal path: the worst
register-to-register path has 206.6 ps to spare.

Changes between runs
--------------------

The first placement ran with the 20-checkpoint RTL that was then being written.
It left ``scan_en`` free for the whole stage, so that its net would be buffered.
Repair then strung 15 buffers on it and timed them against ``clk`` at the
functional 555 ps budget, which read -305.9 ps while the functional slack was
+53.3 ps. ``scan_en`` is now freed only for port buffering and repair, and the
timing-driven placement and the report see the functional mode.

Without guidance the speculative entries sat in the middle of the tile, pulled
between the read muxes and the checkpoint capture. They are now held a quarter
of the way up from the pin edge during global placement. A global route of that
placement read the worst path 57 ps slower than the placement estimate, on the
reset's fanout behind a ``BUFx2`` port buffer with 43 loads, so setup is now
repaired to a 100 ps margin. The repair also moved a clock gate to SLVT, and
SLVT clock gates are now barred.

=============================  ======================  =====================
Run                            WNS, placement RC       WNS, global-route RC
=============================  ======================  =====================
20 checkpoints, first          +53.3 ps (functional)   not run
20, entries held               +60.6 ps                +3.8 ps
20, repair to 100 ps margin    +108.3 ps               +40.0 ps
22, final                      +98.5 ps                +80.0 ps
=============================  ======================  =====================

The third row is the repair run on the second row's database in a session of
its own, before it went into the flow.

Failed or unchecked
-------------------

* The early sign-off (``make rename_tile-early``) fails ``sdc`` in both modes:
  the tile's configuration has no ``[[timing.port]]`` entries, so no port delay,
  driver or load has a limit to meet. Lock, placement (taps), exceptions and
  constrained pass. A scratch copy of the configuration with entries that match
  the SDC gave SIGNOFF PARTIAL with nothing failed.
* The flow does not time shift mode. With ``scan_en`` at 1 the clock gates pass
  no edge in OpenSTA, and the report finds 2,965 unclocked endpoints. Sign-off
  times them.
* Hold is not repaired before the clock tree.
* The grid is checked for connectivity only. IR drop is not analyzed yet.
* ``scan_en`` is buffered as a chain of nine ``BUFx24`` (630 ps). That is
  harmless at the 10 ns shift clock, but a tree would be smaller.
* The clock-gate enable paths will lose the gates' own insertion delay once the
  tree is built.
