top_place_8: the flow as it stands
==================================

This run repeated top_place_6 on the same netlist after the end flops of the
scan chains moved to the shared site finder of the first placement, with
``make -o build/tva_top/1_synth.v top-place top-congestion top-picture``. The
RTL had moved on and no longer synthesized (``tva_core_lzc`` is not in the
design's file list yet), so the netlist was kept.

::

   stage 3_3_place
   setup_wns_ps -1428.6
   setup_tns_ps -5921663.1
   hold_slack_ps -40.7
   instances 98611

   Total         23441725       3088183           13.17%             0 /  0 /  0
   setup_wns_ps -1157.2    (global route)
   setup_tns_ps -4618372.7

The worst paths are those of top_place_6, ``scan_en`` into the tiles (-1,429 ps
placed) and ``core_rst_n_q`` into the center's control (-1,164 ps placed).
With ``scan_en`` held low, the global route reads -856.2 ps and -329.9 ns,
against -667.5 ps and -278.3 ns in top_place_6. Nothing in the floorplan
changed between the two, so a few hundred picoseconds on the worst path are
the spread of placement on these high-fanout nets, and runs must be compared
on TNS and by path group. All 24 chains trace from ``scan_in`` to
``scan_out``: 2 end flops and a tile for chains 0 to 15, 2,249 or 2,250 flops
and their end flops for chains 16 to 21, 27 and their end flops for chains 22
and 23.
