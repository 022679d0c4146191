# Top clock trees: the register tree of clk_core, a trunk to the tiles' clock pins,
# the memories on the register tree, and clk_cfg matched to clk_core

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set trunk_buffer BUFx16f_ASAP7_75t_L
set hub_root_buffer BUFx12f_ASAP7_75t_L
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

# Each hub's registers hang below the tap of its four tiles, so that the paths
# between a hub and its tiles share the trunk and differ only below the tap. The
# OCV derate on a clock path that is not common costs hold both ways, and in 1.0
# the hub registers shared only the clock port with the tiles.
#
# The placement pulls some of the outer hubs' lane and operand registers more
# than 100 um toward the center, into the channels beside their groups. Those
# take a subtree of their own below the same tap, because in one tree with the
# rest they made it eight levels deep, 130 ps later than the others.
set port_net [$block findNet clk_core]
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
  foreach part {near far} {
    set hub_net($group,$part) [odb::dbNet_create $block clk_hub_${part}_$group]
    $hub_net($group,$part) setSigType CLOCK
  }
}
set hub_part [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^u_hub_(\d)\.} [$inst getName] -> group] || [[$inst getMaster] isBlock]} {
    continue
  }
  set part near
  if {abs([lindex [$inst getLocation] 0] / double($dbu) - $tap_x($group)) > $hub_clock_reach} {
    set part far
  }
  foreach term [clock_terms $inst] {
    if {[[$term getNet] getName] eq "clk_core"} {
      $term disconnect
      $term connect $hub_net($group,$part)
      dict set hub_part [$inst getName] ${part}_$group
      lassign [term_xy $term] x y
      lappend hub_sink_x($group,$part) [expr {$x / double($dbu)}]
    }
  }
}

# The tiles come off the clock net too, for the trunk below
set port_box [[lindex [$port_net getBTerms] 0] getBBox]
set port_x [expr {double([$port_box xMin]) / $dbu}]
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

# The trunk's nets keep twice the spacing to other wires. Without it their
# delay after routing hung on whatever ran beside them: with the same length on
# the same layers, the west trunk of one layout (top_route_10, first pass)
# extracted 7 to 10 fF more than top_route_9's, arrived about 25 ps later at
# the west taps than the global routes had estimated, and left the hubs' lane
# registers of groups 0 and 1 that much late against the port budgets' reference.
# With the rule the four taps came 13 to 18 ps earlier extracted than on the
# routes, within 5 ps of each other (top_route_10).
create_ndr -name clk_trunk -spacing *2
foreach net [$block getNets] {
  if {[string match clk_tile_*_out [$net getName]]} {
    assign_ndr -ndr clk_trunk -net [$net getName]
  }
}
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
# read at 20 ps of slew
set view [open $tile_view_dir/tva_tile_ss.lib]
regexp {max_clock_tree_path;\s*cell_rise\(\w+\)\s*\{\s*values\("([^"]+)"} [read $view] found table
close $view
set tile_insertion [lindex [split $table ,] 3]
proc mean_tile_arrival {{terms ""}} {
  global tile_terms tile_insertion
  if {$terms eq ""} {
    set terms $tile_terms
  }
  set total 0.0
  foreach term $terms {
    set name [[$term getInst] getName]/[[$term getMTerm] getName]
    set total [expr {$total + [pin_arrival $name] + $tile_insertion}]
  }
  return [expr {$total / [llength $terms]}]
}

# Hub subtrees: a root beside each tap, a tree from the builder below it, and
# delay ahead of the root until the hub's registers meet its tiles' flops
set hub_nets {}
foreach group {0 1 2 3} {
  foreach part {near far} {
    set root [odb::dbInst_create $block [[ord::get_db] findMaster $trunk_buffer] clk_hub_root_${part}_$group]
    set root_x $tap_x($group)
    if {$part eq "far"} {
      set root_x [expr {[tcl::mathop::+ {*}$hub_sink_x($group,$part)] / [llength $hub_sink_x($group,$part)]}]
    }
    $root setLocation [expr {round($root_x * $dbu)}] [expr {round(($trunk_y + 1.08) * $dbu)}]
    $root setPlacementStatus PLACED
    # The far registers' own tree came out up to 42 ps late from the tap, so
    # it starts one trunk buffer earlier, on the tap's input
    if {$part eq "far"} {
      [$root findITerm A] connect [[[$block findInst clk_tile_tap_$group] findITerm A] getNet]
    } else {
      [$root findITerm A] connect $tap_net($group)
    }
    [$root findITerm Y] connect $hub_net($group,$part)
    lappend hub_nets clk_hub_${part}_$group
  }
}
global_connect
clock_tree_synthesis -clk_nets $hub_nets -root_buf $hub_root_buffer \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -max_skew 20 -sink_clustering_size 24 -sink_clustering_max_diameter 40
estimate_parasitics -placement
proc mean_hub_arrival {part} {
  global hub_part
  set total 0.0
  set count 0
  foreach pin [all_registers -clock clk_core -clock_pins] {
    set name [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName]
    if {[dict exists $hub_part $name] && [dict get $hub_part $name] eq $part} {
      set total [expr {$total + [get_property $pin arrival_max_rise]}]
      incr count
    }
  }
  return [expr {$total / $count}]
}
foreach group {0 1 2 3} {
  foreach part {near far} {
    delay_chain [get_pins clk_hub_root_${part}_$group/A] clk_hub_delay_${part}_$group \
      [list mean_hub_arrival ${part}_$group] [mean_tile_arrival $tap_pins($group)]
  }
}

# The other registers are on the register tree. Whichever side comes early is
# delayed at its root, where the path is shared and costs no variation between
# the registers below. The trunk's wires extract later than their estimate here,
# so the register tree aims that much after the tiles.
proc mean_tree_arrival {} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock clk_core -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[string match {u_hub_*} [get_full_name $cell]]
        || [string match {tva_tile} [get_property $cell ref_name]]
        || [string match {fake*} [get_property $cell ref_name]]
        || [string match {ICG*} [get_property $cell ref_name]]} {
      continue
    }
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$total / $count}]
}
set core_flops [mean_tree_arrival]
set tile_flops [mean_tile_arrival]
puts [format "clock: top flops %.1f ps, tile flops %.1f ps at SS, tile insertion %.1f ps, trunk lag %.1f ps" \
  $core_flops $tile_flops $tile_insertion $trunk_extraction_lag]
