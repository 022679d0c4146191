tile_signoff_2: the tile's whole sign-off on the frozen RTL
===========================================================

The tile's checks now start after eight reset cycles in a row (commit
0125bca). Synthesis gives the same netlist, byte for byte, so the layout and
GDS are those of tile_route_1, rebuilt from a clean checkout in top_route_2
(GDS MD5 ``1b515a4ad6e6efc9d76baf6f3e7ea09b``). The sign-off command ran whole
at ``-j 4`` with ``--record`` and took 17 min 23 s, beside the top's run.

::

   SIGNOFF PASS tva_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Its figures equal those of tile_signoff_1 but for coverage, which counts the
new lines of the checks' arming: lines 99.12% and branches 98.85% (99.03% and
98.70% before), mutants 100% of all and of control. Setup +31.1 ps at SS, hold
+7.1 ps at FF, static drop 0.155%, power 5.12 mW at TT. A run in between, on
the first form of the arming (the checks armed by one reset cycle), passed
too, and the top's gate-level runs showed that form to be too weak
(top_signoff_1).
