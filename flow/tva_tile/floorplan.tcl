# Tile outline and pins

# Core area from the netlist, counting each flop at the size of its scan twin
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[$db getTech] getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set master [$db findMaster $twin]
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# The height is one of the two tile rows of the top, the width follows from the area
set site_width 0.054
set core_width [expr {ceil($cell_area / $core_utilization / $core_height / $site_width) * $site_width}]
lassign $core_margin margin_x margin_y
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
puts [format "floorplan: cells %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um" \
  $cell_area $core_width $core_height $die_width $die_height]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# Every pin faces the hub on the east edge, buses kept together in bit order
set_io_pin_constraint -pin_names [get_ports *] -region right:*
foreach bus {q_data op_data op_prob part_data pfx_data out_data mrg_wacc mrg_wpfx} {
  set_io_pin_constraint -pin_names [get_ports $bus*] -group -order
}

# The clock pin sits at the middle of the edge, where the tile's tree starts
place_pin -pin_name clk_core -layer $pin_layer -location [list $die_width [expr {$die_height / 2}]] -force_to_die_boundary
place_pins -hor_layers $pin_layer -ver_layers M5
