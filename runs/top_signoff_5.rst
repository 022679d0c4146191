top_signoff_5: whole top sign-off of top_route_7, recorded
==========================================================

The whole sign-off of the top was run on the layout of top_route_7 (commit
048b700, views of f8db660, tile of tile_signoff_3) with
``signoff run signoff/tva_top.toml -j 12 --record``, in 2 h 17 min. The
pending list was empty. The verdict is SIGNOFF FAIL on one check, clocks:
four registers' clock pins are over the 60 ps clock-slew limit at TT.
Everything else passes, the slew limit included, which was open on 68 pins in
top_signoff_4. The run wrote its figures to ``runs/signoff.csv`` (commit
21edd07).

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 3310 s
   PASS  slack        42 of 42 items passed, 3314 s
   PASS  ir           2 of 2 items passed, 5619 s
   FAIL  clocks       14 of 16 items passed, 7762 s
           fail slew/func/TT: 102.74 ps (at most 60), u_center.u_io.u_egress.egr_tdata[296]$_DFF_P_/CLK; 4 of 14760 pins over
           fail slew/shift/TT: 102.74 ps (at most 60), u_center.u_io.u_egress.egr_tdata[296]$_DFF_P_/CLK; 4 of 14760 pins over
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL tva_top (not signed off): 29 passed; failed: clocks; not applicable: frozen, antenna, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - top_signoff_4 (top_route_6)
     - top_signoff_5 (top_route_7)
   * - setup at SS, func
     - +3.1 ps
     - +3.7 ps (``smp_tgt_valid`` to ``u_tgt_west.head_data[23]``)
   * - hold at FF, func
     - +5.6 ps
     - +9.1 ps
   * - slew, worst pin at SS
     - 403.8 ps, 68 pins over 320 ps
     - 252.9 ps, none over
   * - port registers from the mean, SS / TT / FF
     - 43.3 / 29.6 / 22.6 ps
     - 31.3 / 20.2 / 18.5 ps (limit 47.15)
   * - register clock slew at TT
     - (passed)
     - 102.7 ps on 4 pins (limit 60)
   * - static drop, VDD / VSS
     - 1.27% / 2.20%
     - 1.35% / 2.19% (limit 2.5%)
   * - power at TT
     - 193.9 mW
     - 193.8 mW
   * - DRC, LVS, equivalence, bench, gate-level, coverage, mutants
     - pass
     - pass

The worst path of top_signoff_4 (``u_center.u_io.u_egress.beat[1]`` to
``u_hub_3.egr_lane[72]``, +3.1 ps) runs along the wires that now cross the
repeater channel; it is no longer among the worst, which is the west sampler's
input at +3.7 ps.

The four registers over the clock-slew limit are the egress port registers of
``egr_tdata[296]`` to ``[299]``. The clock-tree stage moved them, as late port
registers, to the leaf net of ``clkbuf_leaf_41_clk_core``, which arrived early
because it is no leaf: it also drives three leaf buffers, a clock gate and the
clock pins of the tree unit's two memories, 28 um away. Its slew there was
150 ps at SS, 103 ps at TT and 77 ps at FF. The flow checked no clock slew at
TT, so the miss first showed here. Two fixes followed: the port-register moves
take only leaves whose nets clock registers alone (``leaf_drivers`` in
``flow/tva_top/clock_arrivals.tcl``), and the flow's clock report gives the
worst register clock-pin slew at each corner; on top_route_7 it reads the same
102.7 ps at TT.
