top_signoff_4: the top's fourth whole sign-off
==============================================

The sign-off command ran whole on the layout of top_route_6 (flow of commit
38e9cf1, views committed in dde7456, pending list of 46b98d6), at ``-j 12``
with ``--out build/signoff/tva_top``, beside the tile's sign-off of
tile_signoff_3 on the same tile GDS. It started at 23:26 and ended after
2 h 12 min with SIGNOFF FAIL: every check of the design passed except the
slew limit, which is open on its pending row, and the command's ``record``
check failed because the run was started without ``--record``, so its
figures were not written to ``runs/signoff.csv`` and were compared with
those of an earlier run.

.. code-block:: text

   PASS  lock, rebuilt (4 of 4), size, structure, design, bench (16 of 16), equiv,
         coverage, crossings, gatesim (24 of 24), rtl, mutants, lvs, placement,
         grid, parasitics, slack (42 of 42), corners (11 of 11), drc (3 of 3),
         exceptions, clocks (16 of 16), constrained, sdc, power (4 of 4),
         ir (2 of 2), macros (23 of 23) and the rest
   N/A   frozen, antenna, faults
   FAIL  record       13 of 20 items passed
         fail listed: 2 figures are not in runs/signoff.csv (--record writes them):
              bench_cycles_per_tree_slots_0, bench_cycles_per_tree_slots_8
         fail setup_slack_ns: 0.00306, recorded as -0.041239 (within 0.0189)
         (and power_mw, exceptions, synth_cells, timed_endpoints, wire_length_um)
   SIGNOFF FAIL tva_top (not signed off): 29 passed; failed: record; open: electrical
   OPEN  electrical   7 of 13 items passed
         fail slew/func/SS: 68 pins over; worst rebuffer12316/A 0.4038 ns (at most 0.32)
         fail slew/func/TT: 60 pins over; worst rebuffer12316/A 0.3994 ns
         fail slew/func/FF: 55 pins over; worst rebuffer12316/A 0.3975 ns
         (the same in shift) [open: the pending row of 46b98d6]

Timing, the worst slack of each session from its reports:

.. list-table::
   :header-rows: 1

   * - session
     - setup (ps)
     - hold (ps)
   * - func SS
     - +3.1 (``u_center.u_io.u_egress.beat[1]`` to ``u_hub_3.egr_lane[72]``)
     - +20.0
   * - func TT
     - +125.1
     - +14.2
   * - func FF
     - +186.6
     - +5.6 (``u_hub_1.ing_lane[131]`` to ``u_hub_1.u_vmem``)
   * - shift SS, TT, FF
     - +906.2, +1,921.1, +2,465.5
     - +20.0, +14.2, +5.6

The flow's final report of the same layout read +3.1 ps setup at SS and
+5.7 ps hold at FF, and its flat timing +3.1 and +5.7 ps, so flow and
sign-off now agree within 0.1 ps. Against top_signoff_3:

.. list-table::
   :header-rows: 1

   * - item
     - top_signoff_3 (c6c2314)
     - top_signoff_4 (38e9cf1)
   * - setup, SS
     - -25.8 ps, 167 endpoints (egr_tready)
     - +3.1 ps
   * - hold, FF
     - -1.2 ps, 2 endpoints (prefix inputs)
     - +5.6 ps
   * - slew over 320 ps, SS
     - 6 pins, worst 361.6 ps
     - 68 pins, worst 403.8 ps, all M6 wires of 200 to 240 um across two
       tile columns
   * - port registers from the mean (limit 47.15 ps)
     - not reported
     - 43.3 ps at SS, 29.6 at TT, 22.6 at FF (``u_hub_1.ing_lane[144]``);
       the flow read 43.4 and 22.6 ps
   * - static drop, VDD and VSS (limit 2.5%)
     - not reported (1.24% and 2.16% in top_ir_1)
     - 1.27% (8.9 mV at ``clk_tile_tap_3``) and 2.20% (15.4 mV at
       ``u_tree.u_desc.u_macro``)
   * - power at TT
     - not reported (197.9 mW in top_signoff_1)
     - 193.9 mW, 151.2 mW of it in the macros
   * - clock slew at TT (limit 60 ps)
     - not reported
     - 40.7 ps

What is left
------------

- The slew limit on the 68 pins over the tiles, see top_estimates_1 and the
  pending row.
- A whole run with ``--record`` (pending row ``tva_top:record``), so that ``runs/signoff.csv`` holds this
  layout's figures and the record check passes. A whole run takes 2 h 12 min
  here, and it was not repeated for this record.
- ``make signoff`` from a clean checkout was not run; its other steps (flat
  timing, target checks, the final-netlist simulations) were run one by one on
  the same layout and pass (top_route_6).