if {$core_flops > $tile_flops + $trunk_extraction_lag} {
  delay_chain [get_pins clk_tile_center/A] clk_tile_delay mean_tile_arrival [expr {$core_flops - $trunk_extraction_lag}]
} else {
  delay_chain [get_pins clkbuf_0_clk_core/A] clk_core_delay mean_tree_arrival [expr {$tile_flops + $trunk_extraction_lag}]
}
foreach group {0 1 2 3} {
  puts [format "clock: hub %d registers %.1f ps near, %.1f ps far, its tiles' flops %.1f ps at SS" $group \
    [mean_hub_arrival near_$group] [mean_hub_arrival far_$group] [mean_tile_arrival $tap_pins($group)]]
}

# Memory clocks on the input net of the nearest leaf buffer that clocks some of
# their flops, one buffer ahead of them, which covers part of the 50 ps hold at
# the memory inputs. Where those flops lie far from the memory, the wire from
# their leaf would make the memory late instead (u_tree.u_bitmap, 202 um away,
# came 152 ps after its leaf at FF and missed hold by 3.1 ps): the memory then
# takes the nearest leaf of the whole clk_core tree, whose arrival is the same
# within the tree's skew. Only leaves of the free clk_core tree count, because a
# leaf behind a clock gate would stop the memory's clock whenever its gate is shut.
# A hub's memories take the leaves of that hub's subtree.
set memory_clock_reach 60.0
proc tree_leaves {tree} {
  global block
  set leaves {}
  foreach inst [$block getInsts] {
    if {[string match clkbuf_leaf_*_$tree [$inst getName]]} {
      foreach term [$inst getITerms] {
        if {[$term isOutputSignal]} {
          lappend leaves $term
        }
      }
    }
  }
  return $leaves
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
  set tree clk_core
  if {[regexp {^u_hub_(\d)\.} [[$term getInst] getName] -> group]} {
    set tree clk_hub_near_$group
  }
  set drivers {}
  foreach flop $flops {
    foreach pin [clock_terms $flop] {
      foreach load [[$pin getNet] getITerms] {
        if {[$load isOutputSignal] && [string match clkbuf_leaf_*_$tree [[$load getInst] getName]]} {
          lappend drivers $load
        }
      }
    }
  }
  lassign [nearest_leaf $drivers $memory_x $memory_y] best nearest
  if {$nearest / $dbu > $memory_clock_reach} {
    lassign [nearest_leaf [tree_leaves $tree] $memory_x $memory_y] best nearest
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
set arrival_offsets [dict map {name part} $hub_part {set trunk_extraction_lag}]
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
set_dont_touch [get_cells {clk_tile_* clk_tap_delay_* clk_core_delay* clk_cfg_delay* clk_tile_delay* clk_port_delay* clk_hub_root_* clk_hub_delay_*}]

set setup_margin 10
set hold_margin 0
