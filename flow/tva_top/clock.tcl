# Top clock trees: the register tree of clk_core, a trunk to the tiles' clock pins,
# the memories on the register tree, and clk_cfg matched to clk_core

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set trunk_buffer BUFx16f_ASAP7_75t_L
set delay_buffer BUFx4_ASAP7_75t_L
source flow/tva_top/clock_arrivals.tcl

proc clock_terms {inst} {
  set terms {}
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getSigType] eq "CLOCK" && [$term getNet] ne "NULL"} {
      lappend terms $term
    }
  }
  return $terms
}

# A chain of buffers between a net's driver and its loads, each from the output
# of the one before, until the mean arrival that the script measures reaches the
# target within half a buffer
proc delay_chain {loads name measure target} {
  global delay_buffer
  set before [eval $measure]
  for {set index 0} {$index < 40 && $before < $target} {incr index} {
    set buffer [insert_buffer -buffer_cell $delay_buffer -load_pins $loads -buffer_name $name -net_name ${name}_net]
    if {[catch {set buffer_name [$buffer getName]}]} {
      set buffer_name [get_full_name $buffer]
    }
    set output [get_pins -of_objects [get_cells $buffer_name] -filter "direction == output"]
    set loads [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"]
    estimate_parasitics -placement
    set after [eval $measure]
    if {$after - $target > $target - $before} {
      remove_buffers [get_cells $buffer_name]
      estimate_parasitics -placement
      break
    }
    set before $after
  }
  puts [format "clock: %d buffers on %s, mean %.1f ps against %.1f ps" $index $name [eval $measure] $target]
}

# Memories come off the clock net before the tree, each with the flops that start
# its shortest input paths
set memory_clocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] eq "tva_tile"} {
    continue
  }
  set flops {}
  foreach path [find_timing_paths -to [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] \
                  -path_delay min -group_path_count 5000 -endpoint_path_count 1] {
    set start [get_cells -quiet -of_objects [get_property $path startpoint]]
    if {$start ne ""} {
      lappend flops [sta::sta_to_db_inst $start]
    }
  }
  if {![llength $flops]} {
    error "clock: no flop drives [$inst getName]"
  }
  foreach term [clock_terms $inst] {
    lappend memory_clocks [list $term $flops]
    $term disconnect
  }
}

set port_net [$block findNet clk_core]
set port_box [[lindex [$port_net getBTerms] 0] getBBox]
set port_x [expr {double([$port_box xMin]) / $dbu}]
set lower_tile [[$block findInst u_tile_1] getBBox]
set upper_tile [[$block findInst u_tile_0] getBBox]
set trunk_y [expr {([$lower_tile yMax] + [$upper_tile yMin]) / 2.0 / $dbu}]
foreach group {0 1 2 3} {
  set pins {}
  set total_x 0.0
  foreach slot {0 1 2 3} {
    set term [[$block findInst u_tile_[expr {4 * $group + $slot}]] findITerm clk_core]
    lappend pins $term
    set total_x [expr {$total_x + [lindex [term_xy $term] 0]}]
  }
  set tap_pins($group) $pins
  set tap_x($group) [expr {$total_x / 4 / $dbu}]
}

# The tiles come off the clock net too, for the trunk below
set tile_terms {}
foreach group {0 1 2 3} {
  foreach term $tap_pins($group) {
    $term disconnect
    lappend tile_terms $term
  }
}

# Register trees of both clocks
clock_tree_synthesis -root_buf $trunk_buffer \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -max_skew 30 -sink_clustering_size 24 -sink_clustering_max_diameter 40

# Tile trunk, built by hand because the builder's tree to the tiles came out nine
# levels deep. From the clock pin it rises to the channel between the tile rows,
# splits west and east, and splits again halfway between the two hubs of each
# side, so that every tap sits behind the same number of buffers and about the
# same wire. Each tap in a hub column drives the clock pins of its four tiles.
proc trunk_buffer {name x y input} {
  global block dbu trunk_buffer
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $trunk_buffer] $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  foreach term [$inst getITerms] {
    switch [[$term getMTerm] getName] {
      A {$term connect $input}
      Y {$term connect $output}
    }
  }
  return $output
}

set root [trunk_buffer clk_tile_root $port_x 2.0 $port_net]
set center [trunk_buffer clk_tile_center $port_x $trunk_y $root]
foreach {side near far} {west 1 0 east 2 3} {
  set split_x [expr {($tap_x($near) + $tap_x($far)) / 2}]
  set net $center
  foreach {step share} {1 0.33 2 0.67} {
    set net [trunk_buffer clk_tile_${side}_$step [expr {$port_x + $share * ($split_x - $port_x)}] $trunk_y $net]
  }
  set split [trunk_buffer clk_tile_${side}_split $split_x $trunk_y $net]
  foreach group [list $near $far] {
    set net [trunk_buffer clk_tile_repeat_$group [expr {($split_x + $tap_x($group)) / 2}] $trunk_y $split]
    set tap_net($group) [trunk_buffer clk_tile_tap_$group $tap_x($group) $trunk_y $net]
    foreach term $tap_pins($group) {
      $term connect $tap_net($group)
    }
  }
}
global_connect
estimate_parasitics -placement

