# Reports and checks of one saved stage; a failed check stops make

source flow/lib/setup.tcl
set stage $::env(STAGE)
load_design $stage
if {![string match {[23]_*} $stage]} {
  set ::clock_tree_built 1
}
read_constraints
set_wire_models
set reports $build/reports
file mkdir $reports

# The final stage is timed on its extracted parasitics where the level wrote
# them, read once for each corner, because a single read left the fast corner's
# hold a few picoseconds off
set spef $build/$stage.spef
if {$stage eq "6_final" && [file exists $spef]} {
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
} elseif {[string match 5_* $stage] || [string match 6_* $stage]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# Timing
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} > $reports/$stage.setup.rpt
report_checks -path_delay min -group_path_count 20 > $reports/$stage.hold.rpt
set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set hold_wns [sta::worst_slack -min]

# Each corner on its own
set by_corner [open $reports/$stage.corners w]
foreach corner $corners {
  set scene [sta::find_scene $corner]
  set figures {}
  foreach value [list [sta::worst_slack_scene $scene max] [sta::total_negative_slack_scene_cmd $scene max] \
                   [sta::worst_slack_scene $scene min] [sta::total_negative_slack_scene_cmd $scene min]] {
    lappend figures [sta::time_sta_ui $value]
  }
  puts $by_corner [format "%s setup_slack_ps %.1f setup_tns_ps %.1f hold_slack_ps %.1f hold_tns_ps %.1f" $corner {*}$figures]
}
close $by_corner

# Slew, capacitance and fanout of every net, at both corners
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/$stage.electrical.rpt
set listing [open $reports/$stage.electrical.rpt]
set electrical_misses [regexp -all {\(VIOLATED\)} [read $listing]]
close $listing

# Every endpoint is constrained and every register clocked
check_setup -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks > $reports/$stage.check_setup.rpt
check_setup -verbose -unconstrained_endpoints -no_clock > $reports/$stage.unconstrained.rpt
# An input port that drives nothing is listed as an unconstrained endpoint though
# no path starts there: such ports are counted and listed apart. Any other entry,
# and any line that is not understood, fails.
set failures {}
set block [ord::get_db_block]
set dead_inputs {}
set open_entries {}
set endpoint_count 0
set section ""
set listing [open $reports/$stage.unconstrained.rpt]
foreach line [split [read $listing] "\n"] {
  if {[string trim $line] eq ""} {
    continue
  }
  if {[regexp {^Warning: There (?:are|is) (\d+) unconstrained endpoints?\.$} $line -> count]} {
    set section endpoints
    incr endpoint_count $count
    continue
  }
  if {$section eq "endpoints" && [regexp {^\s+(\S+)$} $line -> name]} {
    set port [$block findBTerm $name]
    if {$port ne "NULL" && [$port getIoType] eq "INPUT"
        && ([$port getNet] eq "NULL" || [llength [[$port getNet] getITerms]] == 0)} {
      lappend dead_inputs $name
      continue
    }
  }
  lappend open_entries [string trim $line]
}
close $listing
set summary_lines [open $reports/$stage.check_setup.rpt]
foreach line [split [read $summary_lines] "\n"] {
  if {[string trim $line] ne "" && ![regexp {^Warning: There (?:are|is) \d+ unconstrained endpoints?\.$} $line]} {
    lappend open_entries [string trim $line]
  }
}
close $summary_lines
if {$endpoint_count != [llength $dead_inputs] + [llength [lsearch -all -inline -not -regexp $open_entries {^Warning:}]]} {
  lappend open_entries "the listing names [llength $dead_inputs] dead inputs and other entries against $endpoint_count counted"
}
set dead_report [open $reports/$stage.dead_inputs.rpt w]
puts $dead_report "Input ports that drive nothing: [llength $dead_inputs]"
foreach name $dead_inputs {
  puts $dead_report "  $name"
}
close $dead_report
if {[llength $open_entries]} {
  lappend failures "constraints leave endpoints or clocks open ([lindex $open_entries 0] and [expr {[llength $open_entries] - 1}] more), see $reports/$stage.unconstrained.rpt"
}

# Placement, macros and supplies
set die [$block getDieArea]
set open_supplies 0
set cell_area 0.0
set fillers 0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}
        || [$box xMin] < [$die xMin] || [$box yMin] < [$die yMin]
        || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]
        || [$inst getOrient] ni $macro_orients} {
      lappend failures "macro [$inst getName] is not fixed inside the die in an allowed orientation"
    }
  }
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
      incr open_supplies
    }
  }
  if {[$master getType] eq "CORE_SPACER"} {
    incr fillers
    continue
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
# A net that bears an instance's name stops some netlist readers
set instance_names [dict create]
foreach inst [$block getInsts] {
  dict set instance_names [$inst getName] 1
}
set clashes {}
foreach net [$block getNets] {
  if {[dict exists $instance_names [$net getName]]} {
    lappend clashes [$net getName]
  }
}
if {[llength $clashes]} {
  lappend failures "[llength $clashes] nets bear an instance's name: [lrange $clashes 0 4]"
}
if {$open_supplies > 0} {
  lappend failures "$open_supplies supply pins are on no net"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $reports/$stage.$net.grid.rpt} message]} {
    lappend failures "grid of $net: $message"
  }
}
if {$stage eq "6_final" && $electrical_misses > 0} {
  lappend failures "$electrical_misses pins over their slew, capacitance or fanout limit, see $reports/$stage.electrical.rpt"
}
if {[catch {check_placement} message]} {
  lappend failures "placement: $message"
}

set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set summary [open $reports/$stage.summary w]
puts $summary [format "stage %s" $stage]
puts $summary [format "setup_slack_ps %.1f" $setup_wns]
puts $summary [format "setup_wns_ps %.1f" [expr {min(0.0, $setup_wns)}]]
puts $summary [format "setup_tns_ps %.1f" $setup_tns]
puts $summary [format "hold_slack_ps %.1f" $hold_wns]
puts $summary [format "instances %d" [llength [$block getInsts]]]
if {$fillers > 0} {
  puts $summary [format "filler_instances %d" $fillers]
}
puts $summary [format "dead_inputs %d" [llength $dead_inputs]]
puts $summary [format "electrical_misses %d" $electrical_misses]
puts $summary [format "utilization_pct %.1f" [expr {100.0 * $cell_area / $core_area}]]
close $summary
puts [read [open $reports/$stage.summary]]

write_def $build/$stage.def
write_verilog $build/$stage.v

# The equivalence copy leaves out the scan outputs, which the RTL does not drive
foreach port [$block getBTerms] {
  if {[string match scan_out* [$port getName]]} {
    odb::dbBTerm_destroy $port
  }
}
write_verilog -remove_cells [list $tap_cell] $build/$stage.equiv.v

if {[llength $failures]} {
  error [join $failures "\n"]
}
