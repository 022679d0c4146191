top_route_9: hubs below their taps, hold repaired to the need
===============================================================

hold_paths_1 read release 1.0's 27,955 hold buffers of the top. Hubs and tiles
parted at the ``clk_core`` port, with 39 to 43 ps of derate below it, and the
hub-to-tile class held 5,813 buffers. The largest class, about 11,900
buffers, sat on the ingress and prefix lanes behind the input ports. Their
0 ps hold bound counts from a reference register's early clock, and the lane
register captures on its late one, so each such path pays the derate on the
whole tree. At sign-off those lanes carried 77.7 ps of hold delay against
35.7 ps needed, because the clock-tree stage's hold repair ended 24 to 35 ps
past its margin.

This record covers the layouts that decided the top of release 1.1. All of
them start from 1.0's placement, and each trial changed one thing or a
justified set of things. The final layout was rebuilt from the clock tree by
``make top-final`` at 8 threads (8 min 9 s) on commit e36b55e. It gave the
same DEF and netlist as trial j (DEF MD5 318a2f64...).

What changed
------------

- **Hub clocks.** Every hub register and the clock pins of both hub memories
  hang on a subtree below the tap of the hub's four tiles, and the memory step
  takes that subtree's leaves (``flow/tva_top/clock.tcl``). In one tree, the
  outer hubs' lane and operand registers that placement pulls 120 to 300 um
  toward the center made it eight levels deep and 130 ps late. Registers more
  than 60 um from the tap therefore take a second ("far") subtree. That
  subtree starts on the tap's input, since from the tap it came 42 ps late.
  Delay buffers ahead of each subtree's root meet the tile insertion of the
  view (263.0 ps at SS).
- **Balance on the routes.** Against the extraction, the placement estimate
  reads the trunk about 30 ps early and the register tree about 34 ps late.
  The routes' estimate keeps the two within 3 ps of it (hub registers 74 ps
  after the register tree on the routes, 71 ps extracted). The global-route
  stage therefore balances the trees again before hold is repaired: one delay
  buffer more or fewer ahead of each hub subtree, and delay at the register
  tree's roots (``flow/tva_top/clock_balance.tcl``). A far subtree only gains
  delay. Taking one from hub 3's left the egress beat's paths to its lane
  registers 0.9 ps from setup at SS (trial i). ``remove_buffers`` keeps
  buffers on clock nets, so a delay buffer is taken out by hand.
- **Hold.** No hold repair at the clock-tree stage. At global route, the
  router's repair runs (margin 0, no padding). On the routes of the repaired
  layout, each chain of hold buffers then loses the buffers its path does not
  need (``flow/lib/hold_trim.tcl``). The ends still short get a BUFx2 chain
  as long as their worse corner needs, on the latest pin of the path with the
  setup slack for it (``flow/lib/hold_fix.tcl``). The ECO uses the same
  mender in place of the router's repair.
- **ECO clocks.** Where a hub subtree's port registers come more than 42 ps
  after the mean on the extraction, the subtree loses a delay buffer. A late
  hub register no longer gets a branch of its own, and it is never moved onto
  a leaf of the register tree. In trial h those branches came 54 ps after the
  mean.
- **Scan.** The chains are put in order by clock leaf after the tree
  (``scan_reorder -fixed {scan_chain_*} -longest 150``). Leaf changes along
  the chains fell from 8,552 to 1,246, and hop length from 51.4 to 39.6 mm.
- **Margins.** Global route 0 ps, with 2 ps kept by the trim. The ECO mends to
  1 ps. The ECO's extraction times within 1 ps of sign-off (top_timing_1),
  and flat timing lost nothing on top paths in 1.0 (5.8 ps flat and alone).
  The trunk's lag (the register tree aims 18 ps after the tiles at the
  clock-tree stage) only sets where the routes' balance starts.
- The tile is tile_route_3's.

Trials
------

