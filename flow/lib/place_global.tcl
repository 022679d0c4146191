# Timing-driven global placement

source flow/lib/setup.tcl
load_design 3_1_start
read_constraints
set_wire_models

# Every port that switches gets its own buffer
buffer_ports -inputs -outputs

global_placement -timing_driven -density $place_density -skip_initial_place

write_db $build/3_2_global.odb
