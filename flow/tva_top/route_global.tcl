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

# The grid's stacked vias from M5 to M8 over the memories are thinned to every
# third M8 strap. Each stack is 1.6 um tall on M6, and at every M5 strap under
# every M8 strap they took a third of the M6 tracks over the memories, which the
# nets from the tiles east of a hub must cross to reach its logic. The first route
# left 155 shorts on M6 at the memories' pin edges, and a route that counted the
# lost tracks overflowed there. Every M5 strap keeps three stacks and the memory's
# own pins. The grid's fill beside a removed stack goes with it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set memories {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getName] ne "tva_tile"} {
    lappend memories [$inst getBBox]
  }
}
proc over_memory {x y} {
  foreach box $::memories {
    if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
      return 1
    }
  }
  return 0
}
set m8_pitch [expr {[lindex $strap_m8 1] * $dbu}]
set thinned 0
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        lassign [$box getViaXY] x y
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set layer [[$via getBottomLayer] getName]
      } elseif {[$box getWireShapeType] eq "DRCFILL"} {
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set layer [[$box getTechLayer] getName]
      } else {
        continue
      }
      if {$layer in {M5 M6 M7} && [over_memory $x $y] && int(floor($y / $m8_pitch)) % 3 != 0} {
        odb::dbSBox_destroy $box
        incr thinned
      }
    }
  }
}
puts "route: $thinned grid vias and fill over the memories removed"
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# What is left of the stacks still takes some M6 over the memories
foreach box $memories {
  set region [list [expr {double([$box xMin]) / $dbu - 1.0}] [expr {double([$box yMin]) / $dbu}] \
                [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
  set_global_routing_region_adjustment $region -layer M6 -adjustment $memory_m6_adjustment
}

set reports $build/reports
file mkdir $reports
global_route -verbose -allow_congestion
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Hold only, and the legal placement that follows. Here the design repair added
# 84,000 buffers for sharper edges on the nets over the tiles, and the setup
# repair that followed took the worst slack from -90 to -320 ps, so setup is
# repaired on the routed database.
repair_timing -hold -hold_margin $route_hold_margin -max_buffer_percent 40
detailed_placement
check_placement

# The repaired layout is routed afresh, because an incremental update can leave
# overflow that a full route clears. The router writes its congestion report
# only where it finds some, so an old report is removed first.
set congestion_report $reports/5_1_grt.congestion.rpt
file delete $congestion_report
global_route -verbose -congestion_iterations 100 -congestion_report_file $congestion_report -allow_congestion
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
