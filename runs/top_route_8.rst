top_route_8: port registers on true leaves
==========================================

top_signoff_5 failed on the clock slew of four egress port registers at TT
(102.7 ps against 60 ps). The clock-tree stage had moved them, as late port
registers, to the net of ``clkbuf_leaf_41_clk_core``. That buffer carries a
leaf's name but sits a level up: its net also drives three leaf buffers, a
clock gate and the clock pins of the tree unit's two memories. It arrived early
for that reason, and the memories' load made it slow. The port-register moves
now take only leaves whose nets clock registers alone (commit 5ae693e). The
flow's clock report also gives the worst register clock-pin slew at each
corner. Read on top_route_7 it gives the same 102.7 ps at TT as sign-off.

The top was rebuilt from the clock-tree stage (placement of top_route_7) by
``make top-gds`` at 8 threads in 9 minutes, and its views by ``make views``
(6 of 6 checks, worst difference 1.1 ps, commit 02aaf8f). The LEF is unchanged.

.. list-table:: Stages (the flow's figures)
   :header-rows: 1

   * - stage
     - SS setup (ps)
     - hold (ps)
     - notes
   * - clock tree
     - +8.2
     - +5.8
     - 128 port registers moved to earlier leaves, worst 19.9 ps from the mean
   * - global route, rerouted
     - +12.7
     - -0.8
     - design repair found 692 slew misses and put 596 buffers in 591 nets;
       7,181 hold buffers; 271 congested gcell edges, cleared by the detailed
       route (0 markers)
   * - routed and filled, extracted
     - +23.1
     - +1.8 (FF)
     - before the ECO
   * - ECO
     - +16.9
     - +5.8 (FF)
     - two delay buffers ahead of each register tree; one repair round,
       5,041 nets touched, 3,506 cells new, moved or resized; 0 markers
   * - final report
     - +16.9
     - +5.8
     - no slew, capacitance or fanout miss; 1,653,075 instances (1,533,320
       fillers), 76.3% utilization

.. list-table:: The flow's clock report on the final layout
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - worst register clock-pin slew (ps)
     - 52.2
     - 36.7
     - 29.0
   * - port registers center (ps from the mean)
     - -15.6 to 6.6
     - -12.1 to 4.6
     - -10.3 to 5.4
   * - hub_0
     - 5.2 to 25.9
     - 6.8 to 24.3
     - 8.0 to 23.9
   * - hub_1
     - 1.6 to 31.4
     - -1.4 to 18.9
     - -2.6 to 12.1
   * - hub_2
     - -17.4 to 5.7
     - -12.4 to 4.3
     - -10.1 to 2.7
   * - hub_3
     - -21.6 to 8.3
     - -19.0 to 6.2
     - -17.6 to 5.0

The worst port register is 31.4 ps from the mean at SS, 15.7 ps inside the
47.15 ps limit. ``make check-targets-top`` passes (channels 7.276 um between
the groups, 8.652 um between the tile rows, SLVT 5.0%).

The other steps of ``make signoff`` were run one by one on this layout and
pass: flat timing in four sessions (func SS setup +12.4 ps and hold +22.1 ps,
func FF hold +5.8 ps, shift SS setup +438.3 ps, shift FF setup +2,238.3 ps),
``make check-targets-top`` and ``make check-final`` (four-state reset on RTL
and both netlists, scan shift of both levels, score latency 5 with the sixth
register failing, reset from random starts 9 of 9, reset crossing, slot fill).

Partial sign-off (top_check_1)
------------------------------

``signoff run signoff/tva_top.toml -j 12 --only clocks,slack,electrical
--out build/signoff/top_check`` on this layout (commit 02aaf8f), in 89 minutes.
The partial run signs nothing off; the other checks were not run on this
layout.

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 1499 s
   PASS  slack        42 of 42 items passed, 1500 s
   PASS  clocks       16 of 16 items passed, 5320 s
   SIGNOFF PARTIAL tva_top (not signed off): 3 passed; not run: lock, design, bench, ...

.. list-table::
   :header-rows: 1

   * - figure
     - top_signoff_5 (top_route_7)
     - top_check_1 (top_route_8)
   * - setup at SS, func
     - +3.7 ps
     - +15.4 ps (``smp_tgt_data[1]`` to ``u_tgt_west.head_data[1]``)
   * - hold at FF, func
     - +9.1 ps
     - +5.8 ps
   * - worst signal slew
     - 252.9 ps
     - 241.4 ps, none over 320 ps
   * - register clock slew at TT
     - 102.7 ps, 4 pins over 60 ps
     - 36.7 ps (``u_hub_0.ing_lane[175]``), none over
   * - port registers from the mean, SS / TT / FF
     - 31.3 / 20.2 / 18.5 ps
     - 31.3 / 24.2 / 23.9 ps (limit 47.15)
