# Full scan by database edits: swap each flop for its scan twin, stitch chains by
# location, and put them in order by clock leaf once the tree is built

# DFFHQNxN has the twin SDFHxN of the same flavour, with the same CLK, D and QN
proc scan_twin {master} {
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL)$} $master -> drive flavour]} {
    return SDFHx${drive}_ASAP7_75t_$flavour
  }
  return ""
}

proc scan_skipped {name} {
  foreach pattern $::scan_skip {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

proc scan_swap {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [$block findNet $::scan_enable]
  set swapped 0
  foreach inst [$block getInsts] {
    set twin [scan_twin [[$inst getMaster] getName]]
    if {$twin eq "" || [scan_skipped [$inst getName]]} continue
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [$db findMaster $twin] $name]
    foreach {pin net} $nets {
      if {$net ne "NULL"} { [$flop findITerm $pin] connect $net }
    }
    [$flop findITerm SE] connect $enable
    incr swapped
  }
  puts "scan: $swapped flops swapped for their scan twins"
}

proc port_net {block name} {
  set port [$block findBTerm $name]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block ${name}_scan]
    $port connect $net
  }
  return $net
}

proc output_net {block flop} {
  set term [$flop findITerm QN]
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$flop getName]_scan]
    $term connect $net
  }
  return $net
}

# Drive an output port from a new net, dropping whatever the logic tied it to
proc drive_port {block name net} {
  set port [$block findBTerm $name]
  set old [$port getNet]
  if {$old ne "NULL"} {
    $port disconnect
    foreach term [$old getITerms] {
      set cell [$term getInst]
      if {[[$cell getMaster] getName] in [list $::tie_low $::tie_high]} {
        odb::dbInst_destroy $cell
      }
    }
    if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
      odb::dbNet_destroy $old
    }
  }
  $port connect $net
}

# The chain of each band runs away from its ports along the lower half and back
# along the upper half, so that it starts and ends beside its scan pins
proc scan_stitch {} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
      lassign [$inst getLocation] x y
      lappend flops [list $inst $x $y]
    }
  }
  set flops [lsort -integer -index 2 $flops]
  set count [llength $flops]
  set edge_x [[[$block findBTerm {scan_in[0]}] getBBox] xMin]

  for {set chain 0} {$chain < $::scan_chains} {incr chain} {
    set first [expr {$chain * $count / $::scan_chains}]
    set last [expr {($chain + 1) * $count / $::scan_chains - 1}]
    set band [lrange $flops $first $last]
    set half [expr {[llength $band] / 2}]
    set out {}
    foreach flop [lrange $band 0 [expr {$half - 1}]] {
      lappend out [list [lindex $flop 0] [expr {abs([lindex $flop 1] - $edge_x)}]]
    }
    set back {}
    foreach flop [lrange $band $half end] {
      lappend back [list [lindex $flop 0] [expr {abs([lindex $flop 1] - $edge_x)}]]
    }
    set order [concat [lsort -integer -index 1 $out] [lsort -integer -decreasing -index 1 $back]]

    set net [port_net $block scan_in\[$chain\]]
    foreach item $order {
      set flop [lindex $item 0]
      [$flop findITerm SI] connect $net
      set net [output_net $block $flop]
    }
    drive_port $block scan_out\[$chain\] $net
    puts "scan: chain $chain has [llength $order] flops"
  }
}

# Chains by clock leaf, after the clock tree: each run of movable flops between
# a chain's fixed points is put in the order of its flops' leaf clock nets, so
# that neighbours on a chain mostly share a leaf buffer and need no hold delay

proc net_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [list pin $term]
    }
  }
  foreach port [$net getBTerms] {
    if {[$port getIoType] eq "INPUT"} {
      return [list port $port]
    }
  }
  return {}
}

proc net_loads {net} {
  set loads 0
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} {
      incr loads
    }
  }
  foreach port [$net getBTerms] {
    if {[$port getIoType] eq "OUTPUT"} {
      incr loads
    }
  }
  return $loads
}

proc repeater {inst} {
  expr {[regexp {^(BUF|INV|HB|CKINV|CKBUF)} [[$inst getMaster] getName]] && [$inst findITerm A] ne "NULL"}
}

