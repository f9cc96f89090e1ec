Repeatability of the flow
=========================

Two runs of a stage from the same input database, with the same scripts,
settings and thread count, should give the same result, so that a rebuild
lands on the recorded figures and a change can be judged against them. The
top's route record reports two global-route runs that differed. We ran every
stage of both levels that a clean build passes through a second time, except
the top's detailed route and most of its ECO rounds, and compared the results
with those of the build of main at 56b7a1f.

Method
------

Each stage was run from a byte-identical copy of its input files, in a folder
of its own, with the script, environment and thread count of its make rule
(four threads, eight for the detailed route and the ECO). The inputs of every
stage of that build matched their stamps, so both runs had the same inputs.
Results were compared with ``cmp``, and logs with ``diff`` after dropping run
times. The machine was shared and loaded (load average 9 to 23) during the
second runs, while the first runs were made by ``make`` in that build.

Top global route
----------------

Both runs of ``flow/rename_unit/grt.tcl`` from ``4_cts.odb`` (sha256
``9ba08d77...``) wrote the same ``5_1_grt.odb`` (67,266,994 bytes, sha256
``3f5cda97...``), and the DEFs written from the two databases are equal as
well (22,413,397 bytes, sha256 ``74577d35...``, 58,023 components). The logs
differ only in their run times (the first route took 2:58 in the first run
and 2:29 in the second, whose whole stage took 19.5 minutes). Every figure is
therefore the same in both runs:

=========================================  ===============================
Figure                                     Both runs
=========================================  ===============================
Overflow after route                       0 on every layer
Wire length                                1,154,660 um, 54,532 nets
Setup WNS / TNS before repair              -80.76 / -3,529.78 ps
Hold WNS / TNS before repair               -32.51 / -8,082.73 ps
Clock edits                                4 leaf buffers moved, no split
Slew repair                                94 buffers on 48 nets
Setup repair                               43 buffers, 463 resized,
                                           2 clones, 12 pin swaps
Hold repair                                2,394 endpoints, 1,875 buffers
Second setup repair                        5 buffers, 69 resized,
                                           5 pin swaps
Setup WNS / TNS after repair               -40.71 / -137.63 ps
Hold WNS / TNS after repair                +7.20 / 0 ps
=========================================  ===============================

The hold buffer count is taken from the DEFs (10,806 instances named
``hold`` against 8,931 in ``4_cts.odb``), because the resizer's summary line
(RSZ-0032) reads "Inserted 1 hold buffers" for this repair.

A third run, at one thread, is described under Thread count, and a fourth,
by ``make rename_unit-grt``, under Digests in the global-route log.

Other stages
------------

=====================  ======  =======  ==============================================
Stage                  Level   Threads  Second run against the first
=====================  ======  =======  ==============================================
Synthesis              both    4        Databases equal (tile). Netlists and RTLIL
                                        equal apart from the ``src`` attributes, which
                                        name the checkout's path
Floorplan, pins, grid  both    4        Equal, ``power_sources.toml`` included; the
                                        top's floorplan from either netlist is equal
Placement              both    4        Both databases and the scan chains equal
Placement report       tile    4        Equal apart from the line naming the database
Clock tree             both    4        Equal (the tile's by chance: see The
                                        tile's tree stage does not repeat)
Global route           both    4        Equal
Detailed route         tile    8        Equal, DRC report included (48.5 minutes)
Extraction             both    4        SPEF equal apart from its ``*DATE`` line
ECO                    tile    8        Equal, DRC report and access file included
                                        (27.7 minutes)
Fifth ECO round        top     4        Netlist, swap list and database equal
Finish                 both    4        Database, DEF and netlist equal, SPEF apart
                                        from its ``*DATE`` line
Views                  tile    4        Abstract and the three timing views equal
Stream                 both    1        GDS equal apart from the dates of its library
                                        and structure records (118 in the tile, 159
                                        in the top)
Final report, WC       both    4        Equal apart from the line naming the database
=====================  ======  =======  ==============================================

The top's detailed route (65 minutes, 25 GB) and its ECO rounds 1 to 4 and 6
to 9 (35 to 40 minutes and up to 28 GB each) were not run again, since the
shared machine did not have the memory free. Their router is the one that
repeated on the tile at the same eight threads.

Thread count
------------

The stages tried do not depend on the thread count either. The tile's clock
tree and global route gave the same databases at one, four and eight threads,
and the top's placement, tree stage and global route gave the same databases
at one thread as at four:

==============  ==================  ==================
Top stage       Four threads        One thread
==============  ==================  ==================
Placement       2.4 minutes         3.0 minutes
Clock tree      6.1 minutes         9.3 minutes
Global route    19.5 minutes        22.3 minutes
==============  ==================  ==================

The first global route itself took 2:13 on one thread against 2:29 and 2:58
on four. The detailed router was not tried at other counts.

First difference in the earlier record
--------------------------------------

We could not reproduce the difference that the route record reports. Its two
runs already differed at the first report after ``global_route``, before any
repair, with equal setup WNS (-82.7 ps) but TNS of -5,574 and -5,432 ps.
Today the tree stage and the global route both repeat exactly, and
``flow/rename_unit/cts.tcl`` has not changed since those runs. The second run
followed a change to ``flow/rename_unit/clock.tcl``, which the tree stage
reads, so ``make`` built the tree stage again before it. The most likely
cause is that another input of the tree stage, such as the tile's views, had
changed between the two runs. No digest of the inputs was kept, so this
could not be confirmed, and a race inside the tools that shows only now and
then cannot be ruled out by a few runs. The record's hold row (1,875 found
against 1,519 inserted) also compares endpoints with buffers.

