tile_signoff_1: the whole sign-off of the routed tile
=====================================================

The sign-off command ran whole on the tile of tile_route_1 (flow at commit
64bf7c4, RTL unchanged since 16a2976), with ``--record`` so that its figures
went into ``runs/signoff.csv``. A first whole run on the same layout failed
only in record, because the file had no row for the tile yet. The second
run gave::

   SIGNOFF PASS tva_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

It took 30 minutes at ``-j 4``. Some lines of its report:

.. code-block:: text

   PASS  slack        30 of 30 items passed
         setup/func/SS   0.031146 ns, u_merge.g_dim[0].u_dim.frame_2[81] to u_merge.g_dim[0].u_dim.trailing_3[1]
         hold/func/SS    0.022694 ns, u_merge.command_wacc[15] to u_merge.g_dim[0].u_dim.product_low_1[28]/SI
   PASS  clocks       10 of 10 items passed
         port_skew/func/SS/clk_core  0.01281 ns (at most 0.04715), 0 of 6670 port registers over
         slew/func/TT                24.686 ps (at most 60)
   PASS  ir           drop/VDD 0.14971 % (at most 1), drop/VSS 0.15471 % (at most 1)
   PASS  power        5.122 mW on the run test=ops, mode func, corner TT
   PASS  coverage     lines 99.034 %, branches 98.701 %; not rtl/tva_merge_dim.sv:202-203
   PASS  drc          13087 markers lie in 8 rules that stock blocks break too, and are not judged

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, SS
     - +31.1 ps
   * - hold slack
     - +7.1 ps
   * - static drop, worst rail
     - 0.155% (1.08 mV), limit 1.0%
   * - power at TT
     - 5.12 mW
   * - cells synthesized
     - 28,931
   * - die
     - 105.570 x 83.700 um (8,836.2 um2)

Not covered here: the tile's Liberty against its layout, and hold inside a
tile at the top, which only the flat timing reads. The drop is the tile's
alone, fed over its own M5 straps; the top's grid adds its share.
