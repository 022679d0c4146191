# Top clock trees, then timing repair against the port budgets of the built tree

source flow/lib/setup.tcl
load_design 3_3_place
read_constraints
set_wire_models

source flow/tva_top/clock.tcl

# The port budgets follow the tree's mean arrival once it is built
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

repair_timing -setup -setup_margin $setup_margin
report_worst_slack -max

# Every input port needs about a tenth of the tree's latency in hold delay, because
# the port's reference takes the early derate and its register the late one, which
# takes more buffers than the repair's default share allows
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 40
report_worst_slack -max
report_worst_slack -min
detailed_placement
check_placement

write_db $build/4_cts.odb
