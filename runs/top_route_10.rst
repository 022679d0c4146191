top_route_10: the 1.1 top on release 1.0's pins
================================================

top_route_9 is the 1.1 candidate that recovered the hold buffers, but its pin
placer chose other tracks than in 1.0 for 1,886 of the top's 2,404 signal pins,
because it reads the synthesized netlist, which changed with the tile's views.
This record covers the layout that puts every pin back where 1.0's abstract has
it and keeps the rest of the 1.1 flow. Both passes were built from a clean
build folder on the committed flow, the tile included, at 8 threads.

What changed
------------

- **Pin tables.** ``scripts/pins.py table`` wrote one table a level from
  release 1.0's LEF views (``views/tva_top.lef`` and ``views/tva_tile.lef``
  at commit 5214812, by ``make pin-tables``): ``flow/tva_top/pins.csv`` holds
  2,404 signal pins and ``flow/tva_tile/pins.csv`` 649, each with its
  direction, layer, lower left corner and size. On 1.0's own layouts the check
  passes at both levels (DEF and LEF of the release build); on top_route_9 it
  counts the 1,886 moved pins.
- **Top pins.** ``flow/tva_top/pins.tcl`` keeps its regions and groups, but
  places every signal pin from the table with ``place_pin``, and then checks
  each region and each ordered group against the pins. The pin placer is no
  longer run. The floorplan's DEF equals the table (2,404 of 2,404).
- **Pin check.** ``make check-targets`` compares each level's final DEF, the
  LEF that ``make views`` builds and the committed LEF with the level's table,
  exactly (``check_pins`` in ``flow/signoff.mk``). ``make test`` runs it on the
  committed LEF views and the tile's placed DEF, and on one pin moved by one
  database unit (``make check-pins-moved``).
- **Trunk rule** (second pass). The trunk's nets keep double spacing.
- **Two flow faults** met on the way, each fixed in the flow: the hold trim
  stopped on a pin that paths of two clocks pass (two paths where it took
  one), and the global-route rebalance could not put a delay buffer ahead of a
  hub subtree's root that the tree stage keeps from repairs.

First pass: 1.1 flow, 1.0's pins
--------------------------------

