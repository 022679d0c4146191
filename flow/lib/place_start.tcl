# First placement: a wire-length placement, then scan chains by location and pins

source flow/lib/setup.tcl
source flow/lib/scan.tcl
load_design 2_floorplan

global_placement -skip_io -density $place_density

scan_stitch
global_connect

read_constraints
set_wire_models
place_pins -hor_layers $pin_layer -ver_layers M5

write_db $build/3_1_start.odb
