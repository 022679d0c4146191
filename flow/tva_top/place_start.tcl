# Top first placement: a wire-length placement against the fixed pins, then the scan chains

source flow/lib/setup.tcl
source flow/lib/scan.tcl
source flow/tva_top/sites.tcl
source flow/tva_top/scan.tcl
source flow/tva_top/egress.tcl
source flow/tva_top/repeaters.tcl
load_design 2_floorplan
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source flow/tva_top/anchors.tcl

global_placement -density $place_density

egress_ready_tree
hub_repeaters u_tile_3 u_tile_4 west
hub_repeaters u_tile_11 u_tile_12 east

scan_stitch_top
scan_enable_groups
global_connect

write_db $build/3_1_start.odb