The layout closed in the flow (SS setup +30.9 ps, FF hold +0.8 ps), but the
ECO was no last-violation fix: 2,372 cells new, moved or resized and 3,690 nets,
against 117 and 207 in top_route_9, and 10,827 hold buffers (904.3 um2)
against 7,696. Before the ECO, 1,521 ends were under 1 ps at FF, nearly all
on the lane registers behind ``ing_tdata`` and ``pfx_data`` in hubs 0, 1 and
2 (worst -34.7 ps, hub 1's prefix lane). top_route_9 had 63 such ends, none on
a lane.

Why, read on the global-route database with the routes' estimate and on the
routed database with the ECO's extraction, at FF:

.. list-table:: Clock arrival from the routes' estimate to the extraction (ps)
   :header-rows: 1

   * - pins (mean of each)
     - top_route_9
     - first pass
     - top_route_10
   * - register tree (10,042 registers)
     - -24.9
     - -26.2
     - -26.3
   * - hub 0 and hub 1 near subtrees below their taps
     - -30.2, -31.0
     - -7.4, +1.5
     - -21.3, -14.1
   * - hub 2 and hub 3 near subtrees
     - -32.9, -33.5
     - -35.4, -27.0
     - -21.4, -16.1
   * - taps of groups 0, 1, 2, 3
     - -24.2, -22.2, -31.0, -27.7
     - -4.9, +2.0, -22.1, -24.7
     - -18.3, -15.1, -15.8, -13.1

The port budgets count from a register near the mean of the register tree,
so a hub subtree that comes out of extraction later than the register tree
loses that much hold on its lanes. The west taps lost their usual gain in the
trunk itself, segment by segment (center to ``clk_tile_west_1`` 30.3 ps against
22.1 in top_route_9). The trunk's wires had the same length and layers in both
layouts (M6 with a little M7, within 1 um a net), but the first pass's trunk nets
extracted more capacitance: ``clk_tile_center_out`` 45.9 fF against 38.5,
``clk_tile_west_split_out`` 31.9 against 21.7. The difference is the wires that
ran beside them, which the estimate does not see.

Second pass: the trunk at double spacing
----------------------------------------

The trunk's nets (``clk_tile_*_out``) get a non-default rule of twice the
spacing at the clock-tree stage (``flow/tva_top/clock.tcl``). The trunk then
extracted 31.9, 18.6, 16.1 and 21.1 fF on the nets above, and the four taps
came 18.3, 15.1, 15.8 and 13.1 ps earlier extracted than on the routes, within
5 ps of each other. The first try of this pass stopped at global route, where
the rebalance put a delay buffer ahead of hub 0's far root for the first
time and the insertion refused the kept root; the flow now frees the root for
the insertion.

.. list-table:: The layout against top_route_9 and 1.0 (flow figures, and
   the project's own counts)
   :header-rows: 1

   * - figure
     - 1.0 (top_route_8)
     - top_route_9
     - first pass
     - top_route_10
   * - pins against 1.0's LEF
     - equal
     - 1,886 of 2,404 moved
     - equal
     - equal (DEF, built LEF, committed LEF)
   * - global route, end (setup, hold; ps)
     -
     - -26.9, -9.2
     - -13.2, -23.2
     - -4.9, -11.9
   * - ECO, before (SS setup, SS hold, FF hold; ps)
     -
     - +8.1, -33.9, -4.7
     - +30.9, -27.1, -34.7
     - +21.3, -28.3, -9.3
   * - ECO
     - 3,506 cells, 5,041 nets
     - 117 cells, 207 nets
     - 2,372 cells, 3,690 nets
     - 55 cells, 100 nets; 45 ends mended with 55 buffers; hub 3's near
       subtree one delay buffer fewer, 7 clock nets rerouted
   * - flow, final (SS setup, SS hold, FF hold; ps)
     - +16.9, -, +5.8
     - +5.0, +6.5, +1.0
     - +30.9, +2.0, +0.8
     - +21.3, +2.4, +1.1
   * - hold buffers (goal at most 9,318)
     - 27,955
     - 7,696 (642.6 um2)
     - 10,827 (904.3 um2)
     - 8,771 (821.3 um2; 6,234 BUFx4, 2,522 BUFx2)
   * - cell area, Liberty (goal at most 12,600 um2)
     - 13,795.0
     - 11,842.5
     - not counted
     - 11,885.5
   * - top's own power at TT, sign-off's power check alone
     - 
     - 110.46 mW
     - not run
     - 110.88 mW

The ECO's worst ends before it were the ``clk_core`` to ``clk_cfg`` crossings
into ``u_cfg.rdata_q`` at SS (-28.3 ps), as in top_route_9 (-33.9 ps); the
mender covers them.

Power. Sign-off's power check alone (``--only power``, own output folder,
after the tile's own power check in ``build/signoff/tva_tile``) reads 110.88 mW,
0.42 mW over top_route_9's 110.46 mW in the same kind of run. With the tile's
5.0725 mW counted 16 times, as in top_check_3, the macro comes to about
192.04 mW against the 192.5 mW goal: 0.46 mW inside, against top_route_9's
0.88. The rise follows the 1,075 more hold buffers, most of them BUFx4 from the
routes' repair. The goal itself is judged in the recorded whole run.

Project steps on this layout (working build, commit b34c06a's flow):

- flat timing 4 of 4: func SS setup +23.0 ps, hold +2.4 ps; func FF hold
  +1.1 ps; shift SS setup +1,523.0 ps, shift FF setup +2,822.9 ps, hold
  +1.1 ps.
- ``make check-targets``: both levels pass, the pin check among them (2,404 and
  649 pins equal the tables in the final DEF, the built LEF and the committed
  LEF); SLVT 22.8% (tile) and 5.1% (top); channels as in 1.0.
- Port registers against the mean of the register tree, read with the final
  SPEF one corner a session (a scratch script, not sign-off's check): at most
  34.0 ps at SS, 27.9 at TT and 25.2 at FF (limit 47.15).
- ``make views``: 6 of 6 view checks within 0.9 ps. The top's LEF is byte for
  byte 1.0's; the tile's LEF did not change.

The region check seen to fail
-----------------------------

The floorplan was run once in a scratch copy with ``ing_tdata[0]`` moved in
the top's table to x = 600.024 um, over the center column. It stopped before
writing the database, on the error that ``pins.tcl`` raises ("2 pins or
groups of flow/tva_top/pins.csv break the regions and groups of the design")
after these lines::

    pins: ing_tdata[0] at 600.036 um on 'top', outside its region top 136.242-181.575
    pins: the group ing_tdata[0] .. ing_tdata[255] is out of its order

``make check-pins-moved`` moves ``part_data[20]`` in a tile DEF by one database
unit and ``ing_tready`` in the top's LEF by 0.001 um, and passes only if the
check fails on each and names that pin::

    pins: DEF build/pins/moved.def: part_data[20] M4 (105.487 22.368 105.571 22.392), table M4 (105.486 22.368 105.57 22.392)
    pins: DEF build/pins/moved.def: 1 of 649 table pins differ or are missing or extra

Left as it is
-------------

- 1,075 more hold buffers than top_route_9 (8,771 against 7,696), within the
  aim of a third of 1.0's count, and the macro's power margin down to about
  0.46 mW. The lanes behind the input ports still carry most of them (6,568),
  for the reason in top_route_9: their 0 ps bound counts from the reference
  register's early clock, and they capture on the late one of the whole tree.
- The routes' repair picks BUFx4 for most of its hold buffers; the mender's
  chains are BUFx2. Not changed.
- Only the trunk got the rule. In this layout the hubs' near subtrees came 14
  to 21 ps earlier extracted than on the routes, against the register tree's
  26 ps, so their lanes still lose 5 to 12 ps of hold between global route and
  the ECO. Which classes the ECO's 45 ends belong to was not read. The
  subtrees were not given a rule.
