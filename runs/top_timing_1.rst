top_timing_1: why the flow and sign-off disagreed on the top's timing
=====================================================================

On the layout of top_route_3 (commit dafe972) the flow's final report read SS
setup +5.2 ps and FF hold +10.2 ps, and sign-off read -41.2 ps and -6.6 ps
(top_signoff_2). The layout was rebuilt from a clean checkout at commit
e1ba638 (the same GDS, MD5 of the tile 1b515a4a...), its final report gave
the same +5.2 and +10.2 ps, and sign-off's timing checks were run on it
alone (``--only slack,clocks,electrical``, run so_timing_0), with the same
-41.2 and -6.6 ps.

Cause
-----

We compared the two term by term. The clock definitions, port budgets,
derates and the tile's views were the same. Then the router's timer was run
on the flow's database with the parasitics that sign-off had extracted
(its SPEF of each corner read with ``read_spef -corner``):

.. list-table::
   :header-rows: 1

   * - timer
     - parasitics
     - SS setup (ps)
     - FF hold (ps)
   * - router (flow's final report)
     - router's extraction of the database
     - +5.2
     - +10.2
   * - router
     - sign-off's extraction of the DEF
     - -42.0
     - -6.6
   * - sign-off
     - sign-off's extraction of the DEF
     - -41.2
     - -6.6

So the timers agree within 1 ps, and the whole difference is in the
parasitics. Both extract with the kit's rule file and the same cut
resistances (17.2 ohm on V1 to V3 down to 6.3 ohm on V8), but they give
different networks for the same wires. Over the whole top the router's
extraction held 314.3 pF against sign-off's 292.7 pF, and on single nets the
two differ both ways, for example the tile clock trunk ``clk_tile_center_out``:

.. list-table::
   :header-rows: 1

   * - extraction
     - C (fF)
     - R (ohm)
   * - router, from the database
     - 39.2
     - 3,338
   * - router, from the DEF
     - 39.2
     - 3,650
   * - sign-off (open tools), from the DEF
     - 41.5
     - 3,357

The late tile clock at FF (more resistance on the trunk) is what turned the
hub-to-tile hold paths negative, and the ``egr_tready`` fan-out across the
strip is what lost 47 ps of setup.

Fix
---

The routed levels now take their parasitics as sign-off does: the final DEF
is extracted in a session of the open tools (``flow/lib/extract.tcl``), with
the platform's cut resistances set on the technology and the rule file's
first corner. The ECO stage reads the same extraction of its own DEF before
and after its repairs, so it judges and repairs what sign-off will see, and
the tile's timing views are written on it as well. The router's own
extraction is no longer used.
