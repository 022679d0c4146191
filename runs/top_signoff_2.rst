top_signoff_2: the top's second whole sign-off
==============================================

The sign-off command ran whole on the layout of top_route_3 (commit dafe972,
configuration and pending list of 9cc731f), at ``-j 11`` with ``--record``,
after tile_signoff_2 had passed on the same tile GDS and RTL. It took
2 h 11 min.

::

   SIGNOFF FAIL tva_top (not signed off): 24 passed; failed: slack, clocks, electrical; open: size, ir;
   not applicable: frozen, antenna, rebuilt, faults, record

.. code-block:: text

   PASS  gatesim      24 of 24 items passed
   PASS  crossings    4 of 4 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  equiv, rtl, structure, bench, coverage, mutants, grid, placement, power, parasitics, corners
   OPEN  size         1 of 2 items passed
   FAIL  electrical   7 of 13 items passed
         fail slew/func/SS: 233 pins over; worst u_center.u_core.input_data_q[610]$_DFF_P_/SE 0.4158 ns (at most 0.32)
   FAIL  slack        39 of 42 items passed
         fail setup/func/SS: -0.041239 ns, egr_tready to u_hub_3.egr_tail[51]$_DFFE_PP_/D; 73 of 35154 endpoints miss
         fail hold/func/FF: -0.006569 ns, u_hub_1.t_pfx_data[93]$_DFF_P_/QN to u_tile_7/pfx_data[93]; 21 of 35152 endpoints miss
   FAIL  clocks       15 of 16 items passed
         fail port_skew/func/SS/clk_core: 0.054705 ns (at most 0.04715), u_hub_1.ing_lane[246]$_DFFE_PP_/CLK
         at 0.6285, mean 0.5738; 74 of 2902 port registers over
   OPEN  ir           0 of 2 items passed
         fail drop/VDD: 11.733 % (at most 2), 82.1 mV at u_tree.u_bitmap.u_macro (688.468, 147.744)
   PASS  routing      6 of 6 items passed
   PASS  levels       1 of 1 items passed

The fixes of top_signoff_1 hold: gate-level simulation from every start, the
reset crossings and DRC now pass. Four results are worse than in the first run, on a layout that the flow's own extraction read as better (SS setup +5.2
ps, FF hold +10.2 ps):

- Setup misses by 41.2 ps on 73 paths from ``egr_tready`` into the egress
  registers of ``u_hub_3``, and hold by 6.6 ps on 21 hub-to-tile paths.
- 233 pins exceed the 320 ps slew limit at SS, most of them the scan-enable
  pins of the center core's input registers.
- 74 port registers of the hubs are clocked more than the allowed 47.15 ps
  from the mean (worst 54.7 ps).
- The static drop rose from 6.03% to 11.73%: the grid's M5-to-M8 stacks now
  have at most four rows of cuts, which cured M6.W.2 but left the memories'
  grid with fewer cuts to M8.

The synthesized top also came out smaller, 65,684 cells against 67,944, which
is still over the size limit. None of these was analysed further in this pass. They are on the pending list
with their figures, and the paths are in the run's timing reports.
