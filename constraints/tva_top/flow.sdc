# Lacombe-TVA top, the layout's constraints: the functional mode with scan_en free

# Port budgets count from the register nearest the mean arrival. Sign-off picks
# it in a session of one corner, where the layout holds the slow and the fast
# corner at once and would pick one register for both. The functional
# constraints call this for each corner's own pick.
proc corner_reference {clock corner} {
  if {[info commands ::clock_arrival::sinks] eq ""} {
    return [at_mean_arrival $clock]
  }
  set sinks [::clock_arrival::sinks $clock]
  if {![dict exists $sinks $corner]} {
    return [at_mean_arrival $clock]
  }
  set pins [dict get $sinks $corner]
  set mean [::clock_arrival::mean $pins]
  set ranked [lmap {pin time} $pins { list [expr {abs($time - $mean)}] [get_full_name $pin] $pin }]
  return [list -clock $clock -reference_pin [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 2]]
}

source constraints/tva_top/func.sdc

# Sign-off holds scan_en in the functional mode, which hides its nets from the
# repairs. The layout sets it free, so that its tree is buffered and the shift
# paths and scan_en itself get hold repair. Its setup is timed only in the shift
# mode, at the shift period, because at the functional period the tiles' 216 ps
# setup at their scan_en pins leaves the tree no time.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$core_early -min 0 [get_ports scan_en]
