# Top global route, then timing repair on the global-route parasitics

source flow/lib/setup.tcl
load_design 4_cts
set ::clock_tree_built 1
read_constraints
set_wire_models
set_routing_layers -signal $signal_layers -clock $clock_layers

# Capacity kept back by layer
foreach {layer share} $route_adjustments {
  set_global_routing_layer_adjustment $layer $share
}

# Grid over the memories, finished here and not at the floorplan, because the
# placer reads the grid in its routing estimate. A denser grid over the center
# memories at the floorplan drew a new placement, whose clock tree missed setup by
# 33 ps and whose ECO ran out of buffers (run top_ir_1).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set memories {}
set hub_memories {}
set center_memories {}
set center_memory_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] eq "tva_tile"} {
    continue
  }
  lappend memories [$inst getBBox]
  if {[$master getName] in $hub_memory_masters} {
    lappend hub_memories [$inst getBBox]
  } else {
    lappend center_memories [$inst getBBox]
    lappend center_memory_masters [$master getName]
  }
}

proc inside {boxes x y margin} {
  foreach box $boxes {
    if {$x > [$box xMin] - $margin && $x < [$box xMax] + $margin &&
        $y > [$box yMin] - $margin && $y < [$box yMax] + $margin} {
      return 1
    }
  }
  return 0
}

# A grid shape's place and layer: a via's origin and bottom layer, a wire's middle
proc grid_shape {box} {
  if {[$box isVia]} {
    set via [$box getTechVia]
    if {$via eq "NULL"} {
      set via [$box getBlockVia]
    }
    return [list {*}[$box getViaXY] [[$via getBottomLayer] getName]]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
    [[$box getTechLayer] getName]]
}

# The stacked vias from M5 to M8 over the hub memories are thinned to every third
# M8 strap. Each stack is 1.6 um tall on M6, and at every M5 strap under every M8
# strap they took a third of the M6 tracks over the memories, which the nets from
# the tiles east of a hub must cross to reach its logic. The first route left 155
# shorts on M6 at the memories' pin edges, and a route that counted the lost tracks
# overflowed there. Every M5 strap keeps three stacks and the memory's own pins.
# The grid's fill beside a removed stack goes with it.
set m8_pitch [expr {[lindex $strap_m8 1] * $dbu}]
set thinned 0
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getWireShapeType] ne "DRCFILL"} {
        continue
      }
      lassign [grid_shape $box] x y layer
      if {$layer in {M5 M6 M7} && [inside $hub_memories $x $y 0] && int(floor($y / $m8_pitch)) % 3 != 0} {
        odb::dbSBox_destroy $box
        incr thinned
      }
    }
  }
}
puts "route: $thinned grid vias and fill over the hub memories removed"

# The center column's memories draw 5.5 to 8.3 mW each in sign-off's power, on a
# fifth of a hub memory's area or less, and sign-off's drop analysis feeds each of
# them at the middle of its M4 pins. Their grid from the floorplan, M5 straps every
# 5.4 um, is replaced by M5 straps every 0.54 um and a stack at every crossing
# with M8. These stacks may have eight rows of cuts, whose M6 pad is 0.614 um
# tall, just under the 0.64 um that the rule deck allows on M6.
set halo [expr {round($macro_halo * $dbu)}]
set replaced 0
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      lassign [grid_shape $box] x y layer
      if {$layer in {M4 M5 M6 M7} && [inside $center_memories $x $y $halo]} {
        odb::dbSBox_destroy $box
        incr replaced
      }
    }
  }
}
puts "route: $replaced grid shapes over the center memories replaced"
lassign $strap_m5_center center_width center_pitch center_offset
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name floorplan -existing
define_pdn_grid -name center_memories -macro -cells [lsort -unique $center_memory_masters] -voltage_domains CORE \
  -halo $macro_halo
add_pdn_stripe -grid center_memories -layer M5 -width $center_width -spacing 0.072 -pitch $center_pitch \
  -offset $center_offset
