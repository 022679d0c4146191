# Global route, then timing repair on the global-route parasitics

source flow/lib/setup.tcl
source flow/lib/hold_fix.tcl
load_design 4_cts
set ::clock_tree_built 1
read_constraints
set_wire_models

# Capacity kept back by layer, from the level's settings
foreach {layer share} $route_adjustments {
  set_global_routing_layer_adjustment $layer $share
}
set reports $build/reports
file mkdir $reports
global_route -verbose

# Repairs and the legal placement that follows them. Hold is mended end by end
# with the delay that each needs: the router's own repair left the tile's
# input ports and scan hops up to 30 ps past the margin. A second pass meets
# the ends whose next path came up.
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $route_setup_margin
for {set pass 0} {$pass < 2} {incr pass} {
  fix_hold_misses $route_hold_margin $route_setup_margin
}
detailed_placement
check_placement

# The repaired layout is routed afresh, because an incremental update can leave
# overflow that a full route clears, and the ends that the new routes leave
# short are mended on them once more. The router writes its congestion report
# only where it finds some, so an old report is removed first.
set congestion_report $reports/5_1_grt.congestion.rpt
global_route -verbose -congestion_iterations 100
estimate_parasitics -global_routing
fix_hold_misses $route_hold_margin $route_setup_margin
detailed_placement
check_placement
file delete $congestion_report
global_route -verbose -congestion_iterations 100 -congestion_report_file $congestion_report
set overflow 0
if {[file exists $congestion_report]} {
  set congestion [open $congestion_report]
  set overflow [regexp -all -line {^violation type} [read $congestion]]
  close $congestion
}
if {$overflow > 0} {
  error "global route leaves $overflow congested gcell edges, see $congestion_report"
}

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

write_db $build/5_1_grt.odb
