top_gating_1: clock gates at the top, synthesis and function checks
===================================================================

The statement of work asks for full scan and clock gating, and until this run
only the tile gated its clocks. The center, the tree unit and the inner sampler
skids now clock every enabled bank of 8 bits or more through a ``tva_icg``
gate, with ``scan_en`` on its test input (commits 0d4b1e6 and acd5c88, banks in
the design specification, section Clock gating). The top's own assertions
start after eight reset cycles in a row, as the tile's do (d37a77a). The top
was synthesized at acd5c88 on the views of the current tile run and checked
without layout.

.. list-table::
   :header-rows: 1

   * - figure
     - before (e1ba638)
     - after (acd5c88)
   * - cells (sign-off's count)
     - 65,684
     - 61,248
   * - area reported by synthesis (um2)
     - 115,129
     - 114,652
   * - flip-flops
     - 13,576
     - 13,576
   * - flip-flops behind a clock gate
     - 0
     - 4,924 (36.3%), 147 gates
   * - synthesis WNS and TNS, ideal clocks
     - -209.2 ps, -66.8 ns
     - -207.0 ps, -60.0 ns

The cells removed are the enable muxes. The worst paths before and after lie in
the LSE unit and the probability units, which did not change, and the count
moves by about 2,000 cells between close netlists: at 0d4b1e6, one 12-bit bank
short of acd5c88, synthesis gave 59,219 cells by the same count.

OpenSTA on the synthesized netlist, with ideal clocks and no wires, times every
gate's enable against the gate's setup before the next rising edge. The worst
is the maxima of the score banks, 726 ps with 134 ps of slack, and none is
negative::

    ENA u_center.u_core.g_score_bank[0].g_node[3].u_max_icg.u_cell/ENA  slack 133.8 arrival 726.1
    ENA u_center.u_io.u_ingress.u_expect_icg.u_cell/ENA                 slack 362.7 arrival 477.0
    ENA u_center.u_io.u_ingress.u_check_icg.u_cell/ENA                  slack 430.5 arrival 431.4

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - sign-off design, bench and coverage
     - pass: 12 of 12 runs, lines 98.6% (1,708 of 1,732), branches 98.9% (718
       of 726)
   * - sign-off mutants
     - pass: 30 of 30 and 19 of 20 caught
   * - sign-off early run on the synthesized netlist, and size
     - pass
   * - ``make check-random-start`` (36 runs on RTL from random starts)
     - pass. The RTL of e1ba638 fails all 12 runs of seed 1 at the first edge,
       on the hubs' and the tree unit's assertions.
   * - ``check-reset-x`` on RTL and on the synthesized top with the tile's final
       netlist
     - pass, 588 cycles checked after the release
   * - ``check-latency-netlist`` on the synthesized top
     - pass: 5 cycles, and the sixth register fails
   * - top bench on the synthesized top with the tile's final netlist, in the
       four-state simulator from all X
     - pass, all 12 runs, 525 and 481 cycles a head
   * - the same from a random start (seed 1)
     - workload and random pass. The random start runs about a hundred times
       slower, and backpressure was stopped after 25 minutes with two of its
       three cases passed.

The survivor of the mutants is ``push`` stuck at 1 in the write enable of entry
3 of the PV slot FIFO (``u_center.u_core.u_slots``). It rewrites that entry
whenever the write index points at it, which matters only while the FIFO is
full with entry 3 at its head, and no run fills the slot FIFO that far.

Not run: any layout, sign-off timing, the sign-off command's gate-level
simulation and its rtl, structure and equivalence checks, which need the final
netlist, and the scan shift. The change to the top's clock script (fcd21eb), which keeps the
memories off gated leaves, is untried until the next top layout.