# Taps that come early wait for the latest
proc mean_pin_arrival {pins} {
  set total 0.0
  foreach term $pins {
    set total [expr {$total + [pin_arrival [[$term getInst] getName]/[[$term getMTerm] getName]]}]
  }
  return [expr {$total / [llength $pins]}]
}
set latest 0.0
foreach group {0 1 2 3} {
  set latest [expr {max($latest, [mean_pin_arrival $tap_pins($group)])}]
}
foreach group {0 1 2 3} {
  delay_chain [get_pins clk_tile_tap_$group/A] clk_tap_delay_$group [list mean_pin_arrival $tap_pins($group)] \
    [expr {$latest - 2.0}]
}

# A tile's flops are clocked the view's insertion delay after its pin, which is
# read at 20 ps of slew. Whichever side comes early is delayed at its root, where
# the path is shared and costs no variation between the registers below.
set view [open $tile_view_dir/tva_tile_ss.lib]
regexp {max_clock_tree_path;\s*cell_rise\(\w+\)\s*\{\s*values\("([^"]+)"} [read $view] found table
close $view
set tile_insertion [lindex [split $table ,] 3]
proc mean_tile_arrival {} {
  global tile_terms tile_insertion
  set total 0.0
  foreach term $tile_terms {
    set name [[$term getInst] getName]/[[$term getMTerm] getName]
    set total [expr {$total + [pin_arrival $name] + $tile_insertion}]
  }
  return [expr {$total / [llength $tile_terms]}]
}
set core_flops [mean_register_arrival clk_core]
set tile_flops [mean_tile_arrival]
puts [format "clock: top flops %.1f ps, tile flops %.1f ps at SS, tile insertion %.1f ps" \
  $core_flops $tile_flops $tile_insertion]
if {$core_flops > $tile_flops} {
  delay_chain [get_pins clk_tile_center/A] clk_tile_delay mean_tile_arrival $core_flops
} else {
  delay_chain [get_pins clkbuf_0_clk_core/A] clk_core_delay \
    {mean_register_arrival clk_core} $tile_flops
}

# Memory clocks on the input net of the nearest leaf buffer that clocks some of
# their flops, one buffer ahead of them, which covers part of the 50 ps hold at
# the memory inputs. Where those flops lie far from the memory, the wire from
# their leaf would make the memory late instead (u_tree.u_bitmap, 202 um away,
# came 152 ps after its leaf at FF and missed hold by 3.1 ps): the memory then
# takes the nearest leaf of the whole clk_core tree, whose arrival is the same
# within the tree's skew. Only leaves of the free clk_core tree count, because a
# leaf behind a clock gate would stop the memory's clock whenever its gate is shut.
set memory_clock_reach 60.0
set core_leaves {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_leaf_*_clk_core [$inst getName]]} {
    foreach term [$inst getITerms] {
      if {[$term isOutputSignal]} {
        lappend core_leaves $term
      }
    }
  }
}
proc nearest_leaf {drivers x0 y0} {
  set best ""
  set nearest 1e12
  foreach load $drivers {
    lassign [term_xy $load] x y
    set distance [expr {abs($x - $x0) + abs($y - $y0)}]
    if {$distance < $nearest} {
      set nearest $distance
      set best [$load getInst]
    }
  }
  return [list $best $nearest]
}
foreach entry $memory_clocks {
  lassign $entry term flops
  lassign [term_xy $term] memory_x memory_y
  set drivers {}
  foreach flop $flops {
    foreach pin [clock_terms $flop] {
      foreach load [[$pin getNet] getITerms] {
        if {[$load isOutputSignal] && [string match clkbuf_leaf_*_clk_core [[$load getInst] getName]]} {
          lappend drivers $load
        }
      }
    }
  }
  lassign [nearest_leaf $drivers $memory_x $memory_y] best nearest
  if {$nearest / $dbu > $memory_clock_reach} {
    lassign [nearest_leaf $core_leaves $memory_x $memory_y] best nearest
  }
  set target ""
  foreach input [$best getITerms] {
    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
      set target [$input getNet]
    }
  }
  $term connect $target
  puts [format "clock: %s/%s on %s, %.1f um from the leaf %s" [[$term getInst] getName] \
    [[$term getMTerm] getName] [$target getName] [expr {$nearest / $dbu}] [$best getName]]
}

# clk_cfg is divided from clk_core outside the block, so its registers must be
# clocked with clk_core's
estimate_parasitics -placement
delay_chain [get_pins -of_objects [get_nets clk_cfg] -filter "direction == input"] clk_cfg_delay \
  {mean_register_arrival clk_cfg} [mean_register_arrival clk_core]

# Sign-off holds every register on a port path within 5% of the period of the
# mean arrival. The register tree left some of them up to 55 ps late
# (top_signoff_2), so each one further than the target from the mean is moved:
# a late one onto the nearest leaf net that arrives early enough, an early one
# behind delay buffers.
source flow/tva_top/port_registers.tcl
set port_flops [dict keys [port_registers]]
# The extraction put u_hub_1's leaves about 20 ps later than the placement
# estimate of this stage (top_route_5), so the tree leaves that much in hand
# below the ECO's 42 ps
set port_skew_target 20.0
set port_leaf_reach 40.0
set port_leaf_share 4
set port_delay_step 20.0
balance_port_flops clk_core 1
balance_port_flops clk_cfg 1

# The repairs must keep the hand-built parts of the trees
set_dont_touch [get_cells {clk_tile_* clk_tap_delay_* clk_core_delay* clk_cfg_delay* clk_tile_delay* clk_port_delay*}]

set setup_margin 10
set hold_margin 0
