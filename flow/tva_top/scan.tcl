# Top scan chains, stitched by location after the first placement

# The clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_port {term} {
  set net [$term getNet]
  while {$net ne "NULL"} {
    set ports [$net getBTerms]
    if {[llength $ports] > 0} {
      return [[lindex $ports 0] getName]
    }
    set input NULL
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set cell [$pin getInst]
        set input [$cell findITerm CLK]
        if {$input eq "NULL"} {
          set input [$cell findITerm A]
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

# Take a pin off its net, and remove the buffers and tie cells that fed nothing else
proc release {term} {
  set net [$term getNet]
  if {$net eq "NULL"} {
    return
  }
  $term disconnect
  while {[llength [$net getBTerms]] == 0} {
    set driver NULL
    set loads 0
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq "NULL"} {
      return
    }
    set input [$driver findITerm A]
    set upstream NULL
    if {$input ne "NULL"} {
      set upstream [$input getNet]
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    if {$upstream eq "NULL"} {
      return
    }
    set net $upstream
  }
}

proc release_port {block name} {
  set port [$block findBTerm $name]
  set net [$port getNet]
  if {$net eq "NULL"} {
    return
  }
  $port disconnect
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal] && [llength [$net getITerms]] == 1} {
      set driver [$pin getInst]
      set input [$driver findITerm A]
      if {$input ne "NULL"} {
        release $input
      }
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      return
    }
  }
}

# A flop of a chain that the top adds, fed from net on the given clock. Its D input
# is tied low, so that only its scan input sees the long hops of the chain.
proc scan_flop {name net clock} {
  global block
  set master [[ord::get_db] findMaster $::scan_end_flop]
  set flop [odb::dbInst_create $block $master $name]
  [$flop findITerm D] connect $::end_low
  [$flop findITerm SI] connect $net
  [$flop findITerm SE] connect [$block findNet $::scan_enable]
  [$flop findITerm CLK] connect [[$block findBTerm $clock] getNet]
  return $flop
}

# The flops that end a chain stand in the west end beside the chain's pin
proc end_flop {name net clock port_name} {
  set flop [scan_flop $name $net $clock]
  place_beside [list $flop] $port_name $::end_window
  return [output_net $::block $flop]
}

# A relay flop halves a hop between the west end and a far tile, which a scan
# input cannot take in one functional cycle
proc relay_flop {name net clock x y} {
  set flop [scan_flop $name $net $clock]
  place_near [list $flop] $x $y $::relay_window
  return [output_net $::block $flop]
}

# Each band of flops runs away from the west pins along its lower half and back
# along its upper half
proc band_order {band} {
  set band [lsort -integer -index 2 $band]
  set half [expr {[llength $band] / 2}]
  set out [lsort -integer -index 1 [lrange $band 0 [expr {$half - 1}]]]
  set back [lsort -integer -decreasing -index 1 [lrange $band $half end]]
  set order {}
  foreach flop [concat $out $back] {
    lappend order [lindex $flop 0]
  }
  return $order
}

proc domain_chains {flops chains clock} {
  global block
  set flops [lsort -integer -index 2 $flops]
  set count [llength $flops]
  set bands [llength $chains]
  for {set band 0} {$band < $bands} {incr band} {
    set chain [lindex $chains $band]
    set members [lrange $flops [expr {$band * $count / $bands}] [expr {($band + 1) * $count / $bands - 1}]]
    set order [band_order $members]
    if {[llength $order] > $::chain_limit} {
      error "scan: chain $chain would have [llength $order] flops"
    }
    set net [end_flop scan_chain_${chain}_head [port_net $block scan_in\[$chain\]] $clock scan_in\[$chain\]]
    foreach flop $order {
      [$flop findITerm SI] connect $net
      set net [output_net $block $flop]
    }
    release_port $block scan_out\[$chain\]
    set net [end_flop scan_chain_${chain}_tail $net $clock scan_out\[$chain\]]
    [$block findBTerm scan_out\[$chain\]] connect $net
    puts "scan: chain $chain on $clock has [llength $order] flops and its two end flops"
  }
}

