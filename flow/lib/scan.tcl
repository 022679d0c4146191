# Full scan by database edits: swap each flop for its scan twin, then stitch chains by location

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
