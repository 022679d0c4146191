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
