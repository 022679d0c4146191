# Floorplan: outline, pins, rows, taps, power grid and the scan swap

source flow/lib/setup.tcl
source flow/lib/scan.tcl
load_design netlist
read_constraints
set_wire_models

source flow/$level/floorplan.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers

tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell

scan_swap

source flow/lib/power.tcl

write_db $build/2_floorplan.odb
