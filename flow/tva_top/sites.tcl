# Free sites beside a pin, for cells that must stand next to it

# Boxes taken within a window of the core by fixed cells, found once a window
proc taken_in {x1 x2} {
  global taken
  if {![info exists taken($x1,$x2)]} {
    set boxes {}
    foreach inst [$::block getInsts] {
      set box [$inst getBBox]
      if {[$inst isFixed] && [$box xMin] < $x2 && [$box xMax] > $x1} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    set taken($x1,$x2) $boxes
  }
  return $taken($x1,$x2)
}

proc overlaps {boxes x y width height} {
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    if {$x < $x2 && $x + $width > $x1 && $y < $y2 && $y + $height > $y1} {
      return 1
    }
  }
  return 0
}

# Places cells FIRM on free sites of the rows nearest to a pin, within a window
# of the given half width around the pin along the edge
proc place_beside {insts port_name half_width} {
  global block dbu
  set pin [[$block findBTerm $port_name] getBBox]
  set core [$block getCoreArea]
  if {[$pin xMax] <= [$core xMin]} {
    set x1 [expr {[$core xMin] + round(1.08 * $dbu)}]
    set x2 [expr {$x1 + round(2 * $half_width * $dbu)}]
  } else {
    set x1 [expr {max([$core xMin], [$pin xCenter] - round($half_width * $dbu))}]
    set x2 [expr {min([$core xMax], [$pin xCenter] + round($half_width * $dbu))}]
  }
  place_in_window $insts $x1 $x2 [$pin yCenter] "beside $port_name"
}

# Places cells FIRM on free sites of the rows nearest to a point, in database
# units, within a window of the given half width in um around it
proc place_near {insts x y half_width} {
  global block dbu
  set core [$block getCoreArea]
  set x1 [expr {max([$core xMin], $x - round($half_width * $dbu))}]
  set x2 [expr {min([$core xMax], $x + round($half_width * $dbu))}]
  place_in_window $insts $x1 $x2 $y "near [expr {$x / $dbu}] [expr {$y / $dbu}]"
}

# Pieces of the rows within a window, as {row first_site_x end_x}
proc row_pieces {x1 x2} {
  global block
  set pieces {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set low [expr {max($x1, [$box xMin])}]
    set high [expr {min($x2, [$box xMax])}]
    if {$high > $low} {
      set step [[$row getSite] getWidth]
      set start [expr {[$box xMin] + (($low - [$box xMin] + $step - 1) / $step) * $step}]
      lappend pieces [list $row $start $high]
    }
  }
  return $pieces
}

