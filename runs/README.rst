Runs
====

Every run of the flow that decided something has a record of its own, under
the run's name. Up to placement, timing is at SS by the placement or
global-route estimate, with ideal clocks, so hold there is only indicative.
Routed runs give the flow's extracted figures (hold at FF), and sign-off runs
the command's own. Area is the die.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - DRC
     - area (mm2)
   * - tile_place_1
     - tile
     - placed
     - 0 (+43.0 slack)
     - 0
     - +7.3
     - not run
     - not run
     - 0.00887
   * - top_place_1
     - top
     - detailed placement, failed
     - not reached
     - not reached
     - not reached
     - not run
     - not run
     - 0.222
   * - top_place_2
     - top
     - placed
     - -1,241.1
     - -6,153.8
     - -37.5
     - not run
     - not run
     - 0.222
   * - top_place_3
     - top
     - placed, grid check failed
     - -2,537.4
     - -9,120.3
     - -35.6
     - not run
     - not run
     - 0.228
   * - top_place_4
     - top
     - placed, grid check failed
     - -1,172.2
     - -6,411.1
     - -41.3
     - not run
     - not run
     - 0.228
   * - top_place_5
     - top
     - placed, global route
     - -1,161.8 placed, -1,011.0 routed
     - -5,836.4 placed, -4,402.1 routed
     - -40.9
     - 0
     - not run
     - 0.228
   * - top_place_6
     - top
     - placed, global route
     - -1,096.1 placed, -966.3 routed
     - -5,722.5 placed, -4,424.0 routed
     - -40.6
     - 0
     - not run
     - 0.228
   * - top_place_7
     - top
     - placed, global route
     - -1,153.2 placed, -1,140.2 routed
     - -5,286.5 placed, -4,456.0 routed
     - -39.1
     - 20 gcells
     - not run
     - 0.228
   * - top_place_8
     - top
     - placed, global route
     - -1,428.6 placed, -1,157.2 routed
     - -5,921.7 placed, -4,618.4 routed
     - -40.7
     - 0
     - not run
     - 0.228
   * - tile_cts_1
     - tile
     - clock tree, views
     - 0 (+56.1 placed, +22.6 after the tree)
     - 0
     - +5.8 after the tree
     - not run
     - not run
     - 0.00884
   * - top_place_9
     - top
     - placed
     - -153.3
     - -37.2
     - -33.8
     - not run
     - not run
     - 0.228
   * - top_place_10
     - top
     - placed, global route
     - -82.8 placed, -384.2 routed
     - -9.6 placed, -103.3 routed
     - -34.7
     - 0
     - not run
     - 0.228
   * - top_place_11
     - top
     - repair at global route, stopped
     - -384.2 to -552.9 routed
     - -103.2 to -226.0 routed
     - not read
     - not read
     - not run
     - 0.228
   * - top_place_12
     - top
     - placed, global route
     - -89.5 placed, -657.1 routed
     - -15.4 placed, -207.2 routed
     - -34.7
     - 0
     - not run
     - 0.228
   * - top_place_13
     - top
     - placed, global route
     - -73.9 placed, -321.0 routed
     - -9.5 placed, -113.1 routed
     - -34.7
     - 0
     - not run
     - 0.228
   * - top_place_14
     - top
     - placed
     - -43.2
     - -1.0
     - -34.0
     - not run
     - not run
     - 0.228
   * - tile_route_1
     - tile
     - GDS, views, whole sign-off
     - 0 (+24.2 extracted, +31.1 sign-off)
     - 0
     - +6.2 extracted at FF, +7.1 sign-off
     - 0
     - 0
     - 0.00884
   * - tile_signoff_1
     - tile
     - whole sign-off, SIGNOFF PASS
     - 0 (+31.1)
     - 0
     - +7.1
     - 0
     - 0 judged
     - 0.00884
   * - top_cts_1
     - top
     - clock trees
     - -47.5
     - -1.03
     - +17.3 SS, +0.4 FF
     - not run
     - not run
     - 0.228
   * - top_route_1
     - top
     - routed to GDS, extracted
     - -57.2
     - -1.36
     - +8.9
     - 146 edges left to detailed route
     - 0 router markers
     - 0.228
   * - top_route_2
     - top
     - rebuilt clean, ECO, GDS
     - 0 (+7.1 flow extraction)
     - 0
     - +6.6
     - 146 edges left to detailed route
     - 0 router markers
     - 0.228
   * - tile_signoff_2
     - tile
     - whole sign-off on the frozen RTL, SIGNOFF PASS
     - 0 (+31.1)
     - 0
     - +7.1
     - 0
     - 0 judged
     - 0.00884
   * - top_signoff_1
     - top
     - whole sign-off, SIGNOFF FAIL
     - 0 (+6.4)
     - 0
     - -0.96
     - 0
     - 3,135 judged (M6.W.2)
     - 0.228
   * - top_route_3
     - top
     - rebuilt with the fixes of top_signoff_1
     - 0 (+5.2 flow extraction)
     - 0
     - +10.2
     - 133 edges left to detailed route
     - 0 router markers
     - 0.228
   * - top_signoff_2
     - top
     - whole sign-off, SIGNOFF FAIL
     - -41.2
     - -1.17
     - -6.6
     - 0
     - 0 judged
     - 0.228
   * - top_ir_1
     - top
     - rebuilt with the denser grid over the center memories, sign-off ir and drc checks
     - 0 (+4.7 flow extraction)
     - 0
     - +10.1
     - 117 edges left to detailed route
     - 0 router markers, 0 judged
     - 0.228
   * - tile_signoff_3
     - tile
     - whole sign-off, SIGNOFF PASS
     - 0 (+31.1 slack)
     - 0
     - +7.1
     - 0
     - 0 judged
     - 0.00884
   * - top_route_4
     - top
     - routed, ECO, GDS
     - -28.1
     - -1.86
     - +3.1
     - 106 edges left to detailed route
     - 0 markers
     - 0.228
   * - top_signoff_3
     - top
     - whole sign-off, recorded before the clock and drop checks ended
     - -25.8
     - -1.67
     - -1.2
     - 0
     - 0 judged
     - 0.228
   * - top_route_5
     - top
     - six passes, four of them to GDS or the ECO
     - +6.4 (pass 5)
     - 0 (pass 5)
     - +10.0 (pass 5)
     - 127 to 647 edges
     - 0 to 2,450 markers
     - 0.228
   * - top_route_6
     - top
     - routed, ECO in two rounds, GDS, views
     - 0 (+3.1 slack)
     - 0
     - +5.7
     - 128 edges left to detailed route
     - 0 markers
     - 0.228
   * - top_signoff_4
     - top
     - whole sign-off, SIGNOFF FAIL on record alone, slew open
     - 0 (+3.1 slack)
     - 0
     - +5.6
     - 0
     - 0 judged
     - 0.228
   * - top_route_7
     - top
     - repeater channels, routed, ECO in one round, GDS, views
     - 0 (+5.0 slack)
     - 0
     - +9.1
     - 252 edges left to detailed route
     - 0 markers
     - 0.228
   * - top_signoff_5
     - top
     - whole sign-off, recorded, SIGNOFF FAIL on clock slew at TT alone
     - 0 (+3.7 slack)
     - 0
     - +9.1
     - 0
     - 0 judged
     - 0.228
   * - top_route_8
     - top
     - port registers on true leaves, from the clock tree to GDS, views
     - 0 (+16.9 slack)
     - 0
     - +5.8
     - 271 edges left to detailed route
     - 0 markers
     - 0.228
   * - release_1
     - both
     - release run from a clean checkout (commit 5214812), SIGNOFF PASS at
       both levels in release mode, 20 of 20 steps
     - 0 (+15.4 slack; tile +31.1)
     - 0
     - +5.8 (tile +7.1)
     - 0
     - 0 judged
     - 0.228
   * - tile_route_2
     - tile
     - chains by clock leaf, from the clock tree to GDS and views, whole
       sign-off (SIGNOFF FAIL on uncommitted views, the 1.0 limits and record)
     - 0 (+43.3 extracted, +43.4 sign-off)
     - 0
     - +4.6 extracted at FF, +5.3 sign-off
     - 0
     - 0
     - 0.00884
   * - tile_route_3
     - tile
     - hold mended by need, from synthesis to views, whole sign-off (SIGNOFF
       FAIL on uncommitted views and the 1.0 record; goals 4 of 4)
     - 0 (+41.0 extracted, +41.3 sign-off)
     - 0
     - +1.7 extracted at FF, +3.7 sign-off
     - 0
     - 0
     - 0.00884
   * - top_route_9
     - top
     - hubs below their taps, hold to the need, from the clock tree to GDS,
       views
     - 0 (+5.0 slack after the ECO)
     - 0
     - +1.0 (FF), +6.5 (SS)
     - 269 edges left to detailed route
     - 0 markers
     - 0.228
   * - top_route_10
     - top
     - 1.1 flow on release 1.0's pins, trunk at double spacing, from the
       floorplan to GDS, views
     - 0 (+21.3 slack after the ECO)
     - 0
     - +1.1 (FF), +2.4 (SS)
     - 284 edges left to detailed route
     - 0 markers
     - 0.228
   * - record_1_1
     - both
     - recorded whole sign-off of 1.1 from a clean clone (commit 92f22e8),
       SIGNOFF PASS at both levels, 20 of 20 steps, ``runs/signoff.csv``
       written
     - 0 (+21.3 slack; tile +41.3)
     - 0
     - +1.1 (tile +3.7)
     - 0
     - 0 judged
     - 0.228
   * - top_route_11
     - top
     - mended RTL, ``clk_cfg`` bound of 20 ps, nets over 128 loads split
       before global route, from synthesis to GDS, views
     - 0 (+6.5 slack after the ECO)
     - 0
     - +1.0 (FF)
     - 0
     - 0 markers
     - 0.228
   * - record_1_2
     - both
     - recorded whole sign-off of 1.2 from a clean clone (commit 1bba57a),
       SIGNOFF PASS at both levels, 19 of 20 steps (flat timing at FF misses
       hold by 2.7 ps), ``runs/signoff.csv`` written
     - 0 (+6.6 slack; tile +41.3)
     - 0
     - +0.9 (tile +3.7); flat -2.7 at FF
     - 0
     - 0 judged
     - 0.228
   * - record_1_3
     - both
     - recorded whole sign-off of 1.2 from a clean clone (commit c0c5b18),
       flat timing with a gate's inputs one by one, SIGNOFF PASS at both
       levels, 20 of 20 steps
     - 0 (+6.6 slack; tile +41.3)
     - 0
     - +0.9 (tile +3.7); flat +1.0 at FF
     - 0
     - 0 judged
     - 0.228

