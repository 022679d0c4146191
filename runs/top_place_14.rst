top_place_14: carry-save sums, kept prefix carries, a check stage in the tree
=============================================================================

After top_place_13 the worst placed paths were logic inside one stage: the
distance adders of ``u_lse`` (``log_2`` to ``distance_3``, -73.9 ps), the
center's 4-way sum into ``sum_total_q`` (-68.9 ps), the hubs' 4-way sum into
``sum_data`` (-63.0 ps) and the bitmap read with the depth check into the tree
unit's packet state (-56.6 ps). In every one of them synthesis had built the
carries as ripple chains of full adders, which the placed wires made slow.
Synthesis builds each path to just meet the clock by its own layout estimate,
which it reports as met with 2 ps to spare, so a stage that it reads as having
time gets cheaper logic, and a prefix tree written out in plain gates was
folded back into the same chains.

The sums are now a 4:2 carry-save row and one Kogge-Stone adder
(``tva_add4``, ``tva_prefix_add``). The same adder forms the tree LSE and both
distances in stage 3 of ``tva_lse``, the distances after a 3:2 row. The
carries of every level of the prefix tree carry a ``keep`` attribute, so that
synthesis leaves the tree in place. The trailing-zero count of ``tva_lse`` is gone, because the sticky bit
is the OR of the normalized bits below the round bit, which gives the same
result. The tree unit registers the parent's bitmap after the read and counts
its bits a cycle later, so the packet state and ``tree_loaded`` follow the
store by one cycle. ``LSE_LAT`` and the five registers of the score path are
unchanged. Floorplan, tile views and settings are those of top_place_13.
Synthesis took 49 s on 6 threads and the layout through placement 1 min 36 s
on 8.

::

   stage 3_3_place
   setup_wns_ps -43.2
   setup_tns_ps -1027.1
   hold_slack_ps -34.0
   instances 113157
   utilization_pct 76.3

.. list-table::
   :header-rows: 1

   * - figure
     - top_place_13
     - top_place_14
   * - WNS placed (ps)
     - -73.9
     - -43.2
   * - TNS placed (ns)
     - -9.5
     - -1.0
   * - failing endpoints placed
     - 379
     - 147
   * - hold before the clock tree (ps)
     - -34.7
     - -34.0
   * - synthesized cells / registers
     - 59,166 / 13,505
     - 67,784 / 13,576
   * - instances placed
     - 105,244
     - 113,157
   * - worst slack into ``u_lse.distance_3`` (ps)
     - -73.9
     - +279.9
   * - into ``sum_total_q`` (ps)
     - -68.9
     - +99.9
   * - into the hubs' ``sum_data`` (ps)
     - -63.0
     - +0.8
   * - into ``tree_fail_q``, ``tree_valid_q``, ``bad_q`` (ps)
     - -56.6
     - +21.0
   * - into hub 3's egress FIFO (ps)
     - -46.4
     - -14.3

Two trials on the way decided the form. Both had prefix adders also in stage 7
of ``tva_lse``, the sign choice of the distance moved from stage 4 into stage
3, and the depth check registered after the bit count. Without ``keep`` they
placed at -159.6 ps, because synthesis folded the adders back into chains.
With ``keep`` they placed at -255.2 ps, because synthesis read the tree unit's
store stage and stage 4 of ``tva_lse`` as having time and built the bit count
and the stage 4 product as chains. This run keeps the plain adders of stage 7
and the sign choice in stage 4, and registers the bitmap itself.

The worst placed paths are now the center core's scheduler
(``score_valid_q`` to ``pending``, -43.2 ps), the core reset to hub 3's
``t_out_pop`` (-35.5 ps), ``ic_v`` into hub 3's V memory (-34.4 ps), register 4
to register 5 of the score path (``sum_total_q`` to ``score_q``, -26.4 ps), the
head table's ``start_ptr`` to ``pfx_drop_q`` (-26.0 ps) and stage 7 of
``u_lse`` (``soft_6`` to ``lse_leading_7``, -20.8 ps). Hub 3's egress FIFO was
left as it was and now fails by 14.3 ps from ``u_egress.beat``.
``doc/tva_top_placed.png`` is drawn from this run. The global route, the
equivalence of the top and hold after a clock tree were not run.

The placed-design check of the top (``make top-check``) passes on this run's
DEF, with 56 checks passed and none failed. Some of its lines:

::

   PASS  outline 1262604 x 180372 database units (1262.604 x 180.372 um), exactly 7:1
   PASS  group 1: u_tile_4, u_tile_5 fixed R0 west of hub 1, u_tile_6, u_tile_7 fixed MY east of it, even tiles above
   PASS  channels between the tile rows 8.652 to 8.652 um, at most 10
   PASS  channels between the tiles of groups 0 and 1, 2 and 3 4.684 to 4.684 um, at most 10
   PASS  channels between the tiles and the 56 um hub columns 6.000 to 6.000 um, at most 10
   PASS  chain 8 runs from scan_in[8] through 4 flops and u_tile_8 to scan_out[8]
   PASS  chains 16 to 23 of the top's own flops at most 4000 long (longest 2255)
   PASS  every chain starts and ends at a flop within 24 um of its pins (farthest 6.8 um)
   PASS  signal routing up to M7, at most M7

The DEF has no scan chain section, so the check traces the 24 chains through
the nets, buffers and tiles. This shows their order, ends, clocks and
coverage, but it is not a shift simulation and it times nothing. The DEF
holds no signal wires yet, so the layer check reads the router's layer
settings and the power grid, and the wires themselves are left to a routed
run. The hub column is not an object in the DEF, so the check takes it as the
56 um column centered between the tiles' pin edges. With ``--fault orient``,
which turns tile 5 to MY in the check's copy of the design, the group 1 line
fails and the check exits with 1.
