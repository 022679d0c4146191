Lacombe-TVA release notes
=========================

Release 1.0 is the signed-off hard macro of Lacombe-TVA: for the tile and for
the top, the GDS, the LEF abstract, Liberty views at SS, TT and FF, the final
netlists and parasitics, and the run records under ``runs/``. It is released
when one ``make signoff`` from a clean checkout, with the sign-off command in
release mode at both levels, ends with every step passed.

Status
------

1.0 is **not released**. This note describes the release candidate, the
layouts of commit 5ae693e (flow) with the views of 02aaf8f: the tile of
tile_signoff_3 and the top of top_route_8. The release run has not been made
on it yet.

.. list-table:: Sign-off verdicts
   :header-rows: 1

   * - level
     - run
     - layout
     - verdict
   * - tile
     - tile_signoff_3
     - the candidate's tile
     - SIGNOFF PASS (not in release mode)
   * - top
     - top_signoff_5, recorded in ``runs/signoff.csv``
     - top_route_7
     - SIGNOFF FAIL on the clock slew of four registers at TT (102.7 ps
       against 60 ps); every other check passed
   * - top
     - top_check_1, ``--only clocks,slack,electrical``
     - top_route_8, the candidate
     - SIGNOFF PARTIAL: clocks 16 of 16 (36.7 ps of clock slew at TT),
       slack 42 of 42 (setup +15.4 ps at SS, hold +5.8 ps at FF),
       electrical 13 of 13; the other checks not run

Rebuilding it
-------------

From a clean checkout, with the tools of ``tools/README.rst`` and the sign-off
command installed:

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=12

This builds the tile and the top from their RTL to GDS, writes and checks the
views, runs the sign-off command on each level in release mode, flat timing,
the target checks and the netlist and reset simulations, and ends with one
table of all steps in ``build/signoff/steps/summary.txt``. The views step fails
if the rebuilt LEF or Liberty views differ from the committed ones, so the
release run also shows that the committed views are those of the released
layouts. The release bars compare both levels' figures with the record,
``runs/signoff.csv``, within 2% (2% of the period for a slack); the sign-off
command writes that record only in a run of its own with ``--record``, never
in a release run. The run
takes about three and a half hours on 15 cores, most of it in the top's
sign-off. The outputs stay under ``build/``: ``build/LEVEL/6_final.gds``,
``build/LEVEL/views/`` and ``build/signoff/``.

Figures against the statement of work
-------------------------------------

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - candidate
     - run
   * - clk_core at SS, 5% OCV
     - 943 ps
     - top setup +3.7 ps at SS, hold +9.1 ps at FF (sign-off); tile +31.1
       and +7.1 ps
     - top_signoff_5, tile_signoff_3
   * - throughput, worst depth-8 tree
     - 600 cycles a head
     - 525
     - top_signoff_5
   * - score latency
     - 5 cycles
     - 5, and a sixth register fails the check
     - top_route_8
   * - outline
     - 7:1
     - 1,262.604 x 180.372 um
     - top_route_8
   * - channels between tiles
     - 10 um
     - 8.652 um between rows, 7.276 um between groups
     - top_route_8
   * - tile utilization
     - 58%
     - 58.0% at synthesis sizing
     - tile_signoff_3
   * - SLVT share
     - 35% a level
     - tile 21.8%, top 5.0%
     - top_route_8
   * - static IR drop
     - 3% a rail, shared as 0.5% tile and 2.5% top
     - tile 0.155%, top 2.19%
     - tile_signoff_2, top_signoff_5
   * - signal slew
     - 320 ps
     - top worst 252.9 ps, none over
     - top_signoff_5
   * - clock slew at registers
     - 60 ps at TT
     - 102.7 ps on four pins in top_signoff_5; 36.7 ps on top_route_8
     - top_signoff_5, top_check_1
   * - port registers from the mean
     - 47.15 ps
     - 31.3 ps at SS
     - top_signoff_5

Known limits and open items
---------------------------

- The top's whole sign-off of the candidate layout has not been run. Until it
  passes in release mode, the design is not signed off.
- The memories are the kit's fake macros: their timing is typical only, their
  layout is empty in the GDS, and their power and drop are estimates.
- The ECO still adds or changes about 3,500 cells (3,506 in top_route_8);
  in top_route_6, 3,403 of 3,691 were hold buffers to its 5 ps margin.
- Coverage leaves out one unreachable guard in ``tva_tree`` with its reason.
- The tile's sign-off (tile_signoff_3) was not run in release mode.

Reset table
-----------

Every row of the reset table in the plan (section Resets) passes on the
candidate's netlists or RTL, so no reset case is listed as a miss. The last
runs were ``make check-final`` on top_route_8 and the sign-off bench of
top_signoff_5.
