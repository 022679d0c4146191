top_route_1: the top routed to GDS
==================================

This run routes the clock-tree database of top_cts_1, with no change to the
floorplan or the outline. The router ends with no marker, and the final
database is extracted with the platform's rules and timed on that at both
corners. ``build/tva_top/6_final.gds`` holds the routed tile's own layout, and
the memories stay empty cells, because the kit has no layout for them.
``doc/tva_top_routed.png`` is drawn from this run.

::

   route: call 1 leaves 0 markers
   stage 6_final
   setup_wns_ps -57.2
   setup_tns_ps -1361.3
   hold_slack_ps 8.9
   instances 1598218
   filler_instances 1465118
   utilization_pct 76.9
   ss setup_slack_ps -57.2 setup_tns_ps -1361.3 hold_slack_ps 24.0 hold_tns_ps 0.0
   ff setup_slack_ps 167.3 setup_tns_ps 0.0 hold_slack_ps 8.9 hold_tns_ps 0.0

Global route read worse than placement
--------------------------------------

In top_place_13 the top read about 250 ps worse at global route than placed.
On this run's tree the first global route read -703 ps, and the same database
read -92 ps when the router's timing left out its allowance for crosstalk
between neighbouring wires. Sign-off times the top by the Liberty tables on
extracted wires and sees no crosstalk, so the top's setup now sets
``timing_by_tables``, and the router hook aims the top's timing and repairs at
the tables alone. The tile keeps the default. On the tables the same routes
read -90.1 ps, and the extracted final design -57.2 ps.

The worst routed paths are the long wires that top_place_13 had already
shown at global route. The repeater chains from the hubs to the center run in
the channel between the tile rows, and
there the router put 30 to 40 um stretches of them on M2 and M4, at 46 and
20 ohm/um against 12 on M6. The nets from the tiles east of a hub to the hub's
logic must cross the hub's memories, which block M2 to M4. The router sent
many of them through the 1 um gap between the two memories, and the rest round
them: one output of ``u_tile_6`` to a buffer 42 um away carried 39 fF of wire
against 10 fF placed, and the tile's clock to output rose from 547 to 746 ps.
Forcing the 21,852 nets longer than 30 um onto M5 to M7, with the crosstalk
allowance still on, made it worse (-1,401 ps, 103 congested gcell edges), so
the layers stay the router's choice.

The repairs at global route did harm. The design repair added 84,435 buffers
in 69,895 nets for sharper edges on the wires over the tiles, which no limit
asks for, and the setup repair that followed took the worst slack from -90 to
-320 ps. Global route now repairs hold only, and setup is left for the routed
database.

Shorts over the memories
------------------------

The first detailed route, from a global route with 9 congested gcell edges,
left 155 markers after 16 minutes, 153 of them shorts between signal wires on
M6 at the pin edge of ``u_hub_0``'s memories (a few at ``u_hub_1``). Two more
calls that went on from those wires left 155 again. The cause is the grid:
over the memories it joins every M5 strap to every M8 strap by a stacked via
that is 1.6 um tall on M6, so a third of the M6 tracks over a memory end at
every M5 strap. Every net from the east tiles to the hub crosses there on M6.

.. list-table::
   :header-rows: 1

   * - global route
     - congested gcell edges
     - WNS (ps)
     - detailed route
   * - M6 counted whole
     - 9
     - -87.2
     - 155 markers
   * - M6 30 % less on the whole die
     - 594
     - -159.2
     - not run
   * - M6 30 % less over the memories, gaps closed below M5
     - 458
     - -117.0
     - not run
   * - stacks over the memories thinned to every third M8 strap, M6 10 % less there
     - 146
     - -59.5
     - 0 markers

The global route script now removes the stacked vias from M5 to M8 over the
memories except at every third M8 strap, with the grid's fill beside each
removed stack (2,812 shapes), and checks both grids again before routing.
Every M5 strap over a memory keeps three stacks and the memory's pins. The 146
congested edges were left to the detailed route, which cleared them.

Figures
-------

Slack by the tables at SS and FF, each corner timed in the same session
(ps, TNS in ns). Cells leave out the 1,465,118 fillers.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS SS
     - TNS SS
     - hold SS
     - setup FF
     - hold FF
     - cells
     - time (6 threads)
   * - 3_3_place (top_place_14)
     - -43.2
     - -1.03
     - -34.0 ideal
     - not read
     - not read
     - 113,157
     - 1 min 36 s (8)
   * - 4_cts, placement estimate
     - -47.5
     - -1.03
     - +17.3
     - +174.4
     - +0.4
     - 128,581
     - 5 min 55 s
   * - 5_1_grt, global-route estimate
     - -59.5
     - -1.92
     - +24.0
     - +165.8
     - +5.6
     - 133,100
     - 1 min 30 s
   * - 5_2_route
     - not timed
     - not timed
     - not timed
     - not timed
     - not timed
     - 133,100
     - 4 min 38 s
   * - 6_final, extracted
     - -57.2
     - -1.36
     - +24.0
     - +167.3
     - +8.9
     - 133,100
     - 44 s with fill and extraction

The GDS took 1 min 20 s. Clock arrivals on the extracted wires (ps, late
derate):

.. list-table::
   :header-rows: 1

   * - group
     - SS min / mean / max
     - FF min / mean / max
   * - top flops, ``clk_core``
     - 573.9 / 586.6 / 631.8
     - 353.5 / 364.8 / 401.0
   * - top flops, ``clk_cfg``
     - 584.3 / 584.8 / 586.1
     - 339.6 / 340.2 / 341.6
   * - tile clock pins
     - 349.9 / 359.2 / 371.1
     - 240.4 / 248.1 / 257.6
   * - tile flops, pin plus insertion
     - 614.2 / 623.5 / 635.4
     - 399.6 / 407.4 / 416.9
   * - memory clock pins
     - 550.3 / 571.5 / 601.2
     - 342.7 / 360.5 / 381.9

The routed trunk is 35 ps slower to the tiles than its placement estimate at
SS and 31 ps at FF, so the tiles' flops now come 36.9 ps after the top's mean
at SS and 42.6 ps at FF.

What is left
------------

At SS 37 endpoints fail. 32 are ``u_acc_west`` behind ``smp_acc_ready``
(-52.3 ps): the input's hold needs about a tenth of the tree's latency, which
the hold repair gave it as five BUFx4 (150 ps), and that is more than its
setup can spare after the 500 ps budget. The others are three paths inside
``u_center`` (-24.6 ps), ``u_tile_1`` into ``u_hub_0`` (-19.7 ps) and
``smp_tgt_valid`` (-2.9 ps). No ECO was run on the routed database. The
report's check fails on the 52 unloaded input ports that top_cts_1 describes.
The removal of stacks belongs in the floorplan's grid and is done at global
route only because the floorplan was frozen for this run.
