# Top pins: stream lanes over their hubs, stream control over the center, the rest west

proc bus_bits {name low high} {
  set bits {}
  for {set bit $low} {$bit <= $high} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return [get_ports $bits]
}

proc span {x1 x2} {
  return [format "%.3f-%.3f" [expr {double($x1) / $::dbu}] [expr {double($x2) / $::dbu}]]
}

# Lanes. Ingress lane m lies over the logic strip of hub m, prefix lane m on the
# south edge below the hub column.
foreach group {0 1 2 3} {
  set west [expr {$hub_x($group) - [dbu $pin_channel]}]
  set east [expr {$hub_x($group) + [dbu $hub_width] + [dbu $pin_channel]}]
  set split [expr {$west + ($east - $west) * 2 / 3}]
  set ingress [bus_bits ing_tdata [expr {256 * $group}] [expr {256 * $group + 255}]]
  set prefix [bus_bits pfx_data [expr {128 * $group}] [expr {128 * $group + 127}]]
  set_io_pin_constraint -pin_names $ingress -region top:[span $west $split]
  set_io_pin_constraint -pin_names $prefix -region bottom:[span $west $east]
  set_io_pin_constraint -pin_names $ingress -group -order
  set_io_pin_constraint -pin_names $prefix -group -order
}

# The egress lanes stay beside egr_tready over the center column, because the
# registers that drive them must see egr_tready in the same cycle.
foreach group {0 1 2 3} {
  set egress [bus_bits egr_tdata [expr {128 * $group}] [expr {128 * $group + 127}]]
  set_io_pin_constraint -pin_names $egress -region top:[span $center_x $center_east]
  set_io_pin_constraint -pin_names $egress -group -order
}

# Stream control and sidebands next to the center
set north_control [get_ports {ing_tvalid ing_tready ing_tuser* ing_tlast egr_tvalid egr_tready egr_tuser* egr_tlast}]
set south_control [get_ports {pfx_valid pfx_ready pfx_user* pfx_last}]
set_io_pin_constraint -pin_names $north_control -region top:[span $center_x $center_east]
set_io_pin_constraint -pin_names $south_control -region bottom:[span $center_x $center_east]

# Core clock and reset at the middle of the south edge, where the trunk starts
set middle_x [expr {double($die_width) / 2 / $dbu}]
place_pin -pin_name clk_core -layer $vertical_pin_layer -location [list $middle_x 0] -force_to_die_boundary
place_pin -pin_name rst_core_n -layer $vertical_pin_layer -location [list [expr {$middle_x + 2.0}] 0] -force_to_die_boundary

# West edge: sampler, scan, configuration and its clock
set west_ports [get_ports {smp_* scan_* cfg_* clk_cfg rst_cfg_n}]
set_io_pin_constraint -pin_names $west_ports -region left:*
foreach prefix {smp_tgt_ smp_acc_ scan_ cfg_} {
  set_io_pin_constraint -pin_names [get_ports $prefix*] -group
}

place_pins -hor_layers $horizontal_pin_layer -ver_layers $vertical_pin_layer
