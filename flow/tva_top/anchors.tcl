# Pipeline registers fixed where the data flow puts them, before the first placement

# A register between two long wires is drawn to their middle, which leaves the
# logic on either side with the wire. Each of these is fixed beside its logic
# or its pins instead, so that the wire falls into a stage of its own.
proc registers {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[string match $pattern [$inst getName]] && [[$inst getMaster] findMTerm SI] ne "NULL"} {
      lappend found $inst
    }
  }
  if {[llength $found] == 0} {
    error "placement: no register matches $pattern"
  }
  return $found
}

set middle_y [expr {[[$block getDieArea] yMax] / 2}]

# Hub sums, in the logic strip between the tiles' pins and the memories
set strip_half 10.0
foreach group {0 1 2 3} {
  set memory [[$block findInst u_hub_$group.u_kmem.u_macro] getBBox]
  set x [expr {[$memory xMin] - round(($strip_half + 1.2) * $dbu)}]
  place_near [registers u_hub_$group.sum_data*] $x $middle_y $strip_half
}

# Center input registers, in the middle of the center's logic
set west [[[$block findInst u_tile_7] getBBox] xMax]
set east [[[$block findInst u_center.u_core.u_store_0.u_macro] getBBox] xMin]
place_near [registers u_center.u_core.input_data_q*] [expr {($west + $east) / 2}] $middle_y 35.0

# West sampler skids, beside their pins
place_beside [registers u_acc_west.*] smp_acc_valid $end_window
place_beside [registers u_tgt_west.*] smp_tgt_valid $end_window

# Egress FIFO, under its data pins over the center column. The timing-driven
# placer drew its registers to the hubs' lane stages, so egr_tready had to cross
# the die to reach their next-state logic (top_signoff_3). Here the lanes from
# the hubs take a cycle of their own instead. Each register stands under the pin
# of its bit: an entry's bit below 512 is a data bit, then come the sideband
# bits and the last flag; control registers go under egr_tready.
set user_width 0
while {[$block findBTerm "egr_tuser\[$user_width\]"] ne "NULL"} {
  incr user_width
}
proc egress_pin_x {name} {
  global block user_width
  set bit -1
  regexp {\[(\d+)\\?\][^\[]*$} $name -> bit
  if {[regexp {\.egr_tdata\\?\[} $name]} {
    set pin "egr_tdata\[$bit\]"
  } elseif {[regexp {\.egr_tuser\\?\[} $name]} {
    set pin "egr_tuser\[$bit\]"
  } elseif {[regexp {queue} $name] && $bit >= 0} {
    if {$bit < 512} {
      set pin "egr_tdata\[$bit\]"
    } elseif {$bit < 512 + $user_width} {
      set pin "egr_tuser\[[expr {$bit - 512}]\]"
    } else {
      set pin egr_tlast
    }
  } else {
    set pin egr_tready
  }
  return [[[$block findBTerm $pin] getBBox] xCenter]
}
set egress_registers {}
foreach inst [registers u_center.u_io.u_egress.*] {
  lappend egress_registers [list [egress_pin_x [$inst getName]] [$inst getName] $inst]
}
set egress_registers [lmap entry [lsort -integer -index 0 [lsort -index 1 $egress_registers]] {lindex $entry 2}]
set egress_first [[$block findBTerm {egr_tdata[0]}] getBBox]
set egress_last [[$block findBTerm {egr_tdata[511]}] getBBox]
place_columns $egress_registers [expr {([$egress_first xCenter] + [$egress_last xCenter]) / 2}] $egress_half_width \
  [expr {[$egress_first yCenter] - round($egress_depth * $dbu)}] $egress_density "under the egress pins"
