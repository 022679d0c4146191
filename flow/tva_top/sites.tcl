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
  global block dbu taken
  set pin [[$block findBTerm $port_name] getBBox]
  set core [$block getCoreArea]
  if {[$pin xMax] <= [$core xMin]} {
    set x1 [expr {[$core xMin] + round(1.08 * $dbu)}]
    set x2 [expr {$x1 + round(2 * $half_width * $dbu)}]
  } else {
    set x1 [expr {max([$core xMin], [$pin xCenter] - round($half_width * $dbu))}]
    set x2 [expr {min([$core xMax], [$pin xCenter] + round($half_width * $dbu))}]
  }
  set boxes [taken_in $x1 $x2]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set lo [expr {max($x1, [$box xMin])}]
    set hi [expr {min($x2, [$box xMax])}]
    if {$hi > $lo} {
      lappend rows [list [expr {abs([$box yCenter] - [$pin yCenter])}] $row $lo $hi]
    }
  }
  set rows [lsort -integer -index 0 $rows]
  foreach inst $insts {
    set master [$inst getMaster]
    set width [$master getWidth]
    set placed 0
    foreach entry $rows {
      lassign $entry distance row lo hi
      set box [$row getBBox]
      set step [[$row getSite] getWidth]
      set y [$box yMin]
      set height [$box dy]
      set start [expr {[$box xMin] + (($lo - [$box xMin] + $step - 1) / $step) * $step}]
      for {set x $start} {$x + $width <= $hi} {incr x $step} {
        if {![overlaps $boxes $x $y $width $height]} {
          $inst setOrient [$row getOrient]
          $inst setLocation $x $y
          $inst setPlacementStatus FIRM
          set picked [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
          lappend boxes $picked
          foreach window [array names taken] {
            lappend taken($window) $picked
          }
          set placed 1
          break
        }
      }
      if {$placed} break
    }
    if {!$placed} {
      error "placement: no free site beside $port_name for [$inst getName]"
    }
  }
}
