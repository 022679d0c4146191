top_place_1: hard blockages over the channels
=============================================

The first top floorplan put hard placement blockages over the pin channels
beside the hub columns and over the channels between groups, to keep logic out
of them. Detailed placement then failed its check, because the endcaps that
the taps put at the ends of the short row pieces in those channels lay under
the blockages::

   [WARNING DPL-0004] Placed in rows check failed (6424).
   [WARNING DPL-9532] 6400 of them are fixed and lie under a placement blockage,
     first PHY_EDGE_ROW_334_10_Right_620.
   [ERROR DPL-0033] detailed placement checks failed during check placement.

The other 24 cells were the flops at the ends of the scan chains, placed in R0
in rows that run MX. They now take the orientation of their row.

The fix removes the rows instead of covering them: tapcell drops row pieces
under 5 um (``row_least``), which empties the 6 um pin channels and the 4.3 um
channels between groups once the 1.08 um halos are cut. Only the channel
between the tile rows keeps rows, under a soft blockage. top_place_2 placed
cleanly with that change.

The run used a trial tile of 302 rows (108.108 x 82.620 um) and the first top
netlist, synthesized with the tile as an empty box (63,194 cells). The outline
was 1,247.652 x 178.236 um. Nothing else was checked.