# One chain from its scan_in port to its scan_out port. Each element is a list
# {kind object entry}: kind is port, flop or block, and entry is the pin that the
# element before it drives, taken back through buffers that feed nothing else.
proc chain_elements {block index} {
  set entry [list port [$block findBTerm scan_out\[$index\]]]
  set elements [list [list port [lindex $entry 1] {}]]
  while 1 {
    set net [[lindex $entry 1] getNet]
    set exclusive 1
    while 1 {
      if {$net eq "NULL"} {
        error "scan: chain $index is open"
      }
      set driver [net_driver $net]
      if {$driver eq ""} {
        error "scan: net [$net getName] on chain $index has no driver"
      }
      lassign $driver kind term
      if {$kind eq "port" || ![repeater [$term getInst]]} {
        break
      }
      set input [[$term getInst] findITerm A]
      if {$exclusive && [net_loads $net] == 1} {
        set entry [list pin $input]
      } else {
        set exclusive 0
      }
      set net [$input getNet]
    }
    lset elements end 2 $entry
    if {$kind eq "port"} {
      if {[$term getName] ne "scan_in\[$index\]"} {
        error "scan: chain $index starts at [$term getName]"
      }
      lappend elements [list port $term {}]
      break
    }
    set inst [$term getInst]
    set pin [[$term getMTerm] getName]
    if {$pin eq "QN" && [[$inst getMaster] findMTerm SI] ne "NULL"} {
      lappend elements [list flop $inst {}]
      set entry [list pin [$inst findITerm SI]]
    } elseif {[regexp {^scan_out\[(\d+)\]$} $pin -> inner]} {
      lappend elements [list block $inst {}]
      set entry [list pin [$inst findITerm scan_in\[$inner\]]]
    } else {
      error "scan: chain $index passes [$inst getName] pin $pin"
    }
  }
  return [lreverse $elements]
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [$box xCenter] [$box yCenter]]
}

# The net above a clock net: the clock input of the cell that drives it
proc clock_parent {net} {
  set driver [net_driver $net]
  if {[lindex $driver 0] ne "pin"} {
    return NULL
  }
  foreach term [[[lindex $driver 1] getInst] getITerms] {
    if {[$term isInputSignal] && [$term getNet] ne "NULL"
        && ([[$term getMTerm] getSigType] eq "CLOCK" || [[$term getMTerm] getName] eq "A")} {
      return [$term getNet]
    }
  }
  return NULL
}

# Reverse stretches of a path wherever that makes it cheaper, its ends fixed.
# The cost of a hop from a to b is cost(a,b), the same both ways.
proc path_shorten {path_name cost_name} {
  upvar 1 $path_name path $cost_name cost
  set last [expr {[llength $path] - 2}]
  for {set pass 0} {$pass < 50} {incr pass} {
    set better 0
    for {set first 1} {$first < $last} {incr first} {
      set before [lindex $path [expr {$first - 1}]]
      for {set end [expr {$first + 1}]} {$end <= $last} {incr end} {
        set start [lindex $path $first]
        set stop [lindex $path $end]
        set after [lindex $path [expr {$end + 1}]]
        if {$cost($before,$start) + $cost($stop,$after) > $cost($before,$stop) + $cost($start,$after)} {
          set path [concat [lrange $path 0 [expr {$first - 1}]] [lreverse [lrange $path $first $end]] \
                      [lrange $path [expr {$end + 1}] end]]
          set better 1
        }
      }
    }
    if {!$better} {
      break
    }
  }
}

proc distance {first second} {
  expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}
}

