top_place_4: the memories lost their grid
=========================================

This run placed the second top netlist, synthesized with the tile's slow view,
and its report failed the grid check on both nets, with all twelve memories cut
off::

   [WARNING PDN-1031] Unable to find cells: _0000000000000194_p_LibertyCell
   [WARNING PDN-1051] No instances found for grid (memories).
   [WARNING PSM-9098] Cut off from the main part of net VDD: 12 part(s) with 0 cell and 12 block pins.

The constraints of the top had begun to set a global ``memories`` to the
memories' Liberty cells, for their derates. The constraints are read after the
setup, so the grid got the Liberty cells in place of the list of masters. The
setup's list is now ``memory_masters``, and the grid check passes on both nets
(top_place_5).

Its timing matched top_place_5 within a few percent (WNS -1,172.2 ps).
