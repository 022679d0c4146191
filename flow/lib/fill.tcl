# Filler cells in the gaps of the routed rows

source flow/lib/setup.tcl
load_design 5_2_route

filler_placement $fill_cells
global_connect
check_placement

write_db $build/5_3_fill.odb