add_pdn_connect -grid center_memories -layers {M4 M5}
add_pdn_connect -grid center_memories -layers {M5 M8} -cut_pitch {0.34 0.08} -max_rows 8
pdngen
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# What is left of the stacks still takes some M6 over the memories
foreach box $memories {
  set region [list [expr {double([$box xMin]) / $dbu - 1.0}] [expr {double([$box yMin]) / $dbu}] \
                [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
  set_global_routing_region_adjustment $region -layer M6 -adjustment $memory_m6_adjustment
}

# Nets that the placement's repairs left with more than twice their usual 64
# loads are split by location into parts of at most 64, each behind a buffer.
# One scan enable net of 273 loads in the center missed the slew limit by
# 142 ps on the routed wires, and the later repairs only put a stronger
# buffer ahead of it.
source flow/lib/hold_fix.tcl
set split_loads 64
set split_buffer BUFx4_ASAP7_75t_L
proc split_parts {terms limit} {
  if {[llength $terms] <= $limit} {
    return [list $terms]
  }
  set xs {}
  set ys {}
  foreach term $terms {
    lassign [[$term getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                  >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set ranked [lmap term $terms { list [lindex [[$term getInst] getLocation] $axis] [[$term getInst] getName] $term }]
  set ranked [lsort -integer -index 0 [lsort -index 1 $ranked]]
  set half [expr {[llength $ranked] / 2}]
  set low [lmap entry [lrange $ranked 0 [expr {$half - 1}]] { lindex $entry 2 }]
  set high [lmap entry [lrange $ranked $half end] { lindex $entry 2 }]
  return [concat [split_parts $low $limit] [split_parts $high $limit]]
}
set wide_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] > 2 * $split_loads + 1} {
    lappend wide_nets $net
  }
}
foreach net $wide_nets {
  set loads {}
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} {
      lappend loads $term
    }
  }
  set parts [split_parts $loads $split_loads]
  foreach part $parts {
    set pins [lmap term $part { get_pins [timer_name [[$term getInst] getName]]/[[$term getMTerm] getName] }]
    insert_buffer -buffer_cell $split_buffer -load_pins $pins -buffer_name split -net_name split
  }
  puts "route: [$net getName] split into [llength $parts] parts of at most $split_loads loads"
}
detailed_placement
check_placement

set reports $build/reports
file mkdir $reports
global_route -verbose -allow_congestion
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

source flow/tva_top/clock_balance.tcl
rebalance_trees $eco_clock_step $eco_clock_buffer
report_worst_slack -max
report_worst_slack -min

# Design repair on the routes, where a net's detour around the memories and its
# way over the tiles show, with the wide slew margin of the setup. Then hold,
# and the legal placement that follows. Setup is repaired on the routed
# database: the routes' estimate read the worst slack 150 ps below what the
# extraction of the routed layout gave in top_route_5.
repair_design {*}$route_design_margins

# Hold by the router's repair, which took the ingress and prefix lanes 20 to
# 50 ps past the margin at FF. On the routes of the repaired layout the buffers beyond the
# need go again, and the ends that the new routes leave short get just the delay
# they need.
repair_timing -hold -hold_margin $route_hold_margin -max_buffer_percent 40 -hold_beyond 0 -hold_missed_only
detailed_placement
check_placement

# The repaired layout is routed afresh, because an incremental update can leave
# overflow that a full route clears. The router writes its congestion report
# only where it finds some, so an old report is removed first.
set congestion_report $reports/5_1_grt.congestion.rpt
proc route_afresh {} {
  global congestion_report
  file delete $congestion_report
  global_route -verbose -congestion_iterations 100 -congestion_report_file $congestion_report -allow_congestion
  estimate_parasitics -global_routing
  report_worst_slack -min
}
route_afresh
trim_hold_buffers $route_trim_margin
detailed_placement
check_placement
route_afresh
fix_hold_misses $route_hold_margin $route_setup_margin
detailed_placement
check_placement
route_afresh
set overflow 0
if {[file exists $congestion_report]} {
  set congestion [open $congestion_report]
  set overflow [regexp -all -line {^violation type} [read $congestion]]
  close $congestion
}
puts "route: $overflow congested gcell edges"

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

write_db $build/5_1_grt.odb
if {$overflow > $route_congestion_limit} {
  error "global route leaves $overflow congested gcell edges, see $congestion_report"
}
