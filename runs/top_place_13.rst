top_place_13: more repair effort on the deep stages
===================================================

After top_place_10 the worst placed paths were logic inside one stage (the
center's sum into ``sum_total_q``, the hubs' 4-way add, the merge weights'
``u_lse``), which sizing alone does not shorten. The top's setup now asks the
repairs for high effort, which rebuilds more of the logic on the worst paths
and places it again. The tile keeps the normal effort. Netlist, tile and
floorplan are those of top_place_10, and the whole run through make took
2 min 41 s on 8 threads, tile included.

::

   stage 3_3_place
   setup_wns_ps -73.9
   setup_tns_ps -9499.6
   hold_slack_ps -34.7
   instances 105244
   utilization_pct 76.0

   Total         23241103       3245786           13.97%             0 /  0 /  0
   setup_wns_ps -321.0    (global route)
   setup_tns_ps -113067.0

.. list-table::
   :header-rows: 1

   * - figure
     - top_place_10
     - top_place_13
   * - WNS placed / routed (ps)
     - -82.8 / -384.2
     - -73.9 / -321.0
   * - TNS placed / routed (ns)
     - -9.6 / -103.3
     - -9.5 / -113.1
   * - failing endpoints placed
     - 424
     - 379
   * - instances
     - 104,107
     - 105,244

The worst placed groups are now the merge weights' ``u_lse`` (-73.9 ps), the
center's ``sum_total_q`` (-68.9 ps), the hubs' ``sum_data`` (-63.0 ps), the
tree unit's ``tree_fail_q``, ``tree_valid_q`` and ``bad_q`` (-56.6 ps) and hub
3's egress FIFO behind ``egr_tready`` (-46.4 ps). At global route the worst
are still register 3 of the score path, ``u_hub_0.sum_data`` to
``u_center.u_core.input_data_q`` (-321.0 ps, about 470 um), and ``egr_tready``
into hub 0's egress FIFO (-255.2 ps). ``doc/tva_top_placed.png`` is drawn from
this run. Hold before the clock tree and the scan trace were not checked.
