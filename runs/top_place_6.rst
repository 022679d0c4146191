top_place_6: clean rebuild through make
=======================================

This run rebuilt the top from an empty build folder with ``make top-synth
top-place top-congestion``, on the RTL of that hour (59,411 cells, 13,559
registers) and the tile of 306 rows. It is the reference for the floorplan of
top_place_5. The whole run took 4 min 40 s on 8 threads, synthesis included.

::

   stage 3_3_place
   setup_wns_ps -1096.1
   setup_tns_ps -5722531.3
   hold_slack_ps -40.6
   instances 101086

   [INFO GRT-9038] Overflow of the first routes: 120818 tracks on 29946 gcell edges
   Total         23454785       3086026           13.16%             0 /  0 /  0
   setup_wns_ps -966.3    (global route)
   setup_tns_ps -4424026.7

With ``scan_en`` held low in an analysis session, WNS is -969.5 ps placed and
-667.5 ps routed, TNS -551.7 and -278.3 ns. The worst groups at global route:

.. list-table::
   :header-rows: 1

   * - endpoint
     - slack (ps)
     - cause
   * - ``u_hub_0.sum_data``, ``u_hub_3.sum_data``
     - -667.5, -577.2
     - 4-way add of the tile partials, and the sum flops drawn toward the
       center
   * - ``u_center.u_core.sum_lead_q``
     - -626.3
     - 4-way add, mask and leading-zero count in one stage
   * - ``u_center.u_io.u_status.sticky_bits``, ``u_ingress.step_closed``
     - -562.1, -534.1
     - ``core_rst_n_q`` feeds the center's control through a buffer tree
       that spans the strip, with hops of 220 ps
   * - ``smp_acc_data``, ``u_acc_west``
     - -475.3
     - the west sampler skid drawn toward the tree unit
   * - ``u_center.u_io.u_egress`` control, ``egr_tlast``
     - -464.8, -442.0
     - ``egr_tready`` (330 ps in) steers the egress control and the hubs'
       FIFOs across the strip
   * - ``u_tile_1/out_pop``, ``u_tile_13/out_pop``
     - -444.7, -318.5
     - the hubs' ``ec_push`` from the center, decoded into the tiles' pops
       without a register