proc scan_stitch_top {} {
  global block

  # One tie cell in the west end holds the D inputs of the end flops low
  set tie [odb::dbInst_create $block [[ord::get_db] findMaster $::tie_low] scan_chain_low]
  place_beside [list $tie] {scan_in[0]} $::end_window
  set ::end_low [odb::dbNet_create $block scan_chain_tie_low]
  [$tie findITerm L] connect $::end_low

  set core_flops {}
  set cfg_flops {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SI] eq "NULL"} continue
    lassign [$inst getLocation] x y
    switch [clock_port [$inst findITerm CLK]] {
      clk_core { lappend core_flops [list $inst $x $y] }
      clk_cfg { lappend cfg_flops [list $inst $x $y] }
      default { error "scan: [$inst getName] is on no clock port" }
    }
  }

  # Tile chains: the tile's four chains in a row between two end flops at the west
  set middle_y [expr {[[$block getDieArea] yMax] / 2}]
  for {set tile 0} {$tile < 16} {incr tile} {
    set cell [$block findInst u_tile_$tile]
    set net [end_flop scan_chain_${tile}_head [port_net $block scan_in\[$tile\]] clk_core scan_in\[$tile\]]
    set halfway [expr {[[$cell getBBox] xCenter] / 2}]
    set relayed [expr {$halfway > round($::relay_reach / 2 * $::dbu)}]
    if {$relayed} {
      set net [relay_flop scan_chain_${tile}_relay_in $net clk_core $halfway $middle_y]
    }
    for {set chain 0} {$chain < $::tile_chains} {incr chain} {
      set input [$cell findITerm scan_in\[$chain\]]
      release $input
      $input connect $net
      set output [$cell findITerm scan_out\[$chain\]]
      set net [$output getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block u_tile_${tile}_scan_out_$chain]
        $output connect $net
      }
    }
    if {$relayed} {
      set net [relay_flop scan_chain_${tile}_relay_out $net clk_core $halfway $middle_y]
    }
    release_port $block scan_out\[$tile\]
    set net [end_flop scan_chain_${tile}_tail $net clk_core scan_out\[$tile\]]
    [$block findBTerm scan_out\[$tile\]] connect $net
    puts "scan: chain $tile runs through u_tile_$tile"
  }

  domain_chains $core_flops $::core_chains clk_core
  domain_chains $cfg_flops $::cfg_chains clk_cfg
}

# scan_en: a buffer for each hub with its four tiles and one for the center and
# the rest, each at the middle of its loads. The repairs build the tree below
# each, since the flow leaves scan_en free.
proc scan_enable_groups {} {
  global block
  set enable [$block findNet $::scan_enable]
  set master [[ord::get_db] findMaster $::scan_group_buffer]
  foreach term [$enable getITerms] {
    set name [[$term getInst] getName]
    if {[regexp {^u_hub_(\d+)[./]} $name -> hub]} {
      set group hub_$hub
    } elseif {[regexp {^u_tile_(\d+)$} $name -> tile]} {
      set group hub_[expr {$tile / 4}]
    } else {
      set group center
    }
    lappend loads($group) $term
  }
  foreach group [lsort [array names loads]] {
    set total_x 0
    set total_y 0
    foreach term $loads($group) {
      lassign [[$term getInst] getLocation] x y
      incr total_x $x
      incr total_y $y
    }
    set count [llength $loads($group)]
    set buffer [odb::dbInst_create $block $master scan_enable_$group]
    $buffer setLocation [expr {$total_x / $count}] [expr {$total_y / $count}]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block scan_enable_${group}_net]
    [$buffer findITerm A] connect $enable
    [$buffer findITerm Y] connect $net
    foreach term $loads($group) {
      $term disconnect
      $term connect $net
    }
    puts "scan: scan_en group $group drives $count pins"
  }
}
