# Top clock trees, then timing repair against the port budgets of the built tree

source flow/lib/setup.tcl
source flow/lib/scan.tcl
load_design 3_3_place
read_constraints
set_wire_models

source flow/tva_top/clock.tcl

# Chains by clock leaf, their head, tail and relay flops in place. The strip is
# 1,263 um long, so a hop between leaves is kept under 150 um where it can be.
scan_reorder -fixed {scan_chain_*} -longest 150 -penalty 10

# The port budgets follow the tree's mean arrival once it is built
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

repair_timing -setup -setup_margin $setup_margin
report_worst_slack -max

# Hold is repaired on the global routes, in a session that reads the trees
# from the database. In the session that built them, the trunk's stages read
# 5 to 8 ps slower each at FF than they do once saved, and the port paths of
# the hubs took about three hold buffers a bit more than they needed.
detailed_placement
check_placement

write_db $build/4_cts.odb
