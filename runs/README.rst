Runs
====

Each row is a flow run that decided something, with its record beside this
file. Timing is at SS (0.63 V, 100 C) with 5% derates and 30 ps setup
uncertainty. WNS and TNS are setup, hold is the worst hold slack, overflow is
global-route overflow and DRC is the detailed router's count. Area is the
placed standard-cell area of the level's own cells.

==========================  ===========  =========  ===========  =========  ===========  ========  ===========  ==============================
Run                         Level        Stage      WNS (ps)     TNS (ps)   Hold (ps)    Overflow  DRC          Area (um2), record
==========================  ===========  =========  ===========  =========  ===========  ========  ===========  ==============================
tile, 20 checkpoints        rename_tile  place      +53.3        0          not read     not run   not run      rename_tile_place.rst
tile, 22 checkpoints        rename_tile  place      +98.5        0          +11.6        0 (trial  not run      2,311.6, rename_tile_place.rst
                                                                                         route)
tile, 0.60 T group budget   rename_tile  grt        -20.4        -107.7     +1.1         0         not run      rename_tile_route.rst
tile, split group budget    rename_tile  grt        +41.4        0          +3.4         0         not run      rename_tile_route.rst
tile, split group budget    rename_tile  route      +36.1        0          +3.9         0         0            rename_tile_route.rst
tile, after ECO             rename_tile  final      +35.4        0          +9.2 (FF)    0         0 (sign-off  2,819.1, rename_tile_route.rst
                                                                                                   DRC clean)
top, balanced merge         rename_unit  place      +15.95       0          -7.77        39,153    not run      5,158.9, rename_unit_place.rst
top, merge column chain     rename_unit  place      +7.62        0          -7.77        10        not run      rename_unit_merge_chain.rst
top, routed tile views      rename_unit  place      +12.5        0          -7.8         not run   not run      5,235.3, rename_unit_route.rst
top, group-trimmed trees    rename_unit  cts        +19.0        0          -14.0        not run   not run      6,442.8, rename_unit_route.rst
top, group-trimmed trees    rename_unit  grt        -906.7       -287,033   -105.9       0         not run      6,442.8, rename_unit_route.rst
top, group-trimmed trees    rename_unit  route      not read     not read   not read     0         11,378       rename_unit_route.rst
                                                                                                   (3 passes)
top, spine of 75 um         rename_unit  place      +16.7        0          -8.0         not run   not run      rename_unit_route.rst
top, spine of 75 um         rename_unit  cts        +18.6        0          -4.8         not run   not run      rename_unit_route.rst
top, spine of 75 um         rename_unit  grt        -82.7        -5,574     -54.1        0         not run      rename_unit_route.rst
top, repair at grt          rename_unit  grt        -9.1         -9.1       -0.2         0         not run      rename_unit_route.rst
top, repair at grt          rename_unit  route      -83.0        -1,113.8   -3.0         0         0            rename_unit_route.rst
top, ECO and finish         rename_unit  final      +10.0        0          -26.1 (SS)   0         0 (sign-off  6,505.6, rename_unit_route.rst
                                                                                                   DRC clean)
top, rebuilt from grid      rename_unit  place      +3.6         0          +11.0        not run   not run      rename_unit_route.rst
top, rebuilt from grid      rename_unit  grt        -32.1        -120.0     +9.9         0         not run      rename_unit_route.rst
top, rebuilt from grid      rename_unit  route      -57.3        -224.3     -6.1         0         0            rename_unit_route.rst
top, first ECO round        rename_unit  final      -8.7         -17.4      -3.8 (FF)    0         0 (sign-off  6,788.3, rename_unit_route.rst
                                                                                                   DRC clean)
top, second ECO round       rename_unit  final      -5.7         -5.7       -4.0 (FF)    0         0 (sign-off  6,797.4, rename_unit_route.rst
                                                                                                   DRC clean)
top, third ECO round        rename_unit  route      +4.2         0          -6.1         0         0            rename_unit_route.rst
top, fourth ECO round       rename_unit  final      +10.1        0          +6.0 (FF)    0         0 (sign-off  6,805.6, rename_unit_route.rst
                                                                                                   DRC clean)
top, fifth ECO round        rename_unit  final      +10.1        0          +6.0 (FF)    0         0 (sign-off  6,805.6, rename_unit_route.rst
                                                                                                   DRC clean)
