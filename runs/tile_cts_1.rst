tile_cts_1: the tile at the top's row height
============================================

The tile's core was 64.80 um high, which gave a tile of 134.352 x 65.880 um and
no 7:1 strip at all (center column -386.6 um in top_place_5). Its height is
now 82.62 um, 306 rows, the height that the outline derivation in the
specification's Floorplan section chose. With the tile netlist of this run
(5,016.4 um2 of cells, flops at the size of their scan twins) the width at
58% comes to 104.706 um::

   floorplan: cells 5016.4 um2, core 104.706 x 82.620 um, die 105.570 x 83.700 um

The tile was then placed and given its clock tree, and its LEF and its three
Liberty views were written, each corner in a session of its own and from the
constraints without a driving cell.

::

   stage 3_3_place                      stage 4_cts
   setup_slack_ps 56.1                  setup_slack_ps 22.6
   hold_slack_ps 7.3                    hold_slack_ps 5.8
   instances 32811                      instances 37734
   utilization_pct 61.6                 utilization_pct 66.5

   [INFO CTS-0901]  Latency 253.4 - 271.8 ps, skew 18.4 ps, largest slew at a register 33.0 ps
   [INFO RSZ-0032] Inserted 4444 hold buffers.

A first pass of the tree with no hold margin ended at -0.1 ps of hold with
35,202 instances. Hold inside a block reads a few picoseconds worse in flat
timing than alone, so the tree's repair now keeps 5 ps. That took 2,532 more
cells and 2.2% of utilization, most of them on the short scan hops and behind
the inputs' 20 ps minimum delay.

.. list-table::
   :header-rows: 1

   * - figure
     - 64.80 um core, same netlist, placed only
     - tile_cts_1
   * - tile die (um)
     - 134.352 x 65.880
     - 105.570 x 83.700
   * - placed setup slack (ps)
     - +49.3
     - +56.1
   * - placed hold slack (ps)
     - +7.0
     - +7.3
   * - setup slack after the tree (ps)
     - not run
     - +22.6
   * - hold after the tree (ps)
     - not run
     - +5.8
   * - utilization (%)
     - 61.4 placed
     - 61.6 placed, 66.5 after the tree

No route, DRC or IR drop was run for this tile. The views stand for the tile
after its tree, not after routing, so the top's clock balance and hold against
them are estimates.
