# Tile clock tree: its own tree from the pin at the middle of the east edge

# Port registers must stay within 30 ps of the mean arrival, so the tree spends
# no skew on timing
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L} \
  -max_skew 25 -sink_clustering_size 24 -sink_clustering_max_diameter 40

# Chains by clock leaf. Stitched by location, 4,767 of the 6,670 hops changed
# leaf, and a hop between leaves under different gates needs hold delay. Each
# level of tree that a hop climbs above a shared buffer costs it as much as
# 10 um of wire.
scan_reorder -penalty 10

# Hold waits for global route, whose estimate is closer to the extraction. A
# buffer added here for a margin stays even where the route's estimate then
# finds the hold met.
set setup_margin 10