No setting of the tools was changed, since nothing was found to fix.

Digests in the global-route log
-------------------------------

The global-route rules of both levels now append the stage's stamp, which
holds the digest of every input, and the digest of the database to
``5_1_grt.log``. A record can then quote both, and two builds can be compared
from their logs. ``make rename_tile-grt`` and ``make rename_unit-grt`` ran
with these rules (commit 097844f) and wrote the same databases as before (the
top's in 22 minutes, its fourth equal run):

::

  9ba08d7715250fb4f7cc0c8009526f79645b6467e20c6e1b4fca51db2ac3899a  build/rename_unit/results/4_cts.odb
  4e8df0c3ec18b6abdb70233290edc6041fafc420e4bd7626d4fc79ef1d64d462  flow/rename_unit/grt.tcl
  ...
  setting  DONT_USE_CELLS=*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4*
  3f5cda97ff9d2fd64dbde342986d50273bc238d0e49dc72f81043b4087e47c54  build/rename_unit/results/5_1_grt.odb

The tile's tree stage does not repeat
-------------------------------------

The release run's clone (``/work/rel``, flow commit 8470e6c) built the tile
from synthesis again, beside the clean run's build (``/work/clean``, the
tile's stages at 0994ed9; no tile input differs between the two commits).
Its ``1_synth.v`` differs from the clean run's only in the ``src``
attributes, which name the clone's path, and its ``3_place.odb`` and
``3_place.chains`` are byte-identical to the clean run's. Its ``4_cts.odb``
is not: the tree stage's log equals the clean run's line for line, figures
included, up to the last detailed placement, whose mirroring step (DPL-0020)
mirrored 5,819 instances against 5,820, with an HPWL of 114,661.0 um
against 114,660.8 um. The global and detailed routes then differ too
(195,989 guides against 195,930).

We then ran ``flow/rename_tile/cts.tcl`` from that ``3_place.odb`` in two
scratch folders of different path lengths (``/tmp/p`` and a 34-character
path), with the make rule's environment:

=========  ============  =====================  ============================
Threads    Folder        Runs                   Instances mirrored
=========  ============  =====================  ============================
4          short path    4, two at a time with  5,820, 5,820, 5,819, 5,820
                         the other folder
4          long path     4                      5,820, 5,819, 5,819, 5,819
1          short path    3                      5,820 each time
1          long path     3                      5,819 each time
=========  ============  =====================  ============================

At four threads the stage gives either result from the same input in the
same folder; at one thread it repeats within a folder but differs between
folders. Both point to a result that depends on memory addresses (the heap's
layout follows the paths, and at four threads the order in which the threads
allocate), in the detailed placer's mirroring or in a step before it whose
log does not show the difference. The source was not read, so this is not
proved. The earlier runs of this record that gave equal tree stages at one,
four and eight threads were therefore equal by chance.

The stages after it converge from either result: the release run's tile,
built on the 5,819 result, passed sign-off with +5.7 ps of setup at SS and
+10.3 ps of hold at FF, against +48.8 ps and +10.1 ps for the clean run's
tile (both worst setup paths from ``rst_n`` to a row's clock gate enable).
The tile's setup margin therefore moves by tens of ps between rebuilds of the
same commit, and a record's figures hold for its own databases only. The
thread count is kept at four, since one thread would trade run time for a
result that still changes with the folder.

Open and unchecked
------------------

* The top's detailed route and ECO rounds other than the fifth were not run
  a second time from the same database.
* The tile's tree stage gives one of two results from the same placed
  database (above); its cause inside the tools was not found.
* SPEF files carry the date of extraction. A stage that reads one which was
  extracted again (after a change to ``extract.tcl`` alone, say) is then run
  again, although its parasitics have not changed.
* Synthesis writes the checkout's path into the netlist's attributes. The
  tile's synthesized database and the top's floorplan do not depend on it,
  so a build in another checkout redoes the top's floorplan only.
* The GDS carries the date of streaming in its records.
* Only the WC final reports were run again, not BC and TC.
* Repeatability was checked with the OpenROAD build on this machine only.
