tile_signoff_3: the tile on the changed limits and its new views
================================================================

The sign-off command ran whole on the tile at commit 036a91e, with ``-j 4`` and
``--record``, after the locked limits changed (static drop at most 0.5% a rail,
a goal on the die area of 8,836.0 to 8,836.5 um2) and after the tile's timing
views were rebuilt on the parasitics that sign-off extracts (top_timing_1) and
held to the routed tile by the views check (views_1). The tile's GDS is the
same as in tile_signoff_2 (MD5 1b515a4a...). It took about 19 minutes.

::

   SIGNOFF PASS tva_tile: 28 passed; not applicable: frozen, macros, antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - tile_signoff_2
     - tile_signoff_3
   * - setup slack, SS
     - +31.1 ps
     - +31.1 ps
   * - hold slack, FF
     - +7.1 ps
     - +7.1 ps
   * - static drop (limit)
     - 0.155% (1.0%)
     - 0.155% (0.5%)
   * - die area
     - 8,836.2 um2
     - 8,836.2 um2, goal met
   * - rebuilt views
     - not checked
     - 4 of 4 equal to the committed views
   * - coverage, lines and branches
     - 99.12%, 98.85%
     - 99.12%, 98.85%
   * - mutants, all and control
     - 100%, 100%
     - 100%, 100%

The flow's own final report, now on the same extraction as sign-off, read
+29.8 ps setup and +5.9 ps hold, within 1.3 ps of sign-off.
