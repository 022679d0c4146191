# Top detailed route. A call that ends with markers is followed by further calls,
# which go on from its wires, until the markers are gone or stop falling.

source flow/lib/setup.tcl
set stage [expr {[info exists ::env(ROUTE_FROM)] ? $::env(ROUTE_FROM) : "5_1_grt"}]
load_design $stage
set ::clock_tree_built 1
read_constraints
set_wire_models

set reports $build/reports
file mkdir $reports
set drc_report $reports/5_2_route.drc.rpt

set last -1
for {set call 1} {$call <= 3} {incr call} {
  file delete $drc_report
  detailed_route -output_drc $drc_report -verbose 1
  set markers [route_markers $drc_report]
  puts "route: call $call leaves $markers markers"
  if {$markers == 0 || ($last >= 0 && $markers >= $last)} {
    break
  }
  set last $markers
}

write_db $build/5_2_route.odb
if {$markers > 0} {
  error "detailed route leaves $markers markers, see $drc_report"
}
