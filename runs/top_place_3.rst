top_place_3: fences around the units' registers
===============================================

To keep each unit's registers where the data flow puts them, this run fenced
them in inclusive regions: each hub's flops in its column, the center's and the
tree unit's in the center column, the configuration side in the west end. Only
the flops carry their unit's name in the flat netlist, so only they were
fenced. Detailed placement treats a region as closed to every cell outside its
group, so it pushed the unnamed logic of each unit out to the edges of the
fences. Hub 2's partial adder ended up at the edge of hub 3's column::

   u_hub_2.sum_data[107]$_DFF_P_   868.1  14.8   (fence of hub 2: 811.8 to 867.8)
   remap74757 (XOR2x1)            1093.3  91.0   (fence of hub 3 begins at 1093.5)
   -1773.04 u_tile_9 -> u_hub_2.sum_data[107]

Repair buffers join no fence either, so fences that cover whole columns would
also push them out. The fences were dropped. With the wider center column the
units stay in their columns without them (top_place_5).

The report's grid check also failed on VDD: the 6 um descriptor memory lies
between two M8 straps of VDD, which then repeated every 10.8 um::

   [WARNING PSM-0039] Unconnected instance u_tree.u_desc.u_macro/VDD

M8 now repeats every 5.4 um for each net, so that both nets cross any memory.

This run used the tile of 306 rows (104.652 x 83.700 um), the first top netlist
and an outline of 1,262.604 x 180.372 um. Its worst path, from the
descriptor memory to ``u_tree.accepted_q`` (-2,537 ps), belonged to a tree unit
that has since been rewritten.