# New order of one run of flops, between the point that feeds it and the point
# that it feeds. The flops of one leaf net form a group. The groups start in the
# order of the stitch by location, out along the lower half of the run and back
# along the upper half. A hop between groups costs its length and the penalty
# for each level of clock tree that it climbs above a shared parent buffer, and
# far more for each um over the longest hop allowed.
proc run_order {flops head tail penalty limit} {
  foreach flop $flops {
    set position($flop) [inst_center $flop]
    lappend group([[$flop findITerm CLK] getNet]) $flop
  }
  set groups [array names group]
  foreach net $groups {
    set total_x 0
    set total_y 0
    foreach flop $group($net) {
      incr total_x [lindex $position($flop) 0]
      incr total_y [lindex $position($flop) 1]
    }
    set count [llength $group($net)]
    set centre($net) [list [expr {$total_x / $count}] [expr {$total_y / $count}]]
    set above($net) [dict create]
    set level 0
    for {set clock $net} {$clock ne "NULL"} {set clock [clock_parent $clock]} {
      dict set above($net) $clock $level
      incr level
    }
  }
  set centre(head) $head
  set centre(tail) $tail
  set ends {head tail}
  foreach first [concat $ends $groups] {
    foreach second [concat $ends $groups] {
      set length [distance $centre($first) $centre($second)]
      set cost($first,$second) [expr {$length + 1000 * max(0, $length - $limit)}]
      if {$first in $ends || $second in $ends} {
        continue
      }
      foreach net [dict keys $above($first)] {
        if {[dict exists $above($second) $net]} {
          set climb [expr {max([dict get $above($first) $net], [dict get $above($second) $net]) - 1}]
          set cost($first,$second) [expr {$cost($first,$second) + $penalty * $climb}]
          break
        }
      }
    }
  }

  # Out and back, as the stitch by location
  set half [expr {[llength $flops] / 2}]
  set rising {}
  foreach net $groups {
    lappend rising [list $net [lindex $centre($net) 1]]
  }
  set out {}
  set back {}
  set seen 0
  foreach item [lsort -integer -index 1 $rising] {
    set net [lindex $item 0]
    set reach [expr {abs([lindex $centre($net) 0] - [lindex $head 0])}]
    if {$seen < $half} {
      lappend out [list $net $reach]
    } else {
      lappend back [list $net $reach]
    }
    incr seen [llength $group($net)]
  }
  set order [list head]
  foreach item [concat [lsort -integer -index 1 $out] [lsort -integer -decreasing -index 1 $back]] {
    lappend order [lindex $item 0]
  }
  lappend order tail
  path_shorten order cost

  # Within a group, from where the chain stands to the flop nearest the next
  # group, by nearest neighbour and then shortened
  set result {}
  set here $head
  foreach net [lrange $order 1 end-1] next [lrange $order 2 end] {
    array unset hop
    set members $group($net)
    set position(entry) $here
    set position(exit) $centre($next)
    foreach first [concat entry exit $members] {
      foreach second [concat entry exit $members] {
        set hop($first,$second) [distance $position($first) $position($second)]
      }
    }
    set path [list entry]
    while {[llength $members]} {
      set best 0
      set best_distance inf
      set index 0
      foreach flop $members {
        if {$hop([lindex $path end],$flop) < $best_distance} {
          set best $index
          set best_distance $hop([lindex $path end],$flop)
        }
        incr index
      }
      lappend path [lindex $members $best]
      set members [lreplace $members $best $best]
    }
    lappend path exit
    path_shorten path hop
    lappend result {*}[lrange $path 1 end-1]
    set here $position([lindex $result end])
  }
  return $result
}

proc term_center {entry} {
  lassign $entry kind term
  if {$kind eq "port"} {
    set box [$term getBBox]
    return [list [$box xCenter] [$box yCenter]]
  }
  return [inst_center [$term getInst]]
}

proc term_connect {entry net} {
  set term [lindex $entry 1]
  $term disconnect
  $term connect $net
}

# Take away repeaters left driving nothing, and nets left empty
proc sweep_nets {nets} {
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[info exists gone($net)] || [net_loads $net] > 0} {
      continue
    }
    set driver [net_driver $net]
    if {[lindex $driver 0] eq "pin" && [repeater [[lindex $driver 1] getInst]]} {
      set inst [[lindex $driver 1] getInst]
      set input [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      if {$input ne "NULL"} {
        lappend nets $input
      }
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
      set gone($net) 1
    }
  }
}

