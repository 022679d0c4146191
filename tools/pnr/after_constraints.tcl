# Timing and repairs aim at sign-off, with estimates that foretell extraction.
# The port budgets are fixed times, not shares of the period.
set_extraction_rules_file $::platform/rcx_patterns.rules
set_signoff_aim -ports 0

# Sign-off wants a buffer at every port that switches, which the aim would
# otherwise leave out or take away again
set_opt_config -keep_port_buffers 1

# A level may ask its repairs for more effort, which rebuilds more of the logic
# on the worst paths and places it again
if {[info exists ::repair_effort]} {
  set_effort $::repair_effort
}
