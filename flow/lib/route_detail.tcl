# Detailed route of the global routes

source flow/lib/setup.tcl
load_design 5_1_grt
set ::clock_tree_built 1
read_constraints
set_wire_models

set reports $build/reports
file mkdir $reports
set drc_report $reports/5_2_route.drc.rpt
file delete $drc_report
detailed_route -output_drc $drc_report -verbose 1
set markers [route_markers $drc_report]
puts "router markers: $markers"

write_db $build/5_2_route.odb
if {$markers > 0} {
  error "detailed route leaves $markers markers, see $drc_report"
}
