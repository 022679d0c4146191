top_signoff_3: the top's third whole sign-off
=============================================

The sign-off command ran whole on the layout of top_route_4 (commit c6c2314,
the configuration and pending list of 2c9b19c), at ``-j 11`` with
``--record``, after tile_signoff_3 had passed on the same tile GDS and views.
It started at 18:30. When this record landed, 2 h 20 min later, the clock
checks (one session a mode and corner, over 40 minutes each) and the drop
analysis were still running, so the run has no verdict here.

.. code-block:: text

   PASS  lock, rebuilt, size, design, structure, bench (16 of 16), equiv, coverage,
         crossings, gatesim (24 of 24), rtl, mutants, grid, lvs, parasitics, corners,
         drc (3 of 3), power (4 of 4)
   OPEN  electrical   7 of 13 items passed
         fail slew/func/SS: 6 pins over; worst rebuffer4444/A 0.3616 ns (at most 0.32)
   OPEN  slack        39 of 42 items passed
         fail setup/func/SS: -0.025793 ns, egr_tready to u_center.u_io.u_egress.egr_tdata[80]$_DFF_P_/D;
         167 of 37541 endpoints miss, by 1.669 ns in all
         fail hold/func/FF: -0.00119 ns, pfx_data[158] to u_hub_1.pfx_lane[30]$_DFFE_PP_/D; 2 endpoints
   not reported when this record landed: clocks, ir and the checks after them

Every check of the function and the layout's structure passes: bench (16
items, 525 cycles a head on the worst tree, 481 on a random one), coverage,
mutants, gate-level simulation (24 of 24), equivalence and the RTL check on the
final netlist, reset crossings, LVS and DRC (the denser grid over the center
memories included). Against top_signoff_2 on the layout of commit dafe972:

.. list-table::
   :header-rows: 1

   * - item
     - top_signoff_2
     - top_signoff_3
   * - setup, SS
     - -41.2 ps, 73 endpoints (egr_tready into u_hub_3)
     - -25.8 ps, 167 endpoints (egr_tready into the center's egress FIFO)
   * - hold, FF
     - -6.6 ps, 21 hub-to-tile endpoints
     - -1.2 ps, 2 endpoints (pfx_data[158] into u_hub_1.pfx_lane[30])
   * - slew over 320 ps, SS
     - 233 pins, most of them scan enables
     - 6 pins, no scan enable
   * - port registers from the mean, SS
     - 54.7 ps, 74 over
     - not reported (the flow: +30.3 and -17.0 ps)
   * - static drop, VDD and VSS
     - 11.73% and 9.30%
     - not reported (the ir check alone on the same grid, top_ir_1: 1.24% and 2.16%)
   * - flow against sign-off, SS setup
     - +5.2 against -41.2 ps
     - -28.1 against -25.8 ps

The flow now times within 2.3 ps of sign-off at SS and 4.3 ps at FF, and both
read the same six slew pins. The two hold endpoints are input paths from the
prefix pins, whose budget counts from a reference register that sign-off
chooses at each corner alone and the flow over both corners at once. The setup
miss is the fan-out of ``egr_tready``, see top_route_4.