The function checks of the sign-off command are recorded in ``mutants_1``,
because they have no layout figures: the bench, which gives 525 cycles a head
on the worst depth-8 tree and 481 on a random one (commit 16a2976), and the mutants of both
levels. The top's clock gates were synthesized and checked without
layout in ``top_gating_1``, and the gates of the egress FIFO's queue entries
in ``top_gating_2``.

The views of both levels, and their comparison with the routed layouts, are
recorded in ``views_1``.

``top_timing_1`` records why the flow's timing of the top disagreed with
sign-off's and how the flow now extracts its parasitics.

``top_reset_cross_1`` records the fix for a configuration write offered as
the core enters reset, after which the core half of ``reset_cross`` rejoined
the sign-off bench.

``top_timing_2`` records why the flow read hold on the prefix inputs 4.3 ps
better than sign-off (the port budgets' reference register chosen over both
corners at once) and the per-corner references that followed.
``top_egress_1`` records ``egr_tready``'s fan-out: the egress FIFO's
registers fixed under their pins and the built tree. ``top_estimates_1``
compares estimated and extracted wires before and after the calibration, and
the ECO's size.

``flat_plant_1`` records the flat timing on a planted SPEF entry, which now
fails the session once with the entry named, and ``make check-flat-plant``,
which repeats it.