top, class broadcast        rename_unit  cts        -13.9        not read   +4.9         not run   not run      rename_unit_class_broadcast.rst
top, class broadcast        rename_unit  grt        -847.1       -283,202   -137.9       0         not run      rename_unit_class_broadcast.rst
top, row hold               rename_unit  place      -0.42        -1.08      +10.98       not run   not run      rename_unit_row_hold.rst
top, row hold               rename_unit  cts        -32.0        -216.4     -36.7        not run   not run      rename_unit_row_hold.rst
tile, capture skip          rename_tile  place      +110.8       0          +11.4        not run   not run      2,332.1,
                                                                                                                rename_unit_capture_skip.rst
tile, capture skip          rename_tile  cts        +66.9        0          +15.2        not run   not run      rename_unit_capture_skip.rst
top, capture skip           rename_unit  place      +1.01        0          +10.95       not run   not run      rename_unit_capture_skip.rst
top, capture skip           rename_unit  cts        +10.84       0          +0.75        not run   not run      rename_unit_capture_skip.rst
tile, capture skip          rename_tile  final      +25.8        0          +9.8 (FF)    0         0 (sign-off  2,822, rename_unit_list_gate.rst
                                                                                                   DRC clean)
top, list gate              rename_unit  place      -7.45        not read   not read     not run   not run      rename_unit_list_gate.rst
top, list gate              rename_unit  cts        +7.56        0          -6.13        not run   not run      rename_unit_list_gate.rst
top, list gate              rename_unit  grt        -40.7        -137.6     +7.2         0         not run      rename_unit_list_gate.rst
top, list gate              rename_unit  route      -51.20       -466.82    -12.76       0         0            rename_unit_list_gate.rst
top, list gate, six rounds  rename_unit  final      +1.67        0          +11.5        0         0 (sign-off  7,096, rename_unit_list_gate.rst
                                                                                                   DRC clean)
top, clock edit rounds      rename_unit  final      -1.06        -3.67      +7.38 (FF)   0         0 (sign-off  7,104.1, rename_unit_list_gate.rst
                                                                                                   DRC clean)
top, nine ECO rounds        rename_unit  final      +7.39        0          +7.38 (FF)   0         0 (sign-off  7,101.7, rename_unit_list_gate.rst
                                                                                                   DRC clean)
tile, hold at causes        rename_tile  cts        +67.19       0          +12.96       not run   not run      rename_tile_hold.rst
tile, hold at causes        rename_tile  grt        -30.08       -54.71     +10.59       0         not run      rename_tile_hold.rst
tile, hold at causes        rename_tile  route      -46.38       -86.93     +8.20        0         0            rename_tile_hold.rst
tile, hold at causes        rename_tile  final      +5.7         0          +10.3 (FF)   0         0 (sign-off  2,535.4, rename_tile_hold.rst
                                                                                                   DRC clean)
top, flat, own reference    rename_unit  final      -6.80        -10.50     +7.38 (FF)   0         0            rename_unit_flat_reference.rst
                            (flat)
clean run                   rename_tile  final      +48.8        0          +10.1 (FF)   0         0 (sign-off  2,535.3, clean_run.rst
                                                                                                   DRC clean)
clean run                   rename_unit  cts        -9.51        not read   +4.10        not run   not run      clean_run.rst
clean run                   rename_unit  grt        -8.87        not read   +9.32        0         not run      clean_run.rst
clean run                   rename_unit  route      -32.00       not read   -0.64        0         0            clean_run.rst
clean run, one ECO round    rename_unit  final      +6.44        0          +6.81 (TT)   0         0 (sign-off  6,776.9, clean_run.rst
                                                                                                   DRC clean)
clean run                   rename_unit  final      +6.44        0          +6.88 (FF)   0         0            clean_run.rst
                            (flat)
top, stall event guide      rename_unit  place      +0.16        0          +11.00       not run   not run      rename_unit_stall_events.rst
top, stall event guide      rename_unit  cts        +16.51       0          +5.69        not run   not run      rename_unit_stall_events.rst
top, stall event guide      rename_unit  grt        +0.01        0          +8.78        0         not run      rename_unit_stall_events.rst
top, incremental ECO 1      rename_unit  final      +1.94        0          -2.15 (FF)   0         0            6,844.7,
                                                                                                                rename_unit_eco_route.rst
top, incremental ECO 2      rename_unit  final      +2.90        0          +7.49 (FF)   0         0            6,845.6,
                                                                                                                rename_unit_eco_route.rst
tile, root gate, wide die   rename_tile  final      +39.0        0          +10.2 (FF)   0         0 (sign-off  2,548.6,
                                                                                                   DRC clean)   rename_tile_root_gate.rst
