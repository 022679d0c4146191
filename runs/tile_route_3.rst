tile_route_3: hold mended by need
=================================

The tile of tile_route_2 still carried 1,467 hold buffers, and hold_paths_1
had shown that the router's hold repair ends 24 to 35 ps past its margin.
The figures fit a repair that buffers an end for its worse corner at the fast
corner's delay a buffer, and pads ends that meet the margin narrowly. On a copy of the top's
global-route database, removing the 83 hold buffers of eleven prefix-lane ends
and repairing again brought them from -76/-59 ps (SS/FF) to +98/+45 ps. An
end needs only the delay of its worse corner at that corner's delay a buffer.

The tile now repairs no hold at the clock-tree stage. At global route, after
setup repair, each end that misses the 2 ps margin at either corner gets a
chain of BUFx2 as long as its worse corner needs at that corner's least
delay a buffer (9.5 ps FF, 16.5 ps SS), on the latest pin of its worst path
whose setup slack carries the chain (``flow/lib/hold_fix.tcl``, commit
479fc22). A second pass takes the ends whose next path came up, and a third
one, after the layout is routed again, those that the new routes change. The
margin stays 2 ps, as tile_route_2 measured it.

The tile was rebuilt from synthesis by ``make tile-final tile-views`` at
8 threads, and gave the same DEF and netlist as a rebuild at
4 threads in another build folder. The whole sign-off ran on that rebuild
with the 1.1 limits (``signoff run signoff/tva_tile.toml -j 4``, 12 min 38 s).

.. list-table:: Hold mending at global route
   :header-rows: 1

   * - pass
     - ends under 2 ps
     - buffers
   * - first, on the first routes
     - 418
     - 452
   * - second
     - 1
     - 1
   * - on the routes of the repaired layout
     - 34
     - 34

.. list-table:: Against release 1.0 and tile_route_2
   :header-rows: 1

   * - figure
     - 1.0 (tile_signoff_3)
     - tile_route_2
     - tile_route_3
   * - hold buffers (``scripts/hold_classes.py``)
     - 4,994 (1,011 BUFx4)
     - 1,467 (395 BUFx4)
     - 490 (1 BUFx4)
   * - on scan inputs
     - 3,682
     - 83
     - 36
   * - on register D pins (behind the input ports)
     - 1,062 (592)
     - 1,110 (about 600)
     - 454 (378)
   * - elsewhere
     - 250
     - 274
     - 0
   * - hold buffer area (um2)
     - 393.5
     - 118.4
     - 35.8
   * - cell area (um2, goal at most 5,620)
     - 5,807.6
     - 5,598.6
     - 5,455.2
   * - power at TT (mW, goal at most 5.11)
     - 5.122
     - 5.059
     - 5.073
   * - setup at SS / hold (ps, sign-off)
     - +31.1 / +7.1
     - +43.4 / +5.3
     - +41.3 / +3.7
   * - flow's final report, setup / hold (ps)
     - +29.8 / +5.9
     - not kept
     - +41.0 / +1.7

The sign-off run on this layout passed 27 checks, with goals 4 of 4 (cell
area 5,455.2 um2, power 5.0725 mW). It failed two, both outside the layout:
``rebuilt``, since the committed views are still those of 1.0, and
``record``, since runs/signoff.csv holds 1.0's cell area (5,807.6 um2, 2%
allowed). Frozen, macros, antenna, levels and faults were not applicable.

Once the views were committed (f17f6cf), the tile's whole sign-off ran again
in the working build (``signoff run signoff/tva_tile.toml -j 12 --out
build/signoff/tva_tile``, about 7 minutes) on the same layout: 28 checks
passed, goals 4 of 4, and only ``record`` failed, on the cell area that
runs/signoff.csv still holds from 1.0 (5,455.2 against 5,807.6 um2).

.. code-block:: text

   PASS  slack        30 of 30 items passed
   PASS  clocks       10 of 10 items passed
   PASS  power        3 of 3 items passed
   PASS  goals        4 of 4 items passed
   FAIL  record       13 of 14 items passed
           fail cell_area_um2: 5455.2, recorded as 5807.6 (within 116)
   SIGNOFF FAIL tva_tile (not signed off): 28 passed; failed: record; not applicable: frozen, macros, antenna, levels, faults
   figures: cell_area_um2=5455.2 power_mw=5.0725 setup_slack_ns=0.041325 hold_slack_ns=0.003686

The record's row stands in signoff/pending until a recorded run renews it.

The 378 buffers behind the tile's input ports remain. The input budget counts
its 20 ps minimum delay from the tile's mean clock arrival on the early
derate, while the capturing register takes the late one, so each such path
needs the derate on the tile's whole tree in hold delay. Fewer would need a
change of the tile's port budget, which the top's timing of its hub paths
rests on. The power is 0.014 mW above tile_route_2's, with a third of its
hold buffers; the workload's activity on the hub-facing inputs was not
compared between the two.