Hold buffers are counted by ``scripts/hold_classes.py`` on each final netlist,
and cell area by the Liberty areas of the standard cells, as sign-off counts
them (13,795.0 um2 on 1.0's netlist).

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - hold buffers
     - hold area (um2)
     - cell area (um2)
     - note
   * - 1.0
     - top_route_8
     - 27,955
     - 2,295.7
     - 13,795.0
     - ECO 3,506 cells, 5,041 nets
   * - a
     - hub subtrees; hold margins 0 (tree, routes) and 1 (ECO)
     - 20,864
     - 1,741.1
     - 12,782.7
     - ECO hold repair 4,468 buffers in two rounds
   * - b
     - no hold at the clock-tree stage
     - 21,431
     - 1,836.4
     - 12,845.2
     - the routes' repair overshoots the same way
   * - c
     - trim of hold chains at global route
     - 18,162
     - 1,658.9
     - not taken
     - chains ending at a logic pin were not trimmed
   * - d
     - mender in the ECO; far subtree from the tap's input
     - not taken
     - 1,264.0
     - 12,420.0
     - ECO 640 cells
   * - e
     - mender in place of the repair at global route
     - stopped
     -
     -
     - 356 congested gcell edges (limit 300)
   * - f
     - tile_route_3's tile; chains by leaf; repair, trim and mend
     - 12,634
     - 1,249.4
     - 12,452.0
     - ECO 113 cells; scan class 197 buffers
   * - g
     - trim through logic pins
     - 10,614
     - 1,031.6
     - 12,234.6
     - lanes still +20 to +70 ps at FF: the ECO's two root buffers came
       after hold was repaired
   * - h
     - trees balanced on the routes
     - 8,341
     - 775.1
     - 11,980.0
     - port registers 54 ps from the mean at SS (ECO branches); the
       subtree moves did nothing, as remove_buffers kept them
   * - i
     - delay buffers taken out by hand; ECO moves subtrees
     - 7,710
     - 648.8
     - 11,849.0
     - setup +0.9 ps at SS
   * - j
     - far subtrees only gain delay
     - 7,696
     - 642.6
     - 11,842.5
     - this layout

Figures of the layout
---------------------

.. list-table:: Against release 1.0
   :header-rows: 1

   * - figure
     - 1.0 (top_route_8, release_1)
     - top_route_9
   * - hold buffers
     - 27,955 (8,836 BUFx4)
     - 7,696 (2,797 BUFx4)
   * - on the input ports' lanes and other register D pins behind ports
     - 11,876 and 1,310
     - 6,075 (port to a hub, with or without its own Q and the center's
       ready), and 646 on other paths
   * - between hubs and tiles
     - 5,828 (hub to tile pins)
     - 5
   * - hub to its memories
     - 1,457
     - 215 (ahead of a memory)
   * - scan
     - 5,700 (4,588 on u_center's own hops)
     - 109
   * - hub registers to the tree unit
     - counted with the rest
     - 646
   * - hold buffer area
     - 2,295.7 um2 (16.6%)
     - 642.6 um2 (5.4%)
   * - cell area (goal at most 12,600 um2)
     - 13,795.0 um2
     - 11,842.5 um2
   * - ECO
     - 3,506 cells new, moved or resized; 5,041 nets; two delay buffers
       ahead of each register tree
     - 117 cells new; 207 nets touched; 7 clock nets rerouted for moved
       port registers; no root delay, no subtree moved
   * - flow, after the ECO (ps)
     - SS setup +16.9, FF hold +5.8
     - SS setup +5.0, SS hold +6.5, FF hold +1.0
   * - top flow from the clock tree to the final report
     - about 9 min
     - 8 min 9 s

.. list-table:: Stages of this layout (the flow's figures)
   :header-rows: 1

   * - stage
     - figures
   * - clock tree
     - top flops 538.6 ps, tile flops 609.9 ps at SS; hub subtrees 585.6
       to 621.8 ps; chains by leaf 8,552 to 1,246 leaf changes; setup repair
       +33.6 ps
   * - global route
     - hub subtrees 1.0 to 31.6 ps late against their tiles on the routes,
       four near subtrees' delay buffers out, two at the register tree's
       roots; repair 11,871 hold buffers, trim 5,263 out, mender 739 ends
       with 860; 269 congested gcell edges (limit 300), cleared by the
       detailed route
   * - ECO
     - before: SS setup +8.1, hold -33.9, FF hold -4.7; no root delay;
       near subtrees' port registers -28.4 to +23.4 ps from the mean, so no
       subtree moved; the 7 clock nets of moved port registers routed again
       (SS setup +0.8); mender 117 buffers and
       setup repair; after: SS setup +5.0, hold +6.5, FF hold +1.0

Partial sign-off (top_check_2)
------------------------------

``signoff run signoff/tva_top.toml --only placement,electrical,parasitics,slack,corners,clocks,power,goals,rebuilt
-j 12 --out build/signoff/top_check_2`` on this layout, with the views of
``make views`` in place, in 79 minutes. The partial run signs nothing off.

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 4 s
   PASS  placement    4 of 4 items passed, 126 s
   PASS  power        4 of 4 items passed, 1142 s
   PASS  parasitics   3 of 3 items passed, 1548 s
   PASS  electrical   13 of 13 items passed, 1548 s
   PASS  slack        42 of 42 items passed, 1550 s
   PASS  corners      11 of 11 items passed, 1550 s
   PASS  clocks       16 of 16 items passed, 4731 s
   ERROR goals        4 of 5 items passed, 0 s
           error bench_cycles_per_tree: this run measured no figure bench_cycles_per_tree; ...

The goals check errs on the bench's figure, which only a run with the bench
measures. Its other four goals passed, among them cell area (11,842.5 um2,
at most 12,600).

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0 (release_1)
     - top_check_2
   * - setup, func SS / TT / FF (ps)
     - +15.4 / +136.7 / +200.3
     - +14.2 / +128.4 / +192.6
   * - hold, func SS / TT / FF (ps)
     - +22.2 / +13.8 / +5.8
     - +6.7 / +5.8 / +1.0
   * - setup, shift SS (ps)
     - +438.7
     - +1,485.3
   * - clock slew at registers (ps)
     - 36.7 at TT
     - 43.9
   * - cell area (um2)
     - 13,795.0
     - 11,842.5
   * - power at TT, whole macro (mW; top_check_3)
     - 194.22
     - 191.62

The worst hold at FF is +1.0 ps, where 1.0 had +5.8 ps. The ECO's margin is
1 ps, from the measured difference between its extraction and sign-off
(within 1 ps, top_timing_1) and from flat timing, which lost nothing on the
top's own paths. The 1.0 layout kept 5 ps there by setting.

In this run the tiles' power did not count. Sign-off takes each tile's power
from the tile's own sign-off run of the same GDS, and none stood in the build
folder then, so ``power_mw`` read 110.46 mW, the top and its memories alone
(1.0 counted each tile at 5.122 mW of its run). After the tile's whole
sign-off of tile_route_3 ran in the same build, ``signoff run
signoff/tva_top.toml --only power,goals -j 12 --out build/signoff/top_check_3``
counted each tile at its 5.072 mW and read 191.62 mW for the whole macro
(1.0: 194.22 mW), within the goal of 192.5 mW by 0.88 mW. Its goals check
passed that item and erred on the three whose figures only other checks
measure. The top's own part fell from 43.0 to 41.3 mW.

The project's own steps on this layout all passed: flat timing in four
sessions (func SS setup +12.1 ps and hold +6.5 ps, func FF hold +1.0 ps, shift
SS setup +1,483.2 ps, shift FF setup +2,787.9 ps), ``check-targets-tile`` and
``check-targets-top`` (SLVT 22.8% and 5.1%), the four-state reset on the final
netlists, the scan shift of both final netlists, and the score latency of 5
cycles with the sixth register failing. Lock, DRC, LVS, equivalence, IR drop,
the bench and the record were not run on this layout.
