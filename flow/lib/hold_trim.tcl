# Hold buffers that the repair put in beyond the need
#
# Hold repair on two corners gives an end more delay than its worse corner
# needs. The input paths of the hubs' lane registers came out of repair with
# 20 to 50 ps of hold slack at FF and 80 to 110 ps at SS, which reads as an end
# buffered for its slow corner's miss at the fast corner's delay a buffer. Each chain of hold buffers is walked back from its
# end, and a buffer goes while every corner keeps the margin without it.

# Delay of a hold buffer at each corner, the most that the extracted wires of a
# routed top gave one of these masters with its own short net
set hold_buffer_delays {
  BUFx2_ASAP7_75t_L {ss 18.0 ff 11.0}
  BUFx3_ASAP7_75t_L {ss 20.0 ff 12.5}
  BUFx4_ASAP7_75t_L {ss 24.5 ff 14.5}
}

proc timer_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc hold_chain_ends {block inst} {
  set ends {}
  foreach term [[[$inst findITerm Y] getNet] getITerms] {
    if {![$term isOutputSignal]} {
      lappend ends $term
    }
  }
  return $ends
}

proc trim_hold_buffers {margin} {
  global hold_buffer_delays corners
  set block [ord::get_db_block]

  # Chains: a head whose driver is no hold buffer, then each hold buffer that
  # is the only load of the one before
  set chains {}
  foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]]} continue
    set input_net [[$inst findITerm A] getNet]
    set fed_by_hold 0
    foreach term [$input_net getITerms] {
      if {[$term isOutputSignal] && [string match hold* [[$term getInst] getName]]} {
        set fed_by_hold 1
      }
    }
    if {$fed_by_hold} continue
    set chain [list $inst]
    while 1 {
      set loads [hold_chain_ends $block [lindex $chain end]]
      if {[llength $loads] != 1 || ![string match hold* [[[lindex $loads 0] getInst] getName]]
          || [llength [[[[lindex $chain end] findITerm Y] getNet] getBTerms]]} {
        break
      }
      lappend chain [[lindex $loads 0] getInst]
    }
    lappend chains $chain
  }

  # A chain goes as soon as it is judged, so that the timer reads the next
  # chain on the same path without it
  set removed 0
  set refused 0
  foreach chain $chains {
    set tail [lindex $chain end]
    if {[llength [[[$tail findITerm Y] getNet] getBTerms]]} continue
    foreach corner $corners {
      set slack($corner) 1e9
    }
    set timed 0
    foreach term [hold_chain_ends $block $tail] {
      set pin [get_pins [timer_name [[$term getInst] getName]]/[[$term getMTerm] getName]]
      foreach corner $corners {
        # One path a path group, so a pin that two clocks' paths pass gives two
        foreach path [find_timing_paths -through $pin -path_delay min -corner $corner] {
          set slack($corner) [expr {min($slack($corner), [get_property $path slack])}]
          set timed 1
        }
      }
    }
    if {!$timed} continue
    set names {}
    foreach inst [lreverse $chain] {
      set master [[$inst getMaster] getName]
      if {![dict exists $hold_buffer_delays $master]} break
      set delays [dict get $hold_buffer_delays $master]
      set keeps 1
      foreach corner $corners {
        if {$slack($corner) - [dict get $delays $corner] < $margin} {
          set keeps 0
        }
      }
      if {!$keeps} break
      foreach corner $corners {
        set slack($corner) [expr {$slack($corner) - [dict get $delays $corner]}]
      }
      lappend names [$inst getName]
    }
    if {[llength $names]} {
      remove_buffers [get_cells [lmap name $names {timer_name $name}]]
      # The remover refuses some buffers with a warning (a buffer between ports,
      # or a constrained one); only those gone count
      foreach name $names {
        if {[$block findInst $name] eq "NULL"} {
          incr removed
        } else {
          incr refused
        }
      }
    }
  }
  puts "hold trim: [llength $chains] chains, $removed buffers removed with $margin ps kept, $refused refused"
}
