# Global route of the placed top: overflow, congestion map and timing on routed wires

source flow/lib/setup.tcl
load_design 3_3_place
read_constraints
set_wire_models
set reports $build/reports
file mkdir $reports

set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -allow_congestion -verbose -congestion_report_file $reports/3_4_congestion.rpt
estimate_parasitics -global_routing

report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} > $reports/3_4_route.setup.rpt
report_checks -path_delay max -group_path_count 400 -format end > $reports/3_4_route.ends.rpt
set summary [open $reports/3_4_route.summary w]
puts $summary [format "setup_wns_ps %.1f" [expr {min(0.0, [sta::worst_slack -max])}]]
puts $summary [format "setup_tns_ps %.1f" [sta::total_negative_slack -max]]
close $summary
puts [read [open $reports/3_4_route.summary]]
