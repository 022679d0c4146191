top_route_2: the top rebuilt from a clean build, closed by an ECO stage
=====================================================================

The whole flow ran from an empty ``build/`` on committed files (tile, tile
views, top synthesis and every top stage, 8 threads), first at commit 6c2e836
and then with the fixes below, ending at commit 7c3b639 (flow), which
top_signoff_1 judged. The tile came out equal to tile_route_1: SS
setup +24.2 ps, FF hold +6.2 ps, 38,601 cells and 101,731 fillers, and its GDS
byte for byte the same in every rebuild of this run (MD5
``1b515a4ad6e6efc9d76baf6f3e7ea09b``).

What the first build showed
---------------------------

Global route stopped the flow. It left 146 congested gcell edges over the
memories, as in top_route_1, and the script failed on any congestion. Every
one of those edges exceeds only the capacity that the layer adjustments hold
back and still has free tracks, and the detailed route of top_route_1 cleared
them. The top now lets global route leave up to 200 such edges to the detailed
route (``route_congestion_limit``), which must end with no marker.

The final report then failed on 52 unconstrained endpoints. They are input
ports that drive nothing (``cfg_wdata[31:2]``, the AXI protection and low
address bits, ``pfx_last`` and others that the interface leaves unread). The
report now lists such ports apart (``6_final.dead_inputs.rpt``, and
``dead_inputs`` in the summary) and still fails on any other unconstrained
endpoint: with the output delay of ``cfg_rdata[0]`` taken away by a planted
hook it stopped with ``constraints leave endpoints or clocks open (cfg_rdata[0]
and 0 more)``. The sign-off command asks for the same ports under
``[[allow]] what = "unread_input"``, each with its reason.

On the extracted wires of this build the top had SS setup +1.9 ps and FF hold
-3.1 ps (TNS -5.6 ps). Every failing hold path ended at
``u_tree.u_bitmap.u_macro``:

.. code-block:: text

   Startpoint: u_tree.bypass_q$_DFF_P_   Endpoint: u_tree.u_bitmap.u_macro   Corner: ff
    25   102.63   21.92  341.30 ^ clkbuf_10_3__f_clk_core/Y (BUFx12f_ASAP7_75t_L)
                 152.33  493.63 ^ u_tree.u_bitmap.u_macro/wclk (fakeregfile_64x64)
                          -3.13   slack (VIOLATED)

The clock script hangs each memory on the input net of the nearest leaf buffer
that clocks the flops starting its shortest input paths. For ``u_bitmap`` those
flops lie 202 um away, and the wire from that net to the memory took 152 ps at
FF, so the memory came 165 ps after its flops instead of one buffer ahead.
Where that leaf is more than 60 um away, the memory now takes the nearest leaf
of the whole ``clk_core`` tree (13 um for ``u_bitmap``), which arrives the same
within the tree's skew. The memory clock pins spread 349.3 to 493.7 ps at FF
before (late derate), and 353.4 to 398.9 ps on the final layout, against
350.4 to 426.0 ps for the flops of ``clk_core``. SS setup became +8.2 ps and FF hold -0.3 ps, on one
scan stitch in ``u_hub_0`` with 56 ps of clock skew between its flops.

A hold margin of 5 ps at global route (it had none) gave SS setup -0.3 ps and
FF hold -1.6 ps, now on four hub-to-tile paths, so a change of a few ps in the
flow's repairs moves the misses from one place to another. The last misses are
therefore repaired on the extracted routed layout.

ECO stage
---------

``flow/tva_top/eco.tcl`` (stage ``5_4_eco``) starts from the filled layout,
extracts it and reads the parasitics once for each corner, removes the
fillers, repairs hold and then setup to 4 ps, legalizes, removes the wires of
every net whose pins changed or whose cells moved, routes incrementally, and
fills again. The final stage starts from it.

::

   eco: before: ss setup -0.3 hold 15.7, ff setup 181.6 hold -1.6
   eco: 2361 nets touched, 286 wires removed, 1324 cells new, moved or resized
   eco: route leaves 0 markers
   eco: after: ss setup 7.1 hold 20.0, ff setup 183.0 hold 6.6

Hold repair found 19 endpoints within the margin and inserted 1,178 small
buffers (+0.1% area), 153 cells were resized; setup repair resized 10 cells on
the ``smp_acc_ready`` paths into ``u_acc_west`` and ``u_tgt_west``.

Names
-----

The first whole sign-off of this layout stopped in every netlist check: the
trunk buffers of the tile clock and the scan chains' tie cell had given their
own names to their output nets, and a netlist reader does not take a wire and
a cell of one name (``clk_tile_center``, 17 in all). The nets now carry a
suffix, and the final report fails if a net bears an instance's name; run on
the old layout, it stopped with ``17 nets bear an instance's name:
scan_chain_low clk_tile_root clk_tile_center clk_tile_west_1 clk_tile_west_2``.
Timing did not change.

Figures
-------

By the flow's extraction, each corner timed in one session (ps):

.. list-table::
   :header-rows: 1

   * - build
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - first, memory on a far leaf
     - +1.9
     - +20.3
     - +189.4
     - -3.1
   * - memory on the nearest leaf
     - +8.2
     - +16.4
     - +187.7
     - -0.3
   * - hold margin 5 ps at global route
     - -0.3
     - +15.7
     - +181.6
     - -1.6
   * - after the ECO (final)
     - +7.1
     - +20.0
     - +183.0
     - +6.6

Final: 1,630,556 instances, of which 1,511,561 fillers and 118,995 cells;
utilization 76.2%; global route 146 congested edges left to the detailed
route, detailed route and ECO route 0 markers. Times on this machine, 8
threads: top synthesis to floorplan 1 min, placement 31 s, clock trees 59 s,
global route 27 s, detailed route 52 s, fill 2 s, ECO 22 s, final and report
13 s, GDS 33 s; with the tile and its views, 4 min 41 s for the whole top.
