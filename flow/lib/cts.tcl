# Clock tree, then timing repair against the port budgets of the built tree

source flow/lib/setup.tcl
source flow/lib/scan.tcl
load_design 3_3_place
read_constraints
set_wire_models

source flow/$level/clock.tcl

# The port budgets follow the tree's mean arrival once it is built
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement

write_db $build/4_cts.odb
