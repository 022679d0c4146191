top_gating_2: the egress FIFO's queue entries on clock gates
============================================================

When the egress FIFO moved into the center, its two 561-bit queue entries
were left on enable muxes (design review R3-1). Each entry is now clocked
through its own ``tva_icg`` gate (commit 37266e3). The enable is the entry's
write condition, ``lane_valid`` with ``queue_write`` pointing at the entry,
and SE is on ``scan_en``. Both enable inputs are registers of the egress
control. The review took the entries to load on ``egr_tready``, but they never
did: a beat is written into the entry at ``queue_write`` whenever the lane
stages hold one, and only the pointer's advance depends on whether the port
registers take it. Nothing else in the RTL changed.

The top was synthesized before (250c8aa) and after, on the tile's current
views and with four threads, and checked without layout.

.. list-table::
   :header-rows: 1

   * - figure
     - before (250c8aa)
     - after (37266e3)
   * - cells (synthesis's count)
     - 60,563
     - 60,191
   * - area reported by synthesis (um2)
     - 114,973
     - 114,810
   * - flip-flops
     - 14,696
     - 14,696
   * - flip-flops behind a clock gate
     - 4,924 (33.5%), 147 gates
     - 6,046 (41.1%), 149 gates
   * - synthesis WNS and TNS, ideal clocks
     - -196.9 ps, -56.6 ns
     - -166.8 ps, -63.7 ns
   * - flip-flops whose next state ``egr_tready`` reaches
     - 572
     - 572
   * - logic cells in that cone
     - 1,163
     - 1,724
   * - pins driven by the pin's own buffers and inverters
     - 750, through 6 buffers and inverters
     - 331, through 3
   * - worst path from ``egr_tready``, ideal clocks
     - 652 ps, +253.9 ps slack (``egr_tlast``)
     - 642 ps, +257.2 ps slack (``egr_tuser[36]``)

The gates remove 1,122 enable muxes, but the cell count falls by only 372. In
the new netlist synthesis mapped the port registers' selects with one more
inverter a bit (561 more cells in the cone of ``egr_tready``), although that
logic did not change. The worst paths lie in the LSE unit before and in the
score path after, both unchanged, so the WNS moves with the mapping too.

The fan-out of ``egr_tready`` was counted with ``scripts/fanout_cone.py``,
which follows the pin through the combinational cells of the slow libraries
to the first register pins. The 572 flip-flops are the 562 port registers,
``in_flight``, ``pop_beat``, ``queue_count``, ``queue_read``, ``queue_write``
and the two event registers of the status unit. No clock gate is in the cone::

    build/before/tva_top/1_synth.v: egr_tready reaches 1163 cells of logic and
         572 flip-flop D
      its tree of 6 buffers and inverters drives 750 pins
    build/tva_top/1_synth.v: egr_tready reaches 1724 cells of logic and
         572 flip-flop D
      its tree of 3 buffers and inverters drives 331 pins

The count of selects behind the pin's buffers depends on how synthesis shares
the decoded selects, so the layout should size its tree for the 572
flip-flops. OpenSTA on the synthesized netlist, with ideal clocks and no
wires, gives the new gates' enables::

    u_center.u_io.u_egress.g_queue[0].u_icg.u_cell/ENA  869.92  117.84  752.08 (MET)
    u_center.u_io.u_egress.g_queue[1].u_icg.u_cell/ENA  868.13   83.29  784.84 (MET)

Function
--------

The top bench was built with Verilator from both commits and run on RTL. Each
run printed the same lines before and after, every cycle count included.

.. list-table::
   :header-rows: 1

   * - run
     - result, before and after
     - cycles a head
   * - ``workload``
     - pass
     - 525
   * - ``random``
     - pass
     - 481
   * - ``backpressure`` (seed 1, and without ``+seed``)
     - pass
     - 526 with ready low once at every beat, 534 with ready in every other
       cycle, 560 with ready low half the time
   * - ``egress``
     - pass
     - 526, 534 and 546
   * - the other nine sign-off runs of the top bench (after only)
     - pass
     -
   * - ``egress`` with the planted faults ``egress_bit``, ``egress_duplicate``,
       ``egress_lost`` and ``egress_valid`` (after only)
     - each fails with its expected line
     -
   * - ``egress`` in the four-state simulator (after only)
     - pass
     - 526, 534 and 546

The plan had 525, 536 and 554 for the three backpressure figures. The RTL
before this change already gives 526, 534 and 560, so the plan now carries
the figures of this run. The random-ready figure differs between
``backpressure`` and ``egress`` because the two runs draw different ready
patterns.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - sign-off ``--only lock,design,bench`` on the new RTL
     - pass: 2, 14 and 16 of 16 items, figures 525, 481, 526, 534 and 560
   * - lint of the top (Verilator, ``-Wall``, the bench's file list)
     - one warning before and after, ``LFIX_W`` unused in ``tva_pkg``, so the
       lint exits 1 as it did before
   * - ``make lint`` (the tile, which does not contain the change)
     - 24 unused-parameter warnings, unchanged
   * - ``check-reset-x`` on RTL and on the synthesized top with the tile's
       final netlist
     - pass, 589 cycles checked after the release
   * - ``check-latency-netlist`` on the synthesized top
     - pass: 5 cycles, and the sixth register fails

Not run: any layout, the rest of the sign-off command (coverage, mutants, the
early run, equivalence and everything after it), an equivalence proof of the
new netlist, the scan shift, the
random-start checks and the gate-level bench. The timing of the
``egr_tready`` tree in layout is still open in the pending list.
