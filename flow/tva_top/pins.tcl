# Top pins: stream lanes over their hubs, stream control over the center, the rest west.
#
# The regions and groups below are the pins' design, as the pin placer took them
# for release 1.0. Since 1.0 was handed off, every signal pin stands where 1.0's
# abstract has it: the committed pin table flow/tva_top/pins.csv gives each pin's
# layer, corner and size, and place_pin puts it there. The pin placer would pick
# each pin's track from the synthesized netlist, which changes with the tile's
# timing views, so it is not run. Once the pins stand, each region and group is
# checked against them, and any pin outside its region stops the floorplan.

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

proc port_names {ports} {
  set names {}
  foreach port $ports {
    lappend names [get_full_name $port]
  }
  return $names
}

# pin_region PORTS EDGE FROM TO: the ports lie on EDGE (top, bottom or left), their
# centers between FROM and TO along it (database units; an empty FROM means the
# whole edge)
set pin_regions {}
proc pin_region {ports edge from to} {
  if {$from eq ""} {
    set_io_pin_constraint -pin_names $ports -region $edge:*
  } else {
    set_io_pin_constraint -pin_names $ports -region $edge:[span $from $to]
  }
  lappend ::pin_regions [list [port_names $ports] $edge $from $to]
}

# pin_group PORTS ORDERED: the ports stand together, in the order given if
# ORDERED; the check below reads the order of an ordered group only
set pin_groups {}
proc pin_group {ports ordered} {
  if {$ordered} {
    set_io_pin_constraint -pin_names $ports -group -order
  } else {
    set_io_pin_constraint -pin_names $ports -group
  }
  lappend ::pin_groups [list [port_names $ports] $ordered]
}

# Lanes. Ingress lane m lies over the logic strip of hub m, prefix lane m on the
# south edge below the hub column.
foreach group {0 1 2 3} {
  set west [expr {$hub_x($group) - [dbu $pin_channel]}]
  set east [expr {$hub_x($group) + [dbu $hub_width] + [dbu $pin_channel]}]
  set split [expr {$west + ($east - $west) * 2 / 3}]
  set ingress [bus_bits ing_tdata [expr {256 * $group}] [expr {256 * $group + 255}]]
  set prefix [bus_bits pfx_data [expr {128 * $group}] [expr {128 * $group + 127}]]
  pin_region $ingress top $west $split
  pin_region $prefix bottom $west $east
  pin_group $ingress 1
  pin_group $prefix 1
}

# The egress lanes stay beside egr_tready over the center column, because the
# registers that drive them must see egr_tready in the same cycle.
foreach group {0 1 2 3} {
  set egress [bus_bits egr_tdata [expr {128 * $group}] [expr {128 * $group + 127}]]
  pin_region $egress top $center_x $center_east
  pin_group $egress 1
}

# Stream control and sidebands next to the center
set north_control [get_ports {ing_tvalid ing_tready ing_tuser* ing_tlast egr_tvalid egr_tready egr_tuser* egr_tlast}]
set south_control [get_ports {pfx_valid pfx_ready pfx_user* pfx_last}]
pin_region $north_control top $center_x $center_east
pin_region $south_control bottom $center_x $center_east

# Core clock and reset at the middle of the south edge, where the trunk starts:
# the clock within a track of the middle, the reset 2 um east of it
set middle_x [expr {$die_width / 2}]
pin_region [get_ports clk_core] bottom [expr {$middle_x - [dbu 0.048]}] [expr {$middle_x + [dbu 0.048]}]
pin_region [get_ports rst_core_n] bottom [expr {$middle_x + [dbu 1.952]}] [expr {$middle_x + [dbu 2.048]}]

# West edge: sampler, scan, configuration and its clock
set west_ports [get_ports {smp_* scan_* cfg_* clk_cfg rst_cfg_n}]
pin_region $west_ports left "" ""
foreach prefix {smp_tgt_ smp_acc_ scan_ cfg_} {
  pin_group [get_ports $prefix*] 0
}

# Every signal pin from the table. Its first lines name the script and the LEF
# it was generated from; the data give the corner and size in microns.
set pin_table flow/tva_top/pins.csv
set table [open $pin_table]
set placed 0
foreach line [split [read $table] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#" || [string match pin,* $line]} {
    continue
  }
  lassign [split $line ","] name direction layer x y width height
  if {$height eq "" || [get_ports -quiet $name] eq ""} {
    error "pins: '$line' in $pin_table names no port of the top with its seven fields"
  }
  place_pin -pin_name $name -layer $layer -pin_size [list $width $height] \
    -location [list [expr {$x + $width / 2.0}] [expr {$y + $height / 2.0}]]
  incr placed
}
close $table
set signal_ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr signal_ports
  }
}
if {$placed != $signal_ports} {
  error "pins: $pin_table places $placed pins, the top has $signal_ports signal ports"
}

# The table's pins against the regions and groups: a pin's edge is the die side
# that its shape touches, and its place along the edge is its center
proc pin_place {name} {
  set box [[lindex [[$::block findBTerm $name] getBPins] 0] getBBox]
  set edges {}
  if {[$box xMin] == 0} { lappend edges left }
  if {[$box yMin] == 0} { lappend edges bottom }
  if {[$box yMax] == $::die_height} { lappend edges top }
  if {[$box xMax] == $::die_width} { lappend edges right }
  if {[lsearch $edges left] >= 0} {
    return [list $edges [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return [list $edges [expr {([$box xMin] + [$box xMax]) / 2}]]
}
set misplaced 0
foreach region $pin_regions {
  lassign $region names edge from to
  foreach name $names {
    lassign [pin_place $name] edges along
    if {[lsearch $edges $edge] < 0 || ($from ne "" && ($along < $from || $along > $to))} {
      puts "pins: $name at [expr {double($along) / $dbu}] um on '$edges', outside its region $edge [expr {$from eq "" ? "*" : [span $from $to]}]"
      incr misplaced
    }
  }
}
foreach group $pin_groups {
  lassign $group names ordered
  set places {}
  foreach name $names {
    lappend places [lindex [pin_place $name] 1]
  }
  if {$ordered && $places ne [lsort -integer -increasing $places] && $places ne [lsort -integer -decreasing $places]} {
    puts "pins: the group [lindex $names 0] .. [lindex $names end] is out of its order"
    incr misplaced
  }
}
if {$misplaced} {
  error "pins: $misplaced pins or groups of $pin_table break the regions and groups of the design"
}
puts "pins: $placed pins from $pin_table, within [llength $pin_regions] regions and [llength $pin_groups] groups"
