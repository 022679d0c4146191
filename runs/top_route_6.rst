top_route_6: the closing top layout
===================================

The top was built from its synthesis (netlist of 0d72d3d: the gated egress
queue and the reset-cross fix) to GDS by the flow of commit 38e9cf1, with the
tile of tile_signoff_3, by ``make top-gds`` at 8 threads in about 20 minutes.
Its views were then rebuilt (``make views``, every Liberty within 1.0 ps of
the routed top) and committed in dde7456. Figures are the flow's: the
placement estimate up to the clock tree, the routes' estimate at global
route, and the extraction of the DEF after the detailed route.

.. list-table::
   :header-rows: 1

   * - stage
     - SS setup (ps)
     - hold (ps)
     - notes
   * - clock tree
     - +2.2
     - +0.1
     - 192 port registers moved to earlier leaves, worst 19.8 ps from the
       mean
   * - global route, first estimate
     - -128.3
     - -25.6
     - design repair: 1,055 buffers in 1,018 nets; 10,273 hold buffers
   * - global route, rerouted
     - -75.1
     - -11.4
     - 128 congested gcell edges, cleared by the detailed route (0 markers)
   * - routed and filled, extracted
     - +5.2
     - +2.8 (FF)
     - before the ECO
   * - ECO, clock round
     - +5.2
     - +0.3 (FF)
     - one delay buffer ahead of each register tree; 28 late port registers
       of ``u_hub_1`` on 5 branches of their own; 44 nets rerouted
   * - ECO, repair round
     - +3.1
     - +5.7 (FF)
     - 5,848 nets touched, 3,691 cells new, moved or resized (3,403 of
       them hold buffers to the 5 ps margin, 9 design-repair buffers);
       0 markers; no further round needed
   * - final report
     - +3.1
     - +5.7
     - 68 slew pins over 320 ps at SS, worst ``rebuffer12316/A`` 403.8 ps;
       1,626,382 instances (1,508,931 fillers), 76.3% utilization

The worst path from ``egr_tready`` meets setup at SS by 32.1 ps (28.1 ps
short on top_route_4), through the trunk, one leaf and the next-state logic,
with four hold buffers of the input on the way.

All 68 slew pins are loads of M6 wires that span 200 to 240 um between two
hubs, across two tile columns, driven by BUFx10 to BUFx24; they stay open in
``signoff/pending`` (see top_estimates_1 for the three fixes tried).

Clock arrivals by ``flow/tva_top/clock_report.tcl``, each port register
midway between its early and late arrival against the mean of the top's
registers, as the clock check takes them (limit 47.15 ps):

.. list-table::
   :header-rows: 1

   * - port registers
     - SS min / max (ps)
     - FF min / max (ps)
   * - center (801)
     - -17.3 / +19.0
     - -10.4 / +13.9
   * - hub 0 (384)
     - -7.3 / +21.5
     - -1.7 / +14.1
   * - hub 1 (384)
     - +11.5 / +43.4
     - +7.1 / +22.6
   * - hub 2 (384)
     - -11.3 / +12.0
     - -8.4 / +6.4
   * - hub 3 (384)
     - -11.2 / +16.0
     - -6.3 / +9.5

The thin corner is SS, with 3.7 ps to spare on ``u_hub_1``'s lane registers,
whose whole group comes 11 to 43 ps after the mean on the extracted wires.
The next step there is a balanced branch of the tree for that group at the
clock-tree stage rather than copies of leaves in the ECO.

Worst hold at each memory's inputs at FF (design review R3-3): score stores
+15.1 and +14.6 ps, bitmap memory +19.1 ps, descriptor memory +17.0 ps, the
hub memories +5.7 to +32.2 ps. All 70 inputs named in R3-3 meet the 5 ps
margin with the delay cells of the repairs.

The checks that ``make signoff`` runs beside the sign-off command were run
one by one on this layout:

.. list-table::
   :header-rows: 1

   * - check
     - outcome
   * - ``make flat-timing`` (both netlists, each tile's SPEF under its path)
     - pass in all four sessions: func SS setup +3.1 ps and hold +19.6 ps,
       func FF hold +5.7 ps, shift SS and FF met
   * - ``make check-targets-top``
     - pass: SLVT 5.8%, outline exactly 7:1, channels 8.652 um between the
       tile rows and 4.684 um between tile columns
   * - ``make check-final``
     - pass: reset from X on RTL and on the final netlists (589 cycles
       checked), scan shift of every chain of both levels, score latency 5
       cycles (the sixth register fails), reset from random starts 9 of 9,
       reset across CONFIG writes and commands in both domains, the slot
       queue seen full with entry 3 at its head 56 times

The flat timing first failed on all four sessions with every slack met: its
count of unmatched SPEF entries took in the timer's note that a capacitor of
the tile's extraction joins two nodes of one net (``scan_in[1]``), once for
each of the 16 tiles. That note now goes to the report and no longer counts
as unmatched; an entry that matches no net or pin still fails the session.
The tile's views and sign-off were not rerun (its GDS is that of
tile_signoff_3, bit for bit).
