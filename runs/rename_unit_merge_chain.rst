Top merge as a column chain
===========================

The first placements of the top overflowed global routing by 58,120, then by
39,153 at a placement density of 0.30 (see the top placement record). The
congestion sat in the middle of the spine, between x = 190 and 270 um, where
the router reported many small overflows on every layer::

  violation type: Horizontal congestion
    srcs: net:res_old_tag\[200\] net:res_old_tag\[201\] ... res_src_entry\[628\] ...
    comment: capacity:22 usage:26 overflow:4
    bbox = (217.1700, 64.9800) - (217.7400, 65.5500) on Layer -

Sorting the nets that cross each vertical line of the spine by their logic
cone showed that the tile results (``res_*``) carried 1,192 nets at x = 180 um
and 1,548 at x = 240 um, against the plan's merge bus of about 400 bits.
Synthesis had balanced each bit's eight-input OR into one tree, which the
placer put near the middle of the spine, so every tile's 390 result bits
travelled there before the merged bus went east to the dispatch queue.

Fix
---

The merge is now written as a west-to-east chain of four column modules
(``rename_merge_column``), each joining the north and the south tile of its
column to the bus from the west, and the synthesis hook keeps those modules
(``keep_hierarchy``), so that the OR trees cannot be rebalanced across columns.
Each column's OR gates then sit under their own two tiles and one merged bus
runs along the spine. The testbench passed all twelve runs on the changed RTL,
and coverage and mutants passed at the top level.

Results
-------

``make rename_unit-congestion`` in a clean clone of commit 7ea3f31, with the
tile views of the tile's placement, at SS with the functional SDC and
placement parasitics. Global routing is the flow's congestion stage (at most
ten rounds), not a routed database.

================================  ===================  ===================
Figure                            Balanced trees       Column chain
================================  ===================  ===================
Synthesized cells (tiles aside)   31,497               32,371
Setup WNS at placement            +15.95 ps            +7.62 ps
Hold WNS before the tree          -7.77 ps             -7.77 ps
Global-route overflow             39,153               10
Nets across x = 240 um, M2/M4/M6  1,104 / 1,047 / 571  775 / 691 / 424
Nets across x = 180 um, M2/M4/M6  857 / 783 / 482      637 / 626 / 297
================================  ===================  ===================

The worst setup path is now the registered ``dec_ready`` output at +7.6 ps,
then the free-list columns behind the flush pin at +13 ps. The remaining
overflow of 10 is spread over M2 to M6 with at most two on a layer.

Not done
--------

* The congestion stage stops after ten rounds with 10 overflows left. A
  detailed route needs none.
* The clock tree, hold repair, detailed routing and sign-off of the top have
  not been run.
