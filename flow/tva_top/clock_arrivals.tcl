# Clock arrivals of the top's registers, and the port registers moved toward
# their mean. At the clock tree stage the arrivals come from placement
# estimates, in the ECO from the extracted wires that are already read.

proc pin_arrival {name} {
  return [get_property [get_pins $name] arrival_max_rise]
}

# Registers expected later than the estimate reads, by their names in the
# database: at the clock tree stage, those under the trunk's taps
set arrival_offsets [dict create]

proc register_offset {pin} {
  global arrival_offsets
  if {![dict size $arrival_offsets]} {
    return 0.0
  }
  set name [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName]
  if {[dict exists $arrival_offsets $name]} {
    return [dict get $arrival_offsets $name]
  }
  return 0.0
}

proc mean_register_arrival {clock} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[string match {tva_tile} [get_property [get_cells -of_objects $pin] ref_name]]
        || [string match {fake*} [get_property [get_cells -of_objects $pin] ref_name]]
        || [string match {ICG*} [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set total [expr {$total + [get_property $pin arrival_max_rise] + [register_offset $pin]}]
    incr count
  }
  return [expr {$total / $count}]
}

proc term_xy {term} {
  lassign [$term getAvgXY] found x y
  return [list $x $y]
}

# Leaves of the tree whose nets clock only registers. A leaf net that also
# drives the next level of the tree or a memory's clock pin arrives early because
# it sits a level up, and its load makes it slow: four egress port registers
# moved onto the net of the tree unit's memories had 103 ps of clock slew at TT
# (top_signoff_5), against the limit of 60 ps.
proc leaf_drivers {clock} {
  global block
  set drivers {}
  foreach inst [$block getInsts] {
    if {![string match clkbuf_leaf_*_$clock [$inst getName]]} {
      continue
    }
    set output [$inst findITerm Y]
    set registers_only 1
    foreach load [[$output getNet] getITerms] {
      set master [[$load getInst] getMaster]
      if {$load ne $output && ([$master isBlock] || [$master findMTerm SI] eq "NULL")} {
        set registers_only 0
      }
    }
    if {$registers_only} {
      lappend drivers $output
    }
  }
  return $drivers
}

proc balance_port_flops {clock estimate} {
  global block dbu port_flops port_skew_target port_leaf_reach port_leaf_share port_delay_step delay_buffer
  if {$estimate} {
    estimate_parasitics -placement
  }
  set mean [mean_register_arrival $clock]
  set leaves {}
  foreach driver [leaf_drivers $clock] {
    lappend leaves [list $driver [pin_arrival [[$driver getInst] getName]/Y] {*}[term_xy $driver]]
  }

  # Clock pins of the port registers on this clock, by the database's names,
  # which the timer's names escape
  set clock_pins [dict create]
  foreach pin [all_registers -clock $clock -clock_pins] {
    dict set clock_pins [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName] $pin
  }
  set flops {}
  foreach name $port_flops {
    if {[dict exists $clock_pins $name]} {
      lappend flops $name
    }
  }

  set moved 0
  set delayed 0
  foreach name $flops {
    set pin [dict get $clock_pins $name]
    set clock_term [[$block findInst $name] findITerm CLK]
    set arrival [expr {[get_property $pin arrival_max_rise] + [register_offset $pin]}]
    lassign [term_xy $clock_term] x y
    if {$arrival > $mean + $port_skew_target} {
      # The leaf within reach that comes nearest the mean and not more than half
      # the target before it, so that the register's clock moves no further
      # than it must: the nearest early leaf moved some by 90 ps and broke hold
      # around them by up to 115 ps, and with no floor some of u_hub_1's lane
      # registers ended 95 ps early (top_route_5). A leaf takes only a few more
      # registers, since their load makes it later, and a register with no such
      # leaf stays.
      # A hub's register stays on its own subtree below the tap, which the
      # leaves of the register tree would leave again
      set best ""
      set closest 1e12
      set on_tree 0
      foreach term [[$clock_term getNet] getITerms] {
        if {[$term isOutputSignal] && [string match clkbuf_leaf_*_$clock [[$term getInst] getName]]} {
          set on_tree 1
        }
      }
      foreach leaf [expr {$on_tree ? $leaves : {}}] {
        lassign $leaf driver leaf_arrival leaf_x leaf_y
        set distance [expr {(abs($leaf_x - $x) + abs($leaf_y - $y)) / double($dbu)}]
        if {$leaf_arrival < $mean && $leaf_arrival > $mean - $port_skew_target / 2.0
            && $distance < $port_leaf_reach && $mean - $leaf_arrival < $closest
            && (![info exists taken($driver)] || $taken($driver) < $port_leaf_share)} {
          set closest [expr {$mean - $leaf_arrival}]
          set best $driver
        }
      }
      if {$best ne ""} {
        $clock_term disconnect
        $clock_term connect [$best getNet]
        incr taken($best)
        incr moved
      } elseif {[info exists ::port_branch] && $on_tree} {
        dict lappend stranded [[$clock_term getNet] getName] $clock_term
      }
    } elseif {$arrival < $mean - $port_skew_target} {
      set steps [expr {int(ceil(($mean - $arrival - $port_skew_target / 2.0) / $port_delay_step))}]
      set loads $pin
      for {set step 0} {$step < $steps} {incr step} {
        set buffer [insert_buffer -buffer_cell $delay_buffer -load_pins $loads \
          -buffer_name clk_port_delay -net_name clk_port_delay_net]
        if {[catch {set buffer_name [$buffer getName]}]} {
          set buffer_name [get_full_name $buffer]
        }
        set loads [get_pins -of_objects [get_cells $buffer_name] -filter "direction == input"]
      }
      incr delayed
    }
  }

  # Late registers with no leaf to take them get a branch of their own: a copy
  # of their leaf's buffer on the net above it, beside them, with only their
  # load. In top_route_5 all 384 lane registers of u_hub_1 came 17 to 48 ps
  # after the mean on the extracted wires, with no earlier leaf within reach.
  set branches 0
  set stranded_count 0
  if {![info exists stranded]} {
    set stranded {}
  }
  foreach {net_name terms} $stranded {
    set net [$block findNet $net_name]
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      }
    }
    if {$driver eq "" || [[[$driver getInst] findITerm A] getNet] eq "NULL"} {
      continue
    }
    set total_x 0
    set total_y 0
    foreach term $terms {
      lassign [term_xy $term] x y
      incr total_x $x
      incr total_y $y
    }
    set name clk_port_branch_$branches
    set branch [odb::dbInst_create $block [[$driver getInst] getMaster] $name]
    $branch setLocation [expr {$total_x / [llength $terms]}] [expr {$total_y / [llength $terms]}]
    $branch setPlacementStatus PLACED
    set branch_net [odb::dbNet_create $block ${name}_net]
    $branch_net setSigType CLOCK
    [$branch findITerm A] connect [[[$driver getInst] findITerm A] getNet]
    [$branch findITerm Y] connect $branch_net
    foreach term $terms {
      $term disconnect
      $term connect $branch_net
    }
    incr branches
    incr stranded_count [llength $terms]
  }

  if {$estimate} {
    estimate_parasitics -placement
  }
  set worst 0.0
  foreach name $flops {
    set pin [dict get $clock_pins $name]
    set worst [expr {max($worst, abs([get_property $pin arrival_max_rise] + [register_offset $pin] - $mean))}]
  }
  puts [format "clock: %s, %d port registers: %d moved to earlier leaves, %d delayed, %d on %d branches of their own, worst %.1f ps from the mean" \
    $clock [llength $flops] $moved $delayed $stranded_count $branches $worst]
}
