top_route_3: the top with the fixes of top_signoff_1
====================================================

The top was built again from synthesis at commit dafe972, with the tile's
checks armed after eight reset cycles (tile netlist and GDS unchanged, MD5
``1b515a4ad6e6efc9d76baf6f3e7ea09b``), the reset bypass in the kit's AO22x1,
at most four rows of cuts in each M5-to-M8 grid stack and an ECO hold margin
of 10 ps. top_signoff_2 judged this layout.

::

   route: 2812 grid vias and fill over the memories removed
   route: 133 congested gcell edges
   route: call 1 leaves 0 markers
   eco: before: ss setup 3.9 hold 19.0, ff setup 187.9 hold 5.8
   eco: 2264 nets touched, 84 wires removed, 1239 cells new, moved or resized
   eco: route leaves 0 markers
   eco: after: ss setup 5.2 hold 26.2, ff setup 187.4 hold 10.2

No M6 shape of the grid is taller than 0.64 um (0 of 43,815, against 43,713
before). Global route left 133 congested gcell edges over the memories to the
detailed route (146 before), which cleared them.

.. list-table::
   :header-rows: 1

   * - check
     - top_route_2
     - top_route_3
   * - SS setup, flow extraction (ps)
     - +7.1
     - +5.2
   * - FF hold, flow extraction (ps)
     - +6.6
     - +10.2
   * - flat func SS setup / hold (ps)
     - +0.9 / +20.0
     - +7.8 / +22.6
   * - flat func FF setup / hold (ps)
     - +181.5 / +6.6
     - +187.1 / +7.3
   * - flat shift SS / FF hold (ps)
     - +20.0 / +6.6
     - +22.6 / +7.3
   * - instances, of which fillers
     - 1,630,556, 1,511,561
     - 1,632,601, 1,511,507
   * - utilization
     - 76.2%
     - 76.3%

Clock arrivals on the extracted wires (ps, late derate, min / mean / max):

.. list-table::
   :header-rows: 1

   * - group
     - SS
     - FF
   * - top flops, ``clk_core``
     - 584.2 / 607.0 / 688.9
     - 364.0 / 378.6 / 438.0
   * - tile flops, pin plus insertion
     - 596.3 / 614.6 / 631.7
     - 384.1 / 398.3 / 411.5
   * - memory clock pins
     - 577.4 / 600.6 / 632.0
     - 362.8 / 381.1 / 411.6

The netlist checks pass on this layout (``make check-final``): reset
released with no unknown control output over 588 cycles on RTL and on the
final netlists, every chain shifted (24 top chains, 4 tile chains), and a
score latency of 5 cycles that fails with a sixth register. The target checks
pass on both levels (``make check-targets``): SLVT 21.8% tile and 5.5% top,
outline exactly 7:1, widest channel 8.652 um. The whole flow took 6 min 50 s
on 10 threads, tile included.
