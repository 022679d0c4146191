# The clock trees balanced again on the global routes, before hold is repaired
#
# The placement estimate reads the trunk to the taps about 30 ps early and the
# register tree about 34 ps late against the extraction, while the routes'
# estimate keeps the two within a few picoseconds of it. Hold repaired against
# the first balance buys delay for a skew that the extraction does not have:
# the register tree's root delay that the ECO then added moved every port path
# of the hubs 44 ps, and left their lanes 20 to 50 ps past their margin.

# A delay buffer of the clock taken out by hand, since remove_buffers keeps
# buffers on clock nets: its loads go to its input net
proc drop_clock_buffer {cell} {
  set inst [sta::sta_to_db_inst $cell]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach term [$output getITerms] {
    set load [$term getInst]
    if {$load eq $inst} continue
    set kept [$load isDoNotTouch]
    $load setDoNotTouch 0
    $term disconnect
    $term connect $input
    $load setDoNotTouch $kept
  }
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

proc late_mean {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

# The hub subtree that a register's clock comes from, found up its clock path
proc hub_subtree {term} {
  set net [$term getNet]
  for {set level 0} {$level < 40 && $net ne "NULL"} {incr level} {
    set input NULL
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set cell [$pin getInst]
        if {[regexp {^clk_hub_root_(near|far)_(\d)$} [$cell getName] -> part group]} {
          return ${part}_$group
        }
        set input [$cell findITerm A]
        if {$input eq "NULL"} {
          set input [$cell findITerm CLK]
        }
      }
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc rebalance_trees {step buffer} {
  global tile_view_dir
  set block [ord::get_db_block]
  set view [open $tile_view_dir/tva_tile_ss.lib]
  regexp {max_clock_tree_path;\s*cell_rise\(\w+\)\s*\{\s*values\("([^"]+)"} [read $view] found table
  close $view
  set tile_insertion [lindex [split $table ,] 3]

  # Clock pins by tree: the tiles of each group, each hub subtree, the rest
  set main {}
  foreach pin [all_registers -clock clk_core -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set ref [get_property $cell ref_name]
    if {$ref eq "tva_tile" || [string match fake* $ref] || [string match ICG* $ref]} continue
    set inst [sta::sta_to_db_inst $cell]
    set part ""
    if {[string match u_hub_* [$inst getName]]} {
      set part [hub_subtree [$inst findITerm CLK]]
    }
    if {$part eq ""} {
      lappend main $pin
    } else {
      dict lappend subtrees $part $pin
    }
  }

  # Each subtree meets its group's tile flops, by the delay buffers ahead of
  # its root: one more where it comes early, one fewer where it comes late. A
  # far subtree only gains delay: its registers sit on long paths from the
  # center, and taking delay from hub 3's put the egress beat's paths to its
  # lane registers within 0.9 ps of setup at SS.
  set moves 0
  foreach group {0 1 2 3} {
    set tiles [lmap slot {0 1 2 3} {get_pins u_tile_[expr {4 * $group + $slot}]/clk_core}]
    foreach part {near far} {
      if {![dict exists $subtrees ${part}_$group]} continue
      set pins [dict get $subtrees ${part}_$group]
      set gap [expr {[late_mean $tiles] + $tile_insertion - [late_mean $pins]}]
      set delays [get_cells -quiet clk_hub_delay_${part}_$group*]
      if {$gap > $step / 2} {
        # The buffer goes ahead of the root, which the tree stage keeps from
        # the repairs, and the insertion refuses a load that is kept
        set root [get_cells clk_hub_root_${part}_$group]
        unset_dont_touch $root
        insert_buffer -buffer_cell $buffer -load_pins [get_pins clk_hub_root_${part}_$group/A] \
          -buffer_name clk_hub_delay_${part}_$group -net_name clk_hub_delay_${part}_${group}_net
        set_dont_touch $root
        set_dont_touch [get_cells clk_hub_delay_${part}_$group*]
        incr moves
      } elseif {$gap < -$step / 2 && [llength $delays] && $part eq "near"} {
        drop_clock_buffer [lindex $delays 0]
        incr moves -1
      }
      puts [format "clock: hub %d %s registers %.1f ps from their tiles' flops at SS on the routes" \
        $group $part [expr {-$gap}]]
    }
  }
  estimate_parasitics -global_routing

  # The register tree meets the tiles' flops by delay at its roots, as the ECO
  # does on the extracted wires
  set tiles [get_pins u_tile_*/clk_core]
  set added 0
  for {set index 0} {$index < 8} {incr index} {
    set gap [expr {[late_mean $tiles] + $tile_insertion - [late_mean $main]}]
    if {$gap < $step / 2} {
      break
    }
    foreach root {clkbuf_0_clk_core clkbuf_0_clk_cfg} {
      insert_buffer -buffer_cell $buffer -load_pins [get_pins $root/A] \
        -buffer_name clk_root_delay -net_name clk_root_delay_net
    }
    estimate_parasitics -global_routing
    incr added
  }
  set_dont_touch [get_cells -quiet clk_root_delay*]
  puts [format "clock: %d hub subtree moves, %d delay buffers ahead of each register tree, tiles' flops %.1f ps after the top's at SS on the routes" \
    $moves $added [expr {[late_mean $tiles] + $tile_insertion - [late_mean $main]}]]
}

# Port registers of a hub subtree that the extraction leaves beyond the target
# after the mean move together, by one delay buffer fewer ahead of their root.
# A branch of their own for each late leaf made them later still: the
# branches came 54 ps after the mean at SS.
proc shift_hub_subtrees {port_flops target} {
  set block [ord::get_db_block]
  set mean [mean_register_arrival clk_core]
  set offsets [dict create]
  foreach name $port_flops {
    set inst [$block findInst $name]
    if {![string match u_hub_* $name] || $inst eq "NULL"} continue
    set part [hub_subtree [$inst findITerm CLK]]
    if {$part eq ""} continue
    set pin [get_pins [timer_name $name]/CLK]
    dict lappend offsets $part [expr {[get_property $pin arrival_max_rise] - $mean}]
  }
  set moved 0
  dict for {part values} $offsets {
    set latest [tcl::mathfunc::max {*}$values]
    set delays [get_cells -quiet clk_hub_delay_$part*]
    if {$latest > $target && [llength $delays]} {
      drop_clock_buffer [lindex $delays 0]
      incr moved
    }
    puts [format "clock: hub %s port registers %.1f to %.1f ps from the mean at SS%s" $part \
      [tcl::mathfunc::min {*}$values] $latest [expr {$latest > $target && [llength $delays] ? ", one delay buffer fewer" : ""}]]
  }
  return $moved
}
