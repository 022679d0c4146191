# Electrical repair and legal placement

source flow/lib/setup.tcl
load_design 3_2_global
read_constraints
set_wire_models

estimate_parasitics -placement
repair_design {*}$design_margins
detailed_placement

estimate_parasitics -placement
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement

write_db $build/3_3_place.odb
