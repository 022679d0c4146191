top_place_12: long nets held to M6 and M7 in the router
=======================================================

top_place_10 placed at -82.8 ps but read -384.2 ps at global route, because
the router put part of the hub-to-center nets, which placement had buffered
for M6 and M7, on M2 to M5. This run held every signal net whose pins span
more than 150 um to M6 and M7 with the router's own net layer setting, before
each repair of the placement and again before the global route (4,499 nets
before the electrical repair, 3,463 at the global route). Nothing else changed.

::

   stage 3_3_place
   setup_wns_ps -89.5
   setup_tns_ps -15416.3
   hold_slack_ps -34.7

   [INFO GRT-9038] Overflow of the first routes: 191111 tracks on 51725 gcell edges
   Total         23241480       3297728           14.19%             0 /  0 /  0
   setup_wns_ps -657.1    (global route)
   setup_tns_ps -207223.0

.. list-table::
   :header-rows: 1

   * - figure
     - top_place_10
     - top_place_12
   * - WNS placed / routed (ps)
     - -82.8 / -384.2
     - -89.5 / -657.1
   * - TNS placed / routed (ns)
     - -9.6 / -103.3
     - -15.4 / -207.2
   * - overflow of the first routes (tracks)
     - not read
     - 191,111
   * - M6 and M7 use at the end (%)
     - 12.4, 7.5
     - 15.4, 9.3

The routed figures got worse, with ``u_acc_east.ready_q`` (-657 ps) and the
tree unit's acceptance state (-492 ps) at the top of the list, and the first
routes overflowed heavily on the two layers. The setting was taken out again,
so the flow is that of top_place_10. Why the held nets time worse was not
found: the detours that the overflow forced, and vias into pins that leave the
range, are both possible and were not told apart.
