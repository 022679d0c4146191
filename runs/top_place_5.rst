top_place_5: the floorplan on the second netlist
================================================

This run settled the top floorplan: the tile of 306 rows
(104.652 x 83.700 um, a trial run of the tile flow at that height), the second
top netlist (60,930 cells, 14,038 registers, the tile timed by its slow view),
no fences, M8 every 5.4 um. The outline is 1,262.604 x 180.372 um, exactly 7:1,
with the center column at 102.816 um. Floorplan and pins took 12 s, the first
placement with the scan stitch 19 s, timing-driven placement 47 s, repair and
legal placement 71 s, and the global route 31 s, on 8 threads. Synthesis took
131 s of CPU.

Reports
-------

::

   stage 3_3_place
   setup_wns_ps -1161.8
   setup_tns_ps -5836409.5
   hold_slack_ps -40.9
   instances 99153

   [INFO GRT-9038] Overflow of the first routes: 119569 tracks on 28409 gcell edges
   [INFO GRT-0096] Final congestion report:  Total 23439993 3075702 13.12%  0 / 0 / 0
   setup_wns_ps -1011.0    (global route)
   setup_tns_ps -4402147.1

The global route ends without overflow after 14 rounds, at 22% use on M4, 13%
on M6 and 7% on M7. Inside the tiles' outlines it uses M6 and M7 only, so the
tiles' obstructions hold. The scan trace from every ``scan_in`` reaches its
``scan_out``: chains 0 to 15 run head flop, the tile's four chains, tail flop,
chains 16 to 21 hold 2,329 or 2,330 flops each and chains 22 and 23 hold 27,
all with their end flops in the west end.

Worst paths
-----------

Most of the TNS comes from ``scan_en``. It arrives at the west edge 500 ps into
the cycle in the functional mode and reaches 14,000 scan flops and all 16 tiles
across 1,260 um, so the tiles' ``scan_en`` pins miss by up to 1,160 ps. An
analysis session that held ``scan_en`` low (not part of the flow) shows the
rest:

.. list-table:: Worst endpoints with ``scan_en`` held low, by group (ps)
   :header-rows: 1

   * - endpoint
     - placed
     - routed
     - cause
   * - ``u_hub_0.sum_data`` from ``u_tile_3/part_data``
     - -823.8
     - -811.0
     - the 4-way add takes about 600 ps of cells after the tile's 188 ps,
       and the placer drew the sum flops toward the center
   * - ``scan_chain_14_tail/SI``, ``u_tile_15/scan_in[0]``
     - -751.0
     - -353.9
     - the long scan hops, register to register, are timed at 943 ps in
       the functional mode
   * - ``u_center.u_core.sum_lead_q``
     - -738.5
     - -601.9
     - 4-way add, mask and leading-zero count in one stage, about 1,000 ps
       of cells
   * - ``u_center.u_io.u_status`` counters and sticky bits
     - -653.4
     - -434.5
     - ``pfx_user`` from the south pins reaches the counters before any
       register
   * - ``u_acc_west``, ``smp_acc_data``, ``smp_acc_valid``
     - -609.9
     - -391.9
     - the west sampler skid sits toward the center, and ``smp_acc_ready``
       steers its 32 data flops without a register
   * - ``u_tree`` control from ``u_center.u_io.u_ingress.tree_start``
     - -418.5
     - -218.3
     - wire between the center's stream control and the tree unit
   * - ``core_rst_n_q``, ``u_cfg`` toggles from ``rst_core_n``
     - -149
     - not read
     - the synchronizer's scan bypass is built with a consensus term, so
       the pin reaches the flops in the functional mode too

With the placement estimate a hop of one tile width (about 225 um between two
buffers) costs 350 ps, where the global route's layers give about a third of
that. Buffers can stand only in the hub and center columns and in the channel
between the tile rows.

Not checked
-----------

No clock tree, detailed route, DRC, IR drop or hold repair was run. The
memories' figures rest on their typical views with the derates of the
constraints, and the tile's on a view of a placed trial tile, so every figure
here is an estimate. The tile flow itself still builds a tile of 64.80 um,
which the top rejects (center column -386.6 um), so ``make top-place`` fails
until the tile's core height is 82.62 um.