proc leaf_changes {flops} {
  set changes 0
  foreach before [lrange $flops 0 end-1] after [lrange $flops 1 end] {
    if {[[$before findITerm CLK] getNet] ne [[$after findITerm CLK] getNet]} {
      incr changes
    }
  }
  return $changes
}

proc hop_length {head flops tail} {
  set points [list $head]
  foreach flop $flops {
    lappend points [inst_center $flop]
  }
  lappend points $tail
  set total 0
  set longest 0
  foreach before [lrange $points 0 end-1] after [lrange $points 1 end] {
    set hop [expr {abs([lindex $before 0] - [lindex $after 0]) + abs([lindex $before 1] - [lindex $after 1])}]
    incr total $hop
    set longest [expr {max($longest, $hop)}]
  }
  return [list $total $longest]
}

# Options: -fixed patterns of flops that keep their place (a chain's end and
# relay flops), -keep_off_end patterns of flops that may not drive scan_out
# (a synchronizer's first stage), -penalty in um that a hop between two leaves
# costs for each level of clock tree above their parent, and -longest in um, the
# hop between leaves that the order keeps under wherever it can
proc scan_reorder {args} {
  set options [dict merge {-fixed {} -keep_off_end {} -penalty 10 -longest 1e6} $args]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set penalty [expr {round([dict get $options -penalty] * $dbu)}]
  set limit [expr {round([dict get $options -longest] * $dbu)}]
  set chains 0
  while {[$block findBTerm scan_out\[$chains\]] ne "NULL"} {
    incr chains
  }

  set changes_before 0
  set changes_after 0
  set length_before 0
  set length_after 0
  set longest_before 0
  set longest_after 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set elements [chain_elements $block $chain]

    # Runs of movable flops between fixed elements
    set runs {}
    set run {}
    foreach element $elements {
      lassign $element kind inst
      set movable [expr {$kind eq "flop"}]
      foreach pattern [dict get $options -fixed] {
        if {$movable && [string match $pattern [$inst getName]]} {
          set movable 0
        }
      }
      if {$movable} {
        lappend run $inst
      } elseif {[llength $run]} {
        lappend runs [list $run $element]
        set run {}
      }
    }

    foreach item $runs {
      lassign $item flops next
      set head [term_center [net_driver [[[lindex $flops 0] findITerm SI] getNet]]]
      set tail [term_center [lindex $next 2]]
      set order [run_order $flops $head $tail $penalty $limit]

      # A flop that may not end the chain changes place with the last that may
      if {[lindex $next 0] eq "port"} {
        for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
          set name [[lindex $order $index] getName]
          set banned 0
          foreach pattern [dict get $options -keep_off_end] {
            if {[string match $pattern $name]} {
              set banned 1
            }
          }
          if {!$banned} {
            break
          }
        }
        if {$index < 0} {
          error "scan: every flop of chain $chain may not end it"
        }
        set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]
      }

      incr changes_before [leaf_changes $flops]
      incr changes_after [leaf_changes $order]
      lassign [hop_length $head $flops $tail] length longest
      incr length_before $length
      set longest_before [expr {max($longest_before, $longest)}]
      lassign [hop_length $head $order $tail] length longest
      incr length_after $length
      set longest_after [expr {max($longest_after, $longest)}]

      # Restitch from the net that fed the run's first flop
      set net [[[lindex $flops 0] findITerm SI] getNet]
      set old_nets {}
      foreach flop $order {
        set input [$flop findITerm SI]
        lappend old_nets [$input getNet]
        term_connect [list pin $input] $net
        set net [output_net $block $flop]
      }
      set entry [lindex $next 2]
      lappend old_nets [[lindex $entry 1] getNet]
      term_connect $entry $net
      sweep_nets [lsort -unique $old_nets]
    }
  }
  set dbu [expr {double($dbu)}]
  puts [format "scan: %d chains by clock leaf, leaf changes %d before and %d after, hops %.0f um before and %.0f um after, longest %.1f um before and %.1f um after" \
          $chains $changes_before $changes_after [expr {$length_before / $dbu}] [expr {$length_after / $dbu}] \
          [expr {$longest_before / $dbu}] [expr {$longest_after / $dbu}]]
}
