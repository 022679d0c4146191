top_signoff_1: the first whole sign-off of the routed top
=========================================================

The sign-off command ran whole on the top of top_route_2 (layout of commit
7c3b639 with the GDS of 20bce93, configuration of 90cf817), at ``-j 12`` with
``--record``, after the tile's whole run had passed on the same tile GDS and
RTL. It took 2 h 0 min. Two earlier starts on the same layout were stopped once
they showed the first failures: structure (52 unread inputs not listed) and the
netlist checks (17 nets named like instances), both mended before this run.

::

   SIGNOFF FAIL tva_top (not signed off): 22 passed; failed: gatesim, crossings, ir, drc, slack,
   electrical; open: size; not applicable: frozen, antenna, rebuilt, faults, record

The pending rows for the failures were written while the run went on, and the
command reads the list when it starts, so only size counted as open.

.. code-block:: text

   FAIL  gatesim      0 of 24 items passed
         fail synth/test=workload: fails from seed2, seed3: %Error: tva_tile_merge.sv:322: Assertion
         failed in tva_top_tb.dut.u_u_tile_10.u_merge.pop_when_valid
   FAIL  crossings    3 of 4 items passed
         fail reset/rst_core_n: rst_core_n to core_rst_n_q: stage 1 of 2 (core_rst_n_q) must feed one
         flip-flop of its own clock and nothing else
   FAIL  drc          3 of 4 items passed
         fail rule/M6.W.2: 3135 of 'Max. vertical width of M6 : 640nm' at (440.05, 87.21) in tva_top
   FAIL  slack        40 of 42 items passed
         fail hold/func/FF: -0.000964 ns, u_hub_1.t_pfx_data[95]$_DFF_P_/QN to u_tile_7/pfx_data[95]
   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 1 pins over; worst u_center.u_core.input_data_q[545]$_DFF_P_/D 0.3204 ns (at most 0.32)
   FAIL  ir           0 of 2 items passed
         fail drop/VDD: 6.0284 % (at most 2), 42.2 mV at u_tree.u_bitmap.u_macro (688.468, 147.744)
   PASS  lvs          7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   PASS  levels       1 of 1 items passed

Causes and fixes
----------------

gatesim
   From random starts the tile's checks fired at the first clock edge. The
   reset reaches a tile through about six flops without reset (the top's
   synchronizer delay stages, ``core_rst_n_q``, the hub's ``t_rst_n`` and the
   tile's own register), whose power-up values looked like a reset of one
   cycle and armed the checks before the real reset came, six edges later.
   The checks now start after eight reset cycles in a row (commit 0125bca). No
   logic changed, and the tile's synthesized netlist is the same.

crossings
   Synthesis mapped the synchronizer's scan bypass mux to an OA222 with a
   consensus term, through which ``rst_core_n`` reaches the flops after the
   synchronizer even with ``scan_mode`` held low. The bypass is now the kit's
   AO22x1 (commit 3b566c0), and a crossings-only run on the rebuilt top passed
   the item.

drc
   Every M5-to-M8 stack of the grid left an M6 pad as tall as the M8 strap it
   meets, 1.574 um where M6 allows 0.64 um. Each stack now has at most four
   rows of cuts, and no grid shape on M6 is taller than 0.64 um (commit
   dafe972). The other 328,359 markers lie in 14 rules that stock blocks
   break too and are not judged.

slack
   The ECO had repaired hold to 4 ps by the flow's extraction, which read this
   path +6.6 ps, 7.6 ps better than sign-off. The ECO now repairs hold to 10 ps.

electrical
   One data pin 0.4 ps over the slew limit. A design repair in the ECO stage
   was tried and dropped: by the flow's estimate it found 812 pins over and
   inserted 11,130 buffers, after which hold repair ran out of buffers. The
   miss is left to the next run, which has another layout.

ir
   Open, and listed in ``signoff/pending``. The worst point lies on a memory,
   and over the memories global route thins the grid's M5-to-M8 stacks to
   every third M8 strap. The grid over the memories is to be redesigned.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func SS
     - +6.4 ps
   * - hold slack, func FF
     - -0.96 ps (one endpoint)
   * - static drop, worst rail
     - 6.03% (42.2 mV), limit 2.0%
   * - power at TT, tiles included
     - 197.9 mW
   * - coverage, lines and branches
     - 98.56%, 98.78%
   * - mutants, all and control
     - 100%, 95%
   * - cells synthesized, top
     - 67,944 (67,854 logic), limit 60,000
   * - cells placed, top
     - 107,391, cell area 13,687 um2, utilization 76.2%
   * - clock skew, latency, slew
     - 118.3 ps, 570.9 ps, 26.6 ps
   * - die
     - 1,262.604 x 180.372 um (227,738 um2)