tile, root gate             rename_tile  final      +11.5        0          +10.7 (FF)   0         0 (sign-off  2,547.0,
                                                                                                   DRC clean)   rename_tile_root_gate.rst
tile, root gate, own        rename_tile  final      +45.15       0          +10.67 (FF)  0         0 (sign-off  2,547.2,
restore inverter                                                                                   DRC clean)   rename_tile_root_gate.rst
top, root gate tile         rename_unit  grt        -7.11        -7.11      +9.51        0         not run      rename_tile_root_gate.rst
release 1.0 run             rename_tile  final      +45.15       0          +10.67 (FF)  0         0 (sign-off  2,547.2, release_1_0.rst
                                                                                                   DRC clean)
release 1.0, restore free   rename_unit  cts        -57.37       -292.77    +6.82        not run   not run      release_1_0.rst
release 1.0 run             rename_unit  place      +2.00        0          +11.00       not run   not run      release_1_0.rst
release 1.0 run             rename_unit  cts        -61.57       -61.57     +4.48        not run   not run      release_1_0.rst
release 1.0 run             rename_unit  grt        -68.11       -82.92     +9.83        0         not run      release_1_0.rst
release 1.0 run             rename_unit  route      -39.40       -287.65    -10.83       0         0            release_1_0.rst
release 1.0, ECO round 1    rename_unit  route      -39.42       -64.36     +6.13        0         0            release_1_0.rst
release 1.0 run             rename_unit  final      -41.1        -65.2      +4.5 (BC)    0         0            6,917.1, release_1_0.rst
release 1.0, second build   rename_tile  final      +45.15       0          +10.67 (FF)  0         0 (sign-off  2,547.2,
                                                                                                   DRC clean)   release_1_0_second.rst
release 1.0, second build   rename_unit  place      -2.21        -10.05     +10.98       not run   not run      release_1_0_second.rst
release 1.0, second build   rename_unit  cts        +8.38        0          +0.21        not run   not run      release_1_0_second.rst
release 1.0, second build   rename_unit  grt        -11.07       -124.89    +9.91        0         not run      release_1_0_second.rst
release 1.0, second build   rename_unit  route      -57.66       -511.62    -5.99        0         0            release_1_0_second.rst
release 1.0, second build   rename_unit  final      +6.2         0          +5.3 (BC)    0         0            7,084.9,
                                                                                                                release_1_0_second.rst
release 1.0, clock round    rename_unit  route      -57.90       -532.31    -6.96        0         0            release_1_0_clock_round.rst
release 1.0, clock round,   rename_unit  route      -18.42       -27.03     +2.34        0         0            release_1_0_clock_round.rst
ECO round 1
release 1.0, clock round    rename_unit  final      +0.2         0          +5.1 (BC)    0         0            7,088.4,
                                                                                                                release_1_0_clock_round.rst
==========================  ===========  =========  ===========  =========  ===========  ========  ===========  ==============================

Synthesis counts
----------------

The first synthesis of each level decided ``NUM_CHECKPOINTS`` and corrected
the planned sizes.

==================================================  ============  ===========================
Synthesis                                           Cells         Source
==================================================  ============  ===========================
Tile, 12 checkpoints (Yosys, LVT SS, before scan)   11,801        RTL check of the tile
Tile, 20 checkpoints (Yosys, LVT SS, before scan)   12,823        RTL check of the tile
Tile, 22 checkpoints (Yosys, LVT SS, before scan)   13,085        RTL check of the tile
Tile, 22 checkpoints (flow synthesis)               15,845        ``make rename_tile``
Top's own cells (flow synthesis, tiles as boxes)    31,497        ``make rename_unit``, 63f90d4
Top's own cells, merge as a column chain            32,371        ``make rename_unit``, 289d923
==================================================  ============  ===========================

The tile came out well below the estimate of 20,000 cells at every accepted
checkpoint count, about 131 cells a checkpoint, so ``NUM_CHECKPOINTS`` is 22,
the top of the accepted range and the count nearest the estimate. The top's
own count is above the plan's corrected range of 24,000 to 28,000 and the
requirements' 16,000, mostly from the dispatch queue, the free lists with their
offer registers and the free-vector set logic. It stays below the planned
ceiling of 32,000 cells plus the half that synthesis may add. An earlier count
of 25,785 left out every cell whose area the report printed in exponent form,
the flops among them, and the counting script was corrected.