``random_start_1`` records ``check-random-start`` running each entry of the
bench's plusargs as one run with all its arguments, seen to fail on a planted
entry of two arguments that the old splitting had passed.

``top_route_7`` records the channels between groups 0 and 1 and between groups
2 and 3, widened to hold repeater rows, and the repeaters of the wires between
the hubs, which closed the slew limit. It also records a branch of the clock
tree for each hub's port registers that was tried and not kept.
``top_signoff_5`` is the recorded whole sign-off of that layout, and
``top_route_8`` the rebuild from the clock tree after its one miss, with its
partial sign-off ``top_check_1`` (clocks, slack and electrical, all passed).

``release_1`` is the release run of both levels from a clean checkout in
release mode: SIGNOFF PASS at both levels and every step of ``make signoff``
passed. It rebuilt the layouts of tile_signoff_3 and top_route_8 exactly.

``hold_paths_1`` reads the hold paths of release 1.0 at FF by hold-buffer
class, on sign-off's own inputs (``scripts/hold_paths.tcl``). Hubs and tiles
part at the clock port, and the derate takes 35 to 44 ps of hold below it,
but at sign-off most buffers between them are not needed. The largest class
sits on the ingress and prefix lanes behind input ports, and the clock tree
stage's hold repair ends 24 to 35 ps past its margin.

