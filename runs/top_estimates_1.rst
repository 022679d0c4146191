top_estimates_1: estimated against extracted wires, and the ECO's size
=====================================================================

Six pins broke the 320 ps slew limit in sign-off on the layout of
top_route_4, the same six as in the flow's final report, and the ECO before
it had touched 38,982 nets and changed 23,776 cells, with a detailed route of
26 minutes. Both come from stages that judged the layout on estimates which
the extraction did not bear out. The route before the ECO read -22.8 ps of
setup, the ECO's end -28.1 ps.

Method
------

On a filled layout, every signal net with one driver was read twice in the
router's timer at SS: with the placement estimate on the same database, and
with the SPEF that the flow extracts from the layout's DEF as sign-off does.
For each net we took the wire capacitance and the worst slew at its loads,
and from the SPEF the net's total capacitance and resistance. Length is the
estimate's, the wire capacitance over the capacitance per um that the
estimate used. "before" is the layout of top_route_4 (commit c6c2314, 112,358
nets) with the M6 and M7 values that the top used (12.2 ohm and 0.162 fF per
um), "after" the layout of top_route_5 pass 3 (commit d7a5291, 120,973 nets)
with the new values.

.. list-table:: Estimate over extraction, by estimated length
   :header-rows: 1

   * - length (um)
     - nets before / after
     - C before / after
     - R before / after
     - slew, median, before / after
     - slew, 10th percentile, before / after
   * - 25 to 50
     - 6,625 / 8,073
     - 0.90 / 1.00
     - 0.44 / 0.78
     - 0.95 / 1.03
     - 0.77 / 0.80
   * - 50 to 100
     - 9,943 / 11,350
     - 0.97 / 0.97
     - 0.50 / 0.91
     - 0.95 / 0.99
     - 0.69 / 0.72
   * - 100 to 200
     - 2,851 / 1,871
     - 0.90 / 0.94
     - 0.56 / 1.04
     - 0.73 / 0.92
     - 0.54 / 0.66
   * - 200 to 400
     - 629 / 444
     - 0.89 / 0.88
     - 0.93 / 1.59
     - 0.67 / 0.93
     - 0.48 / 0.65

Per um of estimated length, the extraction gave nets of 50 um and more 22.0
ohm and 0.173 fF, and nets of 200 um and more 13.1 ohm and 0.181 fF: most nets
route partly on M2 to M5, and only the longest stay on M6 and M7. The top's
estimates now take 22 ohm and 0.173 fF per um (``signal_wire_rc`` in the
top's settings), which brings the median slew of every length class within
8% of the extraction.

The tail did not move. Both layouts hold about a hundred nets over 288 ps
(the limit less 10%) and 52 and 71 over 320 ps in the extraction, which the
estimate put at 4 and 3. They are nets of one family: a strong buffer in one
hub driving about 220 um of M6 across the two tile columns to the next hub,
which the estimate reads at 38 fF and the extraction at 58 fF, because the
tiles' obstructions under M6 add half to the capacitance. For example, in
the final report of pass 4:

.. code-block:: text

   rebuffer12293/A   320.00  391.28  -71.28 (VIOLATED)   net20840, BUFx8 at x 199, load at x 425, 57.7 fF
   _076998_/A        320.00  390.90  -70.90 (VIOLATED)   net3630,  BUFx10 at x 1093, load at x 869, 59.2 fF

No row stands over the tiles or in the 4.7 um channel between two tile
columns, so no repeater can go between these ends, and neither a margin nor
the ECO's design repair can buffer them (pass 4: 119 slew violations found,
29 cells resized, one buffer, 92 drivers left over the margin).

Fixes
-----

.. list-table::
   :header-rows: 1

   * - stage
     - change
     - why
   * - placement, clock tree
     - estimated signal wires at 22 ohm and 0.173 fF per um
     - the extraction's average for nets of 50 um and more
   * - placement
     - design repair keeps 15% of the slew limit and 10% of the capacitance limits
     - the median estimate is within 8%, the 10th percentile within 35%
   * - global route
     - design repair on the routes' estimate with 40% of the slew limit
     - on top_route_4 a limit of 192 ps took in 105 of the 111 nets over 288
       ps in the extraction, with 1,200 nets in all
   * - global route
     - nets over 180 um whose slew the routes read over 160 ps get M6 at
       0.16 um
     - no repeater fits over the tiles, a wide wire has about a fifth of
       the resistance
   * - ECO
     - design repair with 10% and 5% in hand; no noise cures
     - sign-off checks no noise; the cures had buffered 11,140 nets
   * - ECO
     - rounds of hold and setup repair, each routed and extracted, until
       nothing misses (at most three)
     - the first round's routes changed the clocks of moved port registers

The ECO's size
--------------

.. list-table::
   :header-rows: 1

   * - layout
     - route before the ECO, SS setup / FF hold (ps)
     - nets touched
     - cells new, moved or resized
     - after the ECO, SS setup / worst hold (ps)
   * - top_route_4 (c6c2314)
     - -22.8 / -1.2
     - 38,982
     - 23,776
     - -28.1 / +3.1
   * - top_route_5 pass 3 (d7a5291)
     - -11.5 / -12.3
     - 38,811 (12,924 nets cured for noise)
     - 24,674
     - stopped in the ECO's detailed route
   * - top_route_5 pass 4 (6ec50d8)
     - +15.4 / -20.4
     - 4,746
     - 3,636 (3,380 hold buffers)
     - +10.5 / -60.8

Without the noise cures the ECO shrank eightfold, and the routed layout now
comes within a few ps of its final setup. Most of what is left is hold repair
after the port registers' moves, see top_route_5. The figures of the closing
layout are in top_route_6.