proc place_in_window {insts x1 x2 target_y where} {
  global block taken
  set boxes [taken_in $x1 $x2]

  # Rows nearest to the point first, each with the boxes that cross it and a
  # cursor that only moves east
  set rows {}
  foreach piece [row_pieces $x1 $x2] {
    lassign $piece row start hi
    set box [$row getBBox]
    set step [[$row getSite] getWidth]
    set crossing {}
    foreach taken_box $boxes {
      if {[lindex $taken_box 1] < [$box yMax] && [lindex $taken_box 3] > [$box yMin]} {
        lappend crossing $taken_box
      }
    }
    lappend rows [list [expr {abs([$box yCenter] - $target_y)}] $row $start $hi $step $crossing]
  }
  set rows [lsort -integer -index 0 $rows]

  set picks {}
  set index 0
  foreach inst $insts {
    set width [[$inst getMaster] getWidth]
    set placed 0
    while {!$placed && $index < [llength $rows]} {
      lassign [lindex $rows $index] distance row x hi step crossing
      set box [$row getBBox]
      set y [$box yMin]
      set height [$box dy]
      while {$x + $width <= $hi} {
        if {![overlaps $crossing $x $y $width $height]} {
          $inst setOrient [$row getOrient]
          $inst setLocation $x $y
          $inst setPlacementStatus FIRM
          lappend picks [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
          set placed 1
          incr x $width
          break
        }
        incr x $step
      }
      lset rows $index 2 $x
      if {!$placed} {
        incr index
      }
    }
    if {!$placed} {
      error "placement: no free site $where for [$inst getName]"
    }
  }
  foreach window [array names taken] {
    lappend taken($window) {*}$picks
  }
}

# Places cells FIRM in columns across the rows nearest to a point, filling each
# column before the next from west to east, so that cells given in order of
# their pins along the edge stand under those pins. Each cell keeps a column
# pitch of the widest cell over the density and two sites, and moves east
# within it past a tap or another fixed cell.
proc place_columns {insts x half_width target_y density where} {
  global block dbu
  set core [$block getCoreArea]
  set x1 [expr {max([$core xMin], $x - round($half_width * $dbu))}]
  set x2 [expr {min([$core xMax], $x + round($half_width * $dbu))}]
  set boxes [taken_in $x1 $x2]
  set widest 0
  foreach inst $insts {
    set widest [expr {max($widest, [[$inst getMaster] getWidth])}]
  }

  # Rows that cover most of the window, which shrinks to what the nearest of
  # them share
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {min($x2, [$box xMax]) - max($x1, [$box xMin]) >= 0.9 * ($x2 - $x1)} {
      lappend rows [list [expr {abs([$box yCenter] - $target_y)}] $row]
    }
  }
  if {![llength $rows]} {
    error "placement: no row $where"
  }
  set rows [lsort -integer -index 0 $rows]
  foreach entry [lrange $rows 0 99] {
    set box [[lindex $entry 1] getBBox]
    set x1 [expr {max($x1, [$box xMin])}]
    set x2 [expr {min($x2, [$box xMax])}]
  }
  set step [[[lindex $rows 0 1] getSite] getWidth]
  set pitch [expr {int(ceil($widest / $density / $step)) * $step + 2 * $step}]

  # Macros that reach into the rows cut the window back, west or east of them
  for {set pass 0} {$pass < 4} {incr pass} {
    set columns [expr {($x2 - $x1) / $pitch}]
    set depth [expr {([llength $insts] + $columns - 1) / $columns}]
    if {[llength $rows] < $depth} {
      error "placement: $depth rows wanted $where, [llength $rows] found"
    }
    set chosen [lmap entry [lrange $rows 0 [expr {$depth - 1}]] {lindex $entry 1}]
    set low [tcl::mathfunc::min {*}[lmap row $chosen {[$row getBBox] yMin}]]
    set high [tcl::mathfunc::max {*}[lmap row $chosen {[$row getBBox] yMax}]]
    set cut 0
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if {![[$inst getMaster] isBlock] || [$box xMax] <= $x1 || [$box xMin] >= $x2
          || [$box yMax] <= $low || [$box yMin] >= $high} {
        continue
      }
      set halo [expr {round($::macro_halo * $dbu)}]
      if {[$box xMin] + [$box xMax] > $x1 + $x2} {
        set x2 [expr {[$box xMin] - $halo}]
      } else {
        set x1 [expr {[$box xMax] + $halo}]
      }
      set cut 1
    }
    if {!$cut} {
      break
    }
  }
  set chosen [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $chosen]

  set picks {}
  set index 0
  foreach inst $insts {
    set row [lindex $chosen [expr {$index % $depth}]]
    set box [$row getBBox]
    set column [expr {$index / $depth}]
    set left [expr {[$box xMin] + (($x1 - [$box xMin] + $step - 1) / $step) * $step + $column * $pitch}]
    set width [[$inst getMaster] getWidth]
    set last [expr {$left + $pitch - $width}]
    while {[overlaps $boxes $left [$box yMin] $width [$box dy]]} {
      incr left $step
      if {$left > $last} {
        set blocking {}
        foreach fixed $boxes {
          lassign $fixed fx1 fy1 fx2 fy2
          if {$fx1 < $left + $width && $fx2 > $left - $pitch && $fy1 < [$box yMax] && $fy2 > [$box yMin]} {
            lappend blocking $fixed
          }
        }
        error "placement: no free site in its column $where for [$inst getName] in row [$row getName], blocked by [lsort -unique $blocking]"
      }
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $left [$box yMin]
    $inst setPlacementStatus FIRM
    lappend picks [list $left [$box yMin] [expr {$left + $width}] [$box yMax]]
    incr index
  }
  global taken
  foreach window [array names taken] {
    lappend taken($window) {*}$picks
  }
  puts "placement: [llength $insts] cells $where in $columns columns of $depth rows"
}
