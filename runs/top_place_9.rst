top_place_9: the tall tile and a wire model for the top
=======================================================

This run placed the third top netlist (59,166 cells, 13,505 registers), which
holds the RTL of that hour: register 4 of the score path split, a registered
``t_out_pop`` in the hubs, and the stream control's inputs registered first.
The functional constraints now hold ``scan_en`` at 0. The tile came from its
own run at 306 rows (tile_cts_1), 105.570 x 83.700 um, so the outline is
1,262.604 x 180.372 um with a center column of 94.608 um. Synthesis read the
tile's view of the run before tile_cts_1, which differs from it only in the
tile's hold margin.

The placement and its repairs used the platform's average signal wire of
32 ohm/um and 0.173 fF/um until this run. That is a mix of M2 to M4, where a
hop between two hub columns (about 230 um, the only rows on the way) cost up
to 350 ps. The top's long nets cross the tiles, which block M1 to M5, so they
run on M6 and M7 at about 12 ohm/um. The top's setup now sets
``set_wire_rc -signal -layers {M6 M7}``. Short nets cost their capacitance,
which differs little between layers. The tile keeps the platform's average,
since it routes on M2 to M5.

::

   stage 3_3_place
   setup_wns_ps -153.3
   setup_tns_ps -37201.9
   hold_slack_ps -33.8
   instances 104293
   utilization_pct 76.1

.. list-table::
   :header-rows: 1

   * - figure
     - top_place_8
     - top_place_9
   * - WNS placed (ps)
     - -1,428.6
     - -153.3
   * - TNS placed (ns)
     - -5,921.7
     - -37.2
   * - WNS placed, ``scan_en`` held low (ps)
     - about -970
     - -153.3

The netlist, the constraints and the wire model all changed at once, so the
table does not split the gain between them. The worst groups were the hubs'
``sum_data`` (-153 ps, the sum flops drawn toward the center), the tree unit's
``tree_fail_q`` from the bitmap memory (-153 ps), the west sampler skid
(-151 ps at ``smp_acc_data``, the skid drawn toward the tree unit), the
center's ``sum_total_q`` (-137 ps, its input registers drawn toward the hubs)
and the scan hops to the far tiles (-102 ps at ``u_tile_15/scan_in[0]``, 915
ps of buffered wire from the west end). top_place_10 takes up the wires. No
global route was run.
