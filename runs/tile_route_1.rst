tile_route_1: the tile routed to GDS, with views from the routed layout
========================================================================

The tile of tile_cts_1 now runs on through global route, timing repair on the
global-route parasitics, detailed route, filler cells, extraction and the GDS
merge. Its LEF, its three Liberty views (each corner in a session of its own,
from the constraints without a driving cell and on the extracted parasitics)
and its hand-off netlist, SPEF, SDC and GDS are written from ``6_final``.
The whole tile, from the netlist to the views, took 3 min 12 s on 6 threads::

   THREADS=6 make tile-route tile-final tile-gds tile-views

Global route repairs both corners with a setup margin of 10 ps and a hold
margin of 8 ps. The margin is 3 ps over the tree's own, because hold inside a
block reads 4 to 6 ps worse in flat timing than alone. The first complete
route, at 5 ps and with 0.15 on M2, ended at +4.7 ps of FF hold on the
extracted parasitics, which flat timing could turn negative, and at +46.2 ps
of SS setup. At 8 ps the repair added 531 hold buffers, against 352 at 5 ps,
and the SS setup slack ended at +24.2 ps.

Layer adjustments
-----------------

Every pin of the tile sits on M4 at its east edge, so the demand is mostly
horizontal (M4 is 52% used, M2 32%, M3 36% and M5 26%). Cuts near the
platform's flat 0.25, and heavier ones on M2, left overflow on the horizontal
layers, so little of M2 and M4 is now held back. The repaired layout is routed again in full,
because the incremental update after the repairs left one overflowing edge
that a full route clears. The stage fails on any congested edge.

.. list-table::
   :header-rows: 1

   * - M2, M3, M4, M5
     - hold margin (ps)
     - overflowing edges after repair
   * - 0.5, 0.3, 0.2, 0.25
     - 5
     - 442 (incremental update)
   * - 0.3, 0.2, 0.15, 0.15
     - 5
     - 26 (incremental update)
   * - 0.2, 0.15, 0.05, 0.1
     - 5
     - 1 (incremental update)
   * - 0.15, 0.15, 0.05, 0.1
     - 5
     - 0 (full route)
   * - 0.15, 0.15, 0.05, 0.1
     - 8
     - 2 (full route)
   * - 0.1, 0.15, 0.05, 0.1
     - 8
     - 0 (full route), kept

Detailed route then took 25 s and ended with no marker::

   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 229380 um.
   Total number of vias = 382604.

Filler
------

The gaps are filled with ``FILLER`` and ``FILLERxp5`` of both flavours, since
a gap takes the implant of its neighbours (101,731 cells). No decap is
placed. Sign-off judges the static drop, which decap does not change, and
decap added after routing can break spacing to the wires.

Results
-------

Slack is in ps, by the placement estimate at ``4_cts``, by the global-route
estimate at ``5_1_grt`` to ``5_3_fill``, and on the extracted SPEF (read for
each corner) at ``6_final``. TNS was 0 at both corners in every stage.

.. list-table::
   :header-rows: 1

   * - stage
     - SS setup
     - SS hold
     - FF setup
     - FF hold
     - instances
     - utilization (%)
   * - 4_cts
     - +22.6
     - +7.7
     - +137.4
     - +5.8
     - 37,734
     - 66.5
   * - 5_1_grt, 5_2_route
     - +24.8
     - +18.1
     - +137.8
     - +6.6
     - 38,601
     - 67.5
   * - 6_final
     - +24.2
     - +16.9
     - +133.5
     - +6.2
     - 38,601 and 101,731 fillers
     - 67.5

Of the 38,601 cells, 1,228 are taps and 8,134 of the other 37,373 are SLVT
(21.8%). The sign-off command's own extraction, in
``signoff run signoff/tva_tile.toml --only routing,placement,macros,grid,slack,electrical,clocks``
(build/so_tile_quick, 15 minutes on 4 jobs), passed every item of those groups::

   setup_slack_func_SS_ns 0.031146     hold_slack_func_FF_ns 0.007098
   clock_skew_ns 0.023085              port_skew_ns 0.012810
   clock_slew_ps 24.686                router_violations 0
   placed_cells 37373                  utilisation_pct 67.55
   die_area_um2 8836.2                 wire_length_um 229380

The whole sign-off of this layout
(``signoff run signoff/tva_tile.toml -j 4``, build/so_tile_full, 27 minutes)
passed every check that it judged. Its verdict is SIGNOFF FAIL on one item
alone, because ``runs/signoff.csv`` has no row for the tile yet::

   PASS  drc          3 of 3 items passed, 1597 s
   PASS  lvs          7 of 7 items passed, 225 s
   PASS  ir           2 of 2 items passed, 1297 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for tva_tile: run once with --record, and commit it
   figures: synth_cells=28931 ... power_mw=5.1225 period_ns=0.943 setup_slack_ns=0.031146 hold_slack_ns=0.007098

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - static drop (%, mV)
     - 0.155, 1.08
   * - power at TT (mW)
     - 5.12
   * - DRC markers judged
     - 0 (13,087 in the 8 rules that stock blocks break, 36 of 99 windows)
   * - synthesized cells
     - 28,931

Not checked
-----------

The drop was computed with each rail fed over its 20 M5 straps, as the tile's
pins give it. The top joins those straps from its own grid, so the tile's
share of the drop in place is only as small as that grid makes it. The
equivalence and rtl checks compare with ``scan_en`` at 0 and leave out the
scan outputs, and 416 of 20,300 compare points of the rtl check rest on random
cycles. Hold at the top in flat timing has not been read against the +7.1 ps
that the tile keeps.

The project's own checks in these stages were seen to fail: global route
stopped on 2 congested edges (M2 at 0.15 with an 8 ps hold margin), detailed
route with a 4 s time limit stopped on 8,284 markers, and the GDS merge
without the SLVT cell library stopped on 83 cells that had no layout.
