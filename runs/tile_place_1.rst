tile_place_1: first placement of the tile
=========================================

The first synthesis of the tile at QN = 4 gave 29,555 cells and 6,566
registers (4,591.7 um2). The floorplan was sized for 58% with the scan flops
counted, at the 64.8 um core height that the first estimate of 72 x 64 um
implied, so the core came out 133.758 x 64.800 um. Placed with scan flops,
clock gates, 5% derates and 28 ps setup uncertainty, the tile met 943 ps at
SS::

    stage 3_3_place
    setup_slack_ps 43.0
    setup_wns_ps 0.0
    hold_slack_ps 7.3
    instances 32396
    utilization_pct 61.5

Timing was not the problem; the shape was. With this tile the top strip
came out about 10:1 instead of 7:1, and the center column had no room
(top_place_1 to top_place_8 ran on a trial tile of 306 rows instead). The tile
was then made 306 rows high, 104.706 x 82.62 um of core, and rerun as
tile_cts_1, where it still meets 943 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - tile_place_1
     - tile_cts_1
   * - core (um)
     - 133.758 x 64.800
     - 104.706 x 82.62
   * - placed setup slack (ps)
     - +43.0
     - +56.1
   * - placed utilization
     - 61.5%
     - 61.6%

Global route, the clock tree and hold repair were not run on this tile.
