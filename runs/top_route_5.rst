top_route_5: six passes toward the closing top
===============================================

These passes tried the fixes of this closure round one at a time, each from
the stage that the change touched. Timing is at SS for setup and the worse
corner for hold; placement and clock-tree figures are on the placement
estimate, global-route figures on the routes' estimate, everything after the
detailed route on the extraction of the DEF.

.. list-table::
   :header-rows: 1

   * - pass
     - netlist, flow
     - what changed
     - outcome
   * - 1
     - c6c2314's, flow of d7a5291 without the column placement
     - egress FIFO's registers packed against the north edge under the
       egress pins, egr_tready tree, calibrated estimates, design margins
     - placed +70.5 ps, 61 electrical misses; global route -108.8 ps after
       hold repair and 647 congested gcell edges at the north edge above
       ``u_tile_8``, stopped
   * - 2
     - c6c2314's
     - the registers in columns under their pins, 25 um down, half density
     - placed +72.5 ps, one electrical miss, egr_tready's loads within the
       center column; global route -88.8 ps, 206 congested edges (limit
       200), stopped
   * - 3
     - 0d72d3d's (queue entries gated, reset-cross fix), flow of d7a5291
       with the column fixes of 6ec50d8
     - congestion limit 300, left to the detailed route's markers
     - clock tree +7.1 ps, global route -59.8 ps, 127 edges, detailed route
       0 markers; before the ECO -11.5 / -12.3 ps; the ECO's design repair
       cured 12,924 nets for noise and touched 38,811 nets, stopped in its
       detailed route
   * - 4
     - 0d72d3d's, flow of 6ec50d8
     - no noise cures, port registers moved beyond 42 ps only
     - before the ECO +15.4 / -20.4 ps; ECO 4,746 nets touched, 0 markers;
       final +9.5 ps setup, -60.8 ps hold, 68 slew pins; egr_tready +80.1 ps
   * - 5
     - 0d72d3d's, flow of fe2e6d2
     - design repair on the routes (40% in hand), ECO rounds, a late port
       register to the leaf nearest the mean
     - global route: 1,371 slew violations, 995 buffers; before the ECO
       +23.8 / -15.7 ps; ECO round 1 touched 5,854 nets (setup -24.8 ps after
       it), round 2 3,679 nets; final +6.4 ps setup, +10.0 ps hold, 66 slew
       pins; port registers of ``u_hub_1`` 94.8 ps before the mean at SS
   * - 6
     - 0d72d3d's, flow of 01c9f18
     - 411 long nets over the tiles on M6 at 0.16 um
     - detailed route left 2,450 markers, stopped

Findings
--------

- Pass 4's ECO moved 54 late port registers, each to the nearest leaf that
  came before the mean. Some moved by 90 ps, and hold on the paths out of
  them (scan stitches to the next lane register, inputs of the hub
  memories) fell to -115.8 ps. The hold repair brought the estimate to +5 ps,
  but the routes of the moved clock pins changed their arrivals again and
  the extraction read -60.8 ps at SS, all on ``u_hub_1.ing_lane``. The ECO now
  moves a late register to the leaf within reach nearest the mean, and runs
  further rounds of hold and setup repair on the extraction until nothing
  misses.
- The 68 slew pins of pass 4 and the 66 of pass 5 are long M6 wires across
  two tile columns (see top_estimates_1). No repeater fits there. The design
  repair on the routes took in the rest of the tail, but not these. A wide M6
  rule for them (pass 6) did not route clean; they now take triple spacing.
- Pass 5's ECO moved 44 of ``u_hub_1``'s lane registers, whose leaves the
  extraction put about 20 ps later than the tree stage's estimate. With no
  floor on the chosen leaf some ended 94.8 ps before the mean (the clock
  check's limit is 47.15 ps). The tree stage now balances to 20 ps, and the
  ECO moves a register only to a leaf at most half its target before the
  mean.
- The routes' estimate read setup 150 ps worse than the extraction (-152.4
  against +15.4 ps in pass 4), so setup is repaired on the extraction only.
- The egress FIFO fixed in the center column took egr_tready from -28.1 to
  +80.1 ps (top_egress_1).

Not run on these passes: sign-off, views, flat timing, the netlist
simulations.
