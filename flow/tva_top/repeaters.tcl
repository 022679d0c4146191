# Repeaters of the wires between the hubs, in the channels between groups 0 and 1
# and between groups 2 and 3

# Middle of a pin, in database units
proc pin_point {term} {
  if {[[[$term getInst] getMaster] isBlock]} {
    set box [$term getBBox]
  } else {
    set box [[$term getInst] getBBox]
  }
  return [list [$box xCenter] [$box yCenter]]
}

# Clock nets, constants and the scan connections, which the scan stitch rebuilds
proc repeater_skip {net} {
  if {[$net getSigType] ne "SIGNAL" || [string match scan_* [$net getName]]} {
    return 1
  }
  foreach term [$net getITerms] {
    set pin [$term getMTerm]
    if {[$pin getSigType] eq "CLOCK" || [regexp {^(scan_|SI$|SE$)} [$pin getName]]
        || ([$term isOutputSignal] && [string match TIE* [[[$term getInst] getMaster] getName]])} {
      return 1
    }
  }
  return 0
}

# The rows are pieces of the channel, each with a cursor that moves east by a
# pitch for every cell placed
proc place_repeater {inst rows_name target_y x1 x2} {
  global repeater_density
  upvar $rows_name rows
  set width [[$inst getMaster] getWidth]
  set order {}
  set index 0
  foreach entry $rows {
    lappend order [list [expr {abs([[[lindex $entry 0] getBBox] yCenter] - $target_y)}] $index]
    incr index
  }
  set taken [taken_in $x1 $x2]
  foreach pick [lsort -integer -index 0 $order] {
    set index [lindex $pick 1]
    lassign [lindex $rows $index] row x high
    set box [$row getBBox]
    set step [[$row getSite] getWidth]
    while {$x + $width <= $high} {
      if {![overlaps $taken $x [$box yMin] $width [$box dy]]} {
        $inst setOrient [$row getOrient]
        $inst setLocation $x [$box yMin]
        $inst setPlacementStatus FIRM
        set pitch [expr {int(ceil($width / $repeater_density / $step)) * $step}]
        lset rows $index 1 [expr {$x + $pitch}]
        return
      }
      incr x $step
    }
    lset rows $index 1 $x
  }
  error "repeaters: no free site in the channel for [$inst getName]"
}

# Every net with a driver on one side of the channel and loads on the other gets
# a repeater in the channel, on the straight line from the driver to the middle
# of the far loads, and the far loads move to the repeater's output. The
# repeaters are fixed and kept as placed and sized here, so that the repairs
# buffer the wires on either side but never join them again.
proc hub_repeaters {west_tile east_tile label} {
  global block dbu repeater_cells
  set db [ord::get_db]
  set west [[[$block findInst $west_tile] getBBox] xMax]
  set east [[[$block findInst $east_tile] getBBox] xMin]
  set middle [expr {($west + $east) / 2}]
  set rows [row_pieces $west $east]
  if {![llength $rows]} {
    error "repeaters: no row between $west_tile and $east_tile"
  }

  set plans {}
  set skipped {}
  foreach net [$block getNets] {
    if {[repeater_skip $net]} {
      continue
    }
    set driver {}
    set points {}
    foreach term [$net getITerms] {
      lassign [pin_point $term] x y
      if {[$term isOutputSignal]} {
        set driver [list $x $y]
      } else {
        lappend points [list $x $y $term]
      }
    }
    set ports_west 0
    set ports_east 0
    foreach port [$net getBTerms] {
      set box [$port getBBox]
      if {[$port getIoType] eq "INPUT"} {
        set driver [list [$box xCenter] [$box yCenter]]
      } elseif {[$box xCenter] < $middle} {
        incr ports_west
      } else {
        incr ports_east
      }
    }
    if {![llength $driver]} {
      continue
    }
    lassign $driver driver_x driver_y
    set driver_west [expr {$driver_x < $middle}]
    set far {}
    foreach point $points {
      if {([lindex $point 0] < $middle) != $driver_west} {
        lappend far $point
      }
    }
    if {![llength $far]} {
      continue
    }
    if {$driver_west ? $ports_east : $ports_west} {
      lappend skipped [$net getName]
      continue
    }
    lappend plans [list $net $driver_x $driver_y $far]
  }

  set count 0
  set sizes {}
  foreach plan $plans {
    lassign $plan net driver_x driver_y far
    set far_x 0
    set far_y 0
    foreach point $far {
      incr far_x [lindex $point 0]
      incr far_y [lindex $point 1]
    }
    set far_x [expr {$far_x / [llength $far]}]
    set far_y [expr {$far_y / [llength $far]}]
    set target_y $far_y
    if {$far_x != $driver_x} {
      set target_y [expr {round($driver_y + ($far_y - $driver_y) * double($middle - $driver_x) / ($far_x - $driver_x))}]
    }
    set low_x $middle
    set high_x $middle
    set low_y $target_y
    set high_y $target_y
    foreach point $far {
      lassign $point x y
      set low_x [expr {min($low_x, $x)}]
      set high_x [expr {max($high_x, $x)}]
      set low_y [expr {min($low_y, $y)}]
      set high_y [expr {max($high_y, $y)}]
    }

    # The smallest buffer whose reach covers the far loads' span
    set span [expr {double($high_x - $low_x + $high_y - $low_y) / $dbu}]
    foreach {reach cell} $repeater_cells {
      if {$span <= $reach} {
        break
      }
    }
    set name hub_repeater_${label}_$count
    set inst [odb::dbInst_create $block [$db findMaster $cell] $name]
    place_repeater $inst rows $target_y $west $east
    set output [odb::dbNet_create $block ${name}_net]
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $output
    foreach point $far {
      [lindex $point 2] disconnect
      [lindex $point 2] connect $output
    }
    $inst setDoNotTouch 1
    dict incr sizes $cell
    incr count
  }
  puts "repeaters: $count nets across the channel between $west_tile and $east_tile, [join [lmap {cell number} $sizes {list $number $cell}] {, }]"
  if {[llength $skipped]} {
    puts "repeaters: [llength $skipped] nets with an output port beyond the channel left as they are: [lrange $skipped 0 9]"
  }
}
