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

# Every endpoint is constrained and every register clocked
check_setup -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks > $reports/$stage.check_setup.rpt
check_setup -verbose -unconstrained_endpoints -no_clock > $reports/$stage.unconstrained.rpt
set failures {}
if {[file size $reports/$stage.check_setup.rpt] > 0} {
  lappend failures "constraints leave endpoints or clocks open, see $reports/$stage.unconstrained.rpt"
}

# Placement, macros and supplies
set block [ord::get_db_block]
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
if {$open_supplies > 0} {
  lappend failures "$open_supplies supply pins are on no net"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $reports/$stage.$net.grid.rpt} message]} {
    lappend failures "grid of $net: $message"
  }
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
