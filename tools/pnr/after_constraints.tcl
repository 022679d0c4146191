# Timing and repairs aim at sign-off, with estimates that foretell extraction.
# The port budgets are fixed times, not shares of the period.
set_extraction_rules_file $::platform/rcx_patterns.rules
set_signoff_aim -ports 0

# A level that sign-off times by the Liberty tables alone, with no crosstalk, is
# aimed at that. With the default coupling the top's repairs buffered 65,000
# nets against crosstalk that sign-off never sees, and its timing at global
# route read 600 ps worse than on the tables.
if {[info exists ::timing_by_tables] && $::timing_by_tables} {
  set_signoff_aim -placed
  # Nor does such a level get noise cures. In the ECO of top_route_5 they found
  # 12,924 nets into or over the tiles that needed sharper edges and buffered
  # 11,140 of them, where 106 nets broke the slew limit less its margin.
  set_signoff_parts -noise_cures 0
}

# Sign-off wants a buffer at every port that switches, which the aim would
# otherwise leave out or take away again
set_opt_config -keep_port_buffers 1

# A level may ask its repairs for more effort, which rebuilds more of the logic
# on the worst paths and places it again
if {[info exists ::repair_effort]} {
  set_effort $::repair_effort
}
