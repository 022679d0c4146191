top_place_2: the center column was too narrow
=============================================

With the channels emptied of rows (top_place_1), the trial tile of 302 rows
gave a center column of 60.5 um, and the top placed through detailed
placement. The worst paths came from ``scan_en`` (see top_place_5) and, once
that was held low in an analysis session, from the center::

   -1006.41 u_center.u_core.input_data_q[646] -> u_center.u_core.sum_lead_q[3][0]
    -807.14 scan_chain_14_head ... u_tile_14 ... scan_chain_14_tail/D
    -789.48 pfx_user[32] -> u_center.u_io.u_status.count_pfx_drop[17]

Counting flops by column showed why. The center column held 5,257 of the
center's 7,200 flops, and the rest, with 1,670 of the tree unit's, spilled
into the columns of hubs 1 and 2, hundreds of microns from the logic they feed.
The center of this RTL is about three times the 7,000 cells of the first plan,
so a column of about 50 um cannot hold it.

The fix makes the tile taller. Each tile row of 0.27 um widens the center
column by about 6.5 um, and 306 rows give 102.8 um with the tile netlist of
that time (4,971 um2). top_place_5 then placed 6,985 um2 of cells in the
center column, 41% of its rows, and nothing of the center in the hub columns.

The ends of the tile chains also took their D input from the scan net, which
made the long hops functional paths. Their D input is now tied low.

The two runs below also differ in their netlists (top_place_5 has the second
top netlist, with the rewritten tree unit), so the table shows the column and
not the cause of every picosecond.

.. list-table::
   :header-rows: 1

   * - figure
     - top_place_2
     - top_place_5
   * - center column (um)
     - 60.5
     - 102.8
   * - WNS, ``scan_en`` held low (ps)
     - -1,004.7
     - -823.8
   * - TNS, ``scan_en`` held low (ns)
     - -749.2
     - -510.3
