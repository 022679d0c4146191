top_route_7: repeater rows between the groups
=============================================

In top_route_6 all 68 pins over the 320 ps slew limit were loads of M6 wires of
200 to 240 um between two hubs, across two tile columns. The channel between
groups 0 and 1 (and between groups 2 and 3) lies at the middle of those spans,
but at 4.684 um it kept no row once the tiles' 1.08 um halos were cut away, so
no repeater could stand there. Most of these nets are the egress lanes of hubs 0
and 3 on their way to the FIFO in the center, running along the north edge at
y = 164 to 176 um; the rest are broadcasts from the center and the ingress to
hubs 0 and 3.

The fix is in the floorplan. The two channels are now 7.276 um (setting
``repeater_channel``, 7.2 um rounded up to the block step), which leaves a
column of rows 5.076 um wide between the halos. The taps drop pieces of row
under 4.5 um (``row_least``, 5.0 before), which still empties the pin channels
(3.84 um of row) and the two channels at the center column. The width comes from
the center column, which falls from 94.608 to 89.424 um (at least 85 by the
plan); the west end and the hub columns keep their widths, because the hub
columns hold the lane stages and memories and the west end the configuration
block and the scan ends. The egress FIFO's columns now lie within 44 um of the
middle of the egress pins (48 before), so that they fit the narrower column:
29 columns of 67 rows.

After the first placement, ``flow/tva_top/repeaters.tcl`` gives every net with
its driver on one side of either channel and loads on the other a buffer in the
channel, on the line from the driver to the middle of the far loads, and moves
the far loads to it. Clock and scan nets and constants are left out, and so are
nets whose far side holds an output port (none here). The buffer is the
smallest of BUFx4f, BUFx6f and BUFx12f whose reach covers the far loads' span
(80 and 160 um), fixed at 60% of the sites, and kept by the repairs.

The top was built from the netlist of top_route_6 (same synthesis) with the
tile of tile_signoff_3 by ``make top-gds`` at 8 threads in about 10 minutes.

.. list-table:: Repeaters
   :header-rows: 1

   * - channel
     - nets
     - BUFx4f
     - BUFx6f
     - BUFx12f
   * - groups 0 and 1 (x = 309.8 to 317.1 um)
     - 520
     - 84
     - 89
     - 347
   * - groups 2 and 3 (x = 973.8 to 981.1 um)
     - 429
     - 171
     - 72
     - 186

.. list-table:: Stages (flow's figures: placement estimate, routes' estimate, extraction)
   :header-rows: 1

   * - stage
     - SS setup (ps)
     - hold (ps)
     - notes
   * - placement
     - +66.1
     - -14.7
     - 4 slew misses, all on nets that repair_timing rebuilt after the
       repeaters went in; 86,967 instances (101,284 in top_route_6)
   * - clock tree
     - +0.05
     - +2.5
     - 128 port registers moved to earlier leaves, worst 19.9 ps from the mean
   * - global route, rerouted
     - -55.2
     - -6.5
     - design repair found 911 slew misses (1,439 in top_route_6) and put 818
       buffers in 806 nets; 6,470 hold buffers; 252 congested gcell edges,
       cleared by the detailed route (0 markers)
   * - routed and filled, extracted
     - +6.7
     - +3.1 (FF)
     - before the ECO (+5.2 and +2.8 in top_route_6)
   * - ECO
     - +5.0
     - +9.1 (FF)
     - one round: 5,961 nets touched, 3,624 cells new, moved or resized;
       0 markers
   * - final report
     - +5.0
     - +9.1
     - **no slew, capacitance or fanout miss**; 1,655,106 instances
       (1,537,459 fillers), 76.3% utilization

The slew at the loads of the nets that cross either channel, read on the
extracted final layout at SS (scratch script over the final database and SPEF,
a net counted where its pins lie more than 3 um on both sides of a channel's
middle, or where it touches a repeater):

.. list-table::
   :header-rows: 1

   * - layout
     - nets
     - worst load slew (ps)
     - loads over 320 ps
   * - top_route_6
     - 916
     - 479.7 (``u_hub_0.u_vmem.u_macro/we_in``), 403.8 on a cell
     - 74
   * - top_route_7
     - 1,927 (each repeater splits a net in two)
     - 238.6 (``hub_repeater_east_412/A``)
     - 0

Port registers against the mean of clk_core, by the flow's clock report on
the final layout (the limit is 47.15 ps):

.. list-table::
   :header-rows: 1

   * - group
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - center
     - -17.9 to 8.5
     - -11.2 to 5.9
     - -9.0 to 4.6
   * - hub_0
     - -2.5 to 18.4
     - -0.4 to 16.8
     - 1.2 to 16.9
   * - hub_1
     - 1.0 to 31.4
     - -2.1 to 18.8
     - -3.2 to 12.0
   * - hub_2
     - -17.8 to 5.6
     - -12.9 to 4.1
     - -10.6 to 2.6
   * - hub_3
     - -22.7 to 4.7
     - -20.1 to 2.2
     - -18.5 to 1.2

The worst offset is 31.4 ps, 15.7 ps inside the limit, where top_route_6 had
43.4 ps. ``make check-targets-top`` passes on the final DEF: outline exactly
7:1, channels between tiles 7.276 um, between the tile rows 8.652 um, SLVT
2.5% of the cells.

A branch of its own for each hub's port registers
-------------------------------------------------

A second build (top_branch_1, not kept) gave each hub's 384 port registers a
branch of their own at the clock-tree stage: from the clock pin along the
channel between the tile rows, a buffer for each half of the hub column, 17
leaves of equal load, and delay buffers at the branch's root up to the tree's
mean (10 to 15 of them). At the tree stage each group came out within 14.6 ps
of the mean, but on the extracted layout the branches of hubs 0 and 1 arrived
13 to 26 ps early at SS and the ECO delayed 196 registers to bring the others
in, which left hubs 2 and 3 spread from -40.4 to +23.3 ps at SS: 6.8 ps inside
the limit, against 15.7 ps for the builder's tree above. The setup figure was
+7.0 ps and hold +5.0 ps at FF. The branch code was not kept; the builder's
tree with the moves of the clock-tree stage and the ECO stays.

The views of this layout were rebuilt and committed in f8db660, and its whole
sign-off is top_signoff_5.
