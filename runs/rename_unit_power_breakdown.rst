Routed power by place and kind of cell
======================================

The integer-only run reads 77.4% of full load on the routed design, against
the specification's 70%. To see what the budget leaves room for, we split the
routed power of each bench run by place (top, integer tiles 0 to 3, vector
tiles 4 to 7) and kind of cell. ``make rename_unit-power-groups``
(``scripts/power_groups.tcl``) reads the activity that ``make
rename_unit-power`` left, with the same netlists, parasitics, constraints and
TT Liberty, and its totals equal the power check's to 0.01 mW.

Run
---

Routed top of commit 8fb0689 and routed tile of commit 82748ae, with the bench
activity of the power check on those netlists. Power in mW at TT over the
window of 945 cycles.

==============  ================  ========  ======  =======
Place           Kind              workload  idle    intonly
==============  ================  ========  ======  =======
top             logic             16.415    0.594   14.754
top             clock buffers     4.852     1.829   4.505
top             flops             4.559     0.617   4.147
top             hold buffers      1.673     0.015   1.512
top             clock gates       0.124     0.027   0.098
integer tiles   logic             10.103    0.183   11.756
integer tiles   flops             5.154     0.044   5.721
integer tiles   clock buffers     4.738     1.418   4.992
integer tiles   hold buffers      2.094     0.029   2.248
integer tiles   port buffers      1.412     0.005   1.495
integer tiles   clock gates       0.176     0.062   0.198
vector tiles    logic             10.060    0.183   1.145
vector tiles    flops             5.138     0.044   0.689
vector tiles    clock buffers     4.731     1.418   1.974
vector tiles    hold buffers      2.096     0.029   1.577
vector tiles    port buffers      1.429     0.005   1.063
vector tiles    clock gates       0.176     0.062   0.085
total                             74.930    6.564   57.960
==============  ================  ========  ======  =======

What it shows
-------------

* The top and the integer tiles draw 51.43 mW in the integer-only run, which
  is 68.6% of full load by themselves. With the vector tiles at their idle
  power (1.74 mW) the ratio would be 71.0%, so quieting the vector row alone
  cannot meet 70%.
* The integer tiles draw 3.0 mW more in the integer-only run than at full
  load, since they take every rename, and the top only 2.6 mW less.
* In the integer-only run the vector tiles still spend 1.58 mW in hold
  buffers and 1.06 mW in input buffers. Both sit on the broadcast inputs,
  which toggle as at full load. Gating the fields at the tile pins would save
  most of the hold-buffer and logic share (about 2.7 mW), which brings the
  ratio to about 73.8%.
* Hold buffers draw 5.9 mW at full load (8% of it) in 53,832 cells, 1.67 mW
  of it at the top.

Meeting 70% therefore needs the vector row near its idle power and, in
addition, a share of the power that both runs spend to move into the vector
row or disappear. One route is a second copy of the broadcast for the vector
row, held still whenever a group has no vector register. Full load would keep
its power and gain the second trunk's wires, and the vector row would idle in
the integer-only run. The copies by class that were tried earlier
(``rename_unit_class_broadcast.rst``) held fields by class within each group,
which lowered full load as well, and their second trunk detoured the global
route. Neither change has been made.

On the fourth ECO round
-----------------------

``make rename_unit-power-groups`` on the routed top of flow commit e98d013
(fourth ECO round; tile unchanged) gives the same split within 0.2 mW at
each place: full load 75.212 mW, idle 6.559 mW, integer-only 58.273 mW. The
top and the integer tiles draw 51.743 mW in the integer-only run, 68.8% of
full load, and with the vector tiles at their idle 1.741 mW the ratio would
be 71.1%. The top's hold buffers (13,935 cells) draw 1.770 mW at full load
and its own logic 16.264 mW.

Not checked
-----------

* The split by kind goes by instance names. A clock buffer whose name
  matches none of the tree's patterns counts as logic, and the number of
  such buffers was not counted.
* The figures are for the routed designs of commits 8fb0689 and e98d013 only.
