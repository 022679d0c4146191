# Top floorplan stage: strip outline, tiles and memories, pins, rows, taps, scan swap and grid

source flow/lib/setup.tcl
source flow/lib/scan.tcl
load_design netlist
read_constraints
set_wire_models

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc dbu {microns} {
  return [expr {round($microns * $::dbu)}]
}

proc snap_up {value step} {
  return [expr {(($value + $step - 1) / $step) * $step}]
}

proc snap_down {value step} {
  return [expr {($value / $step) * $step}]
}

# Tiles sit on the M4 track pitch, so that their M4 pins line up with the top's
# tracks, and every block sits on a multiple of the site and M5 pitches
set track_step [dbu 0.048]
set column_step [dbu 0.432]

# Outline
set tile_master [$db findMaster tva_tile]
set tile_width [$tile_master getWidth]
set tile_height [$tile_master getHeight]
set margin [dbu $core_margin]
set lower_row_y $margin
set upper_row_y [snap_up [expr {$lower_row_y + $tile_height + [dbu $row_channel]}] $track_step]
set die_height [expr {$upper_row_y + $tile_height + $margin}]
set die_width [expr {$aspect * $die_height}]

# Columns west to east: the west end, then per group a tile column, the hub
# column and a tile column, with the center column between groups 1 and 2.
# Groups 0 and 1 are laid out from the west end and groups 2 and 3 from the
# east end, so the center column takes what is left of the width.
set group_width [expr {2 * $tile_width + 2 * [dbu $pin_channel] + [dbu $hub_width]}]
set x [snap_up [expr {$margin + [dbu $west_width] + [dbu $edge_channel]}] $column_step]
# The channels between groups 0 and 1 and between groups 2 and 3 are wider,
# because the wires between the hubs cross there and need repeater rows.
# Each channel is named by the group that the loops below place just before it.
set group_channel(0) $repeater_channel
set group_channel(1) $edge_channel
set group_channel(3) $repeater_channel
set group_channel(2) $edge_channel
foreach group {0 1} {
  set group_x($group) $x
  set x [snap_up [expr {$x + $group_width + [dbu $group_channel($group)]}] $column_step]
}
set center_x $x
set x [expr {$die_width - $margin}]
foreach group {3 2} {
  set group_x($group) [snap_down [expr {$x - $group_width}] $column_step]
  set x [expr {$group_x($group) - [dbu $group_channel($group)]}]
}
set center_width [expr {$x - $center_x}]
set center_east [expr {$center_x + $center_width}]
puts [format "floorplan: tile %.3f x %.3f um, die %.3f x %.3f um, center column %.3f um" \
  [expr {double($tile_width) / $dbu}] [expr {double($tile_height) / $dbu}] \
  [expr {double($die_width) / $dbu}] [expr {double($die_height) / $dbu}] [expr {double($center_width) / $dbu}]]
if {$center_width < [dbu $center_least]} {
  error "floorplan: the tile is too wide for a $aspect:1 strip, the center column is under $center_least um"
}

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {double($die_width) / $dbu}] [expr {double($die_height) / $dbu}]] \
  -core_area [list $core_margin $core_margin [expr {double($die_width - $margin) / $dbu}] \
                [expr {double($die_height - $margin) / $dbu}]]
source $platform/openRoad/make_tracks.tcl

# Blocks are placed in database units, lower left corner first
proc place_block {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

proc find_inst {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: [llength $found] instances match $pattern"
  }
  return [lindex $found 0]
}

# Tiles: 4m and 4m+1 west of hub m in R0, 4m+2 and 4m+3 east of it in MY,
# even tiles in the upper row
foreach group {0 1 2 3} {
  set west_x $group_x($group)
  set hub_x($group) [expr {$west_x + $tile_width + [dbu $pin_channel]}]
  set east_x [expr {$hub_x($group) + [dbu $hub_width] + [dbu $pin_channel]}]
  foreach {slot x orient} [list 0 $west_x R0 2 $east_x MY] {
    place_block [find_inst u_tile_[expr {4 * $group + $slot}]] $x $upper_row_y $orient
    place_block [find_inst u_tile_[expr {4 * $group + $slot + 1}]] $x $lower_row_y $orient
  }
}

# Hub memories: K above V at the east side of the hub column, around the middle
# of the strip, so that their pin edges face the logic strip to the west
set middle_y [expr {$die_height / 2}]
set gap [dbu $memory_gap]
foreach group {0 1 2 3} {
  set kmem [find_inst u_hub_$group.u_kmem.u_macro]
  set vmem [find_inst u_hub_$group.u_vmem.u_macro]
  set memory_width [[$kmem getMaster] getWidth]
  set memory_height [[$kmem getMaster] getHeight]
  set x [snap_down [expr {$hub_x($group) + [dbu $hub_width] - $memory_width}] $column_step]
  place_block $kmem $x [snap_up [expr {$middle_y + $gap / 2}] $track_step] R0
  place_block $vmem $x [snap_down [expr {$middle_y - $gap / 2 - $memory_height}] $track_step] R0
}

# Center column: the score store in the middle and the tree unit's memories
# north of it, all against the east side with their pins toward the center logic
set store_0 [find_inst u_center.u_core.u_store_0.u_macro]
set store_1 [find_inst u_center.u_core.u_store_1.u_macro]
set bitmap [find_inst u_tree.u_bitmap.u_macro]
set descriptors [find_inst u_tree.u_desc.u_macro]
set y [snap_down [expr {$middle_y - $gap / 2 - [[$store_1 getMaster] getHeight]}] $track_step]
foreach memory [list $store_1 $store_0 $bitmap $descriptors] {
  set x [snap_down [expr {$center_east - [[$memory getMaster] getWidth]}] $column_step]
  place_block $memory $x $y R0
  set y [snap_up [expr {$y + [[$memory getMaster] getHeight] + $gap}] $track_step]
}

# Channels. The pin channels beside the hub columns and the channels at the
# center column lose their rows to the taps' least row width below, so they carry
# wires only. The channels between groups 0 and 1 and between groups 2 and 3 keep
# a column of rows for the repeaters of the wires between the hubs, and the channel
# between the tile rows keeps its rows for the repair buffers of the long wires,
# but no logic.
set channel_y1 [expr {double($lower_row_y + $tile_height) / $dbu}]
set channel_y2 [expr {double($upper_row_y) / $dbu}]
foreach group {0 1 2 3} {
  set hub_east [expr {$hub_x($group) + [dbu $hub_width]}]
  foreach x [list $group_x($group) [expr {$hub_east + [dbu $pin_channel]}]] {
    set x1 [expr {double($x) / $dbu}]
    set x2 [expr {double($x + $tile_width) / $dbu}]
    create_blockage -region [list $x1 $channel_y1 $x2 $channel_y2] -soft
  }
}

source flow/tva_top/pins.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers

tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_least

scan_swap

source flow/tva_top/power.tcl

write_db $build/2_floorplan.odb