``tile_route_2`` records the tile's chains put in order by clock leaf once its
tree is built, and its hold margins set from the flow's difference to sign-off
and from flat timing: 1,467 hold buffers instead of 4,994, and 5,598.6 um2 of
cells and 5.059 mW instead of 5,807.6 um2 and 5.122 mW.

``tile_route_3`` records the tile with hold mended end by end by need at
global route and none repaired at the clock tree: 490 hold buffers,
5,455.2 um2 of cells and 5.073 mW, with the tile's whole sign-off under the
1.1 limits (goals 4 of 4; the committed views and the record were still 1.0's).

``top_route_9`` records the top of release 1.1: every hub register on a subtree
below its tiles' tap, the trees balanced again on the global routes, hold
repaired there, trimmed to the need and mended by need, and the ECO as a
last-violation fix. Ten trials from 1.0's placement led to it: 7,696 hold
buffers against 27,955, 11,842.5 um2 of cells against 13,795.0, and an ECO
of 117 cells against 3,506.

``top_route_10`` records the top of release 1.1 on release 1.0's pins, placed
from a committed table, in two passes from the floorplan. The first kept the
1.1 flow as it was and needed an ECO of 2,372 cells, because the west trunk
extracted about 25 ps later than the routes' estimate; with the trunk's nets
at double spacing the ECO is 55 cells, with 8,771 hold buffers and
11,885.5 um2 of cells.

``record_1_1`` is the recorded whole sign-off of release 1.1 (tile_route_3 and
top_route_10) from a clean clone: SIGNOFF PASS at both levels, every step of
``make signoff`` passed, and ``runs/signoff.csv`` held its figures. 1.1 was
not released, because the RTL faults that 1.2 mends were found before its
release run.

``top_route_11`` records the top of the mended RTL (``close_step`` against the
target pins, tree packet ends) with the paths between ``clk_cfg`` and
``clk_core`` held to 20 ps of phase. The first pass stopped on one scan enable
net of 273 loads over the slew limit, and the second, with such nets split
before global route, closed with an ECO of 523 cells and 8,549 hold buffers.

``record_1_2`` is the recorded whole sign-off of the 1.2 layouts (tile_route_3
and top_route_11) from a clean clone: SIGNOFF PASS at both levels and
``runs/signoff.csv`` holds its figures, but flat timing at FF read hold
2.7 ps short on two top paths, so 19 of the 20 steps passed.

``record_1_3`` is the recorded whole sign-off of the same layouts after the
flat timing script was mended: the flat session had timed the four inputs of
one OR4x1 as switching together, which sign-off's timer does not and which
cannot occur on that path, where the inputs come 28 ps apart. SIGNOFF PASS at
both levels, all 20 steps passed, and ``runs/signoff.csv`` holds the same
figures. The top testbench now holds the runs for the three RTL faults of
1.2 (``close_early``, ``close_late`` and ``tree_end``), which the sign-off
bench reaches through its ``order`` and ``malformed`` runs.
