# egr_tready's fan-out tree, built on the first placement of its loads

# The loads behind the buffers and inverters of synthesis, each with the
# polarity that reaches it, and the cells that are passed on the way
proc ready_loads {net inverted} {
  upvar cone cone
  set loads {}
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      continue
    }
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB|INV|CKINV)} $master kind]} {
      lappend cone $inst
      set flip [expr {$inverted ^ [string match *INV $kind]}]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend loads {*}[ready_loads [$output getNet] $flip]
        }
      }
    } else {
      lappend loads [list $term $inverted]
    }
  }
  return $loads
}

proc egress_ready_tree {} {
  global block dbu egress_trunk_cell egress_leaf_buffer egress_leaf_inverter egress_leaf_loads
  set db [ord::get_db]
  set port [$block findNet egr_tready]
  set cone {}
  set loads [ready_loads $port 0]

  # Cells of synthesis go, with their nets
  foreach {entry} $loads {
    [lindex $entry 0] disconnect
  }
  foreach inst [lsort -unique $cone] {
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && $net ne $port && [$net getSigType] eq "SIGNAL"} {
        $term disconnect
        if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
          odb::dbNet_destroy $net
        }
      }
    }
    odb::dbInst_destroy $inst
  }
  foreach term [$port getITerms] {
    $term disconnect
  }

  # Trunk beside the pin
  set pin [[lindex [$port getBTerms] 0] getBBox]
  set trunk [odb::dbInst_create $block [$db findMaster $egress_trunk_cell] egress_ready_trunk]
  $trunk setLocation [$pin xCenter] [expr {[$pin yMin] - round(2.0 * $dbu)}]
  $trunk setPlacementStatus PLACED
  set trunk_net [odb::dbNet_create $block egress_ready_trunk_net]
  [$trunk findITerm A] connect $port
  [$trunk findITerm Y] connect $trunk_net
  set tree [list $trunk]

  # Leaves over clusters of loads in order along the column, one polarity each
  foreach inverted {0 1} {
    set side {}
    foreach entry $loads {
      if {[lindex $entry 1] == $inverted} {
        set term [lindex $entry 0]
        lassign [[$term getInst] getLocation] x y
        lappend side [list $x $y $term]
      }
    }
    set side [lsort -integer -index 0 $side]
    set master [$db findMaster [expr {$inverted ? $egress_leaf_inverter : $egress_leaf_buffer}]]
    set count [expr {([llength $side] + $egress_leaf_loads - 1) / $egress_leaf_loads}]
    for {set leaf 0} {$leaf < $count} {incr leaf} {
      set cluster [lrange $side [expr {$leaf * [llength $side] / $count}] [expr {($leaf + 1) * [llength $side] / $count - 1}]]
      set total_x 0
      set total_y 0
      foreach load $cluster {
        incr total_x [lindex $load 0]
        incr total_y [lindex $load 1]
      }
      set name egress_ready_[expr {$inverted ? "low" : "high"}]_$leaf
      set cell [odb::dbInst_create $block $master $name]
      $cell setLocation [expr {$total_x / [llength $cluster]}] [expr {$total_y / [llength $cluster]}]
      $cell setPlacementStatus PLACED
      set net [odb::dbNet_create $block ${name}_net]
      [$cell findITerm A] connect $trunk_net
      [$cell findITerm Y] connect $net
      foreach load $cluster {
        [lindex $load 2] connect $net
      }
      lappend tree $cell
    }
    puts "egress: egr_tready reaches [llength $side] loads [expr {$inverted ? {inverted} : {upright}}] through $count leaves"
  }
  # The leaves are kept as built, and the trunk is sized with the pin's buffer
  foreach cell [lrange $tree 1 end] {
    $cell setDoNotTouch 1
  }
  puts "egress: [llength [lsort -unique $cone]] cells of synthesis replaced by a tree of [llength $tree]"
}
