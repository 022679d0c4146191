# Top ECO on the routed and filled database: the last setup and hold misses,
# judged on the extracted wires, repaired in place and routed again where the
# repairs changed a net

source flow/lib/setup.tcl
load_design 5_3_fill
set ::clock_tree_built 1
read_constraints
set_wire_models

set reports $build/reports
file mkdir $reports

# Timing of the filled layout on the parasitics that sign-off would extract from
# its DEF, read once for each corner
proc read_extraction {name} {
  global build corners
  write_def $build/$name.def
  exec env LEVEL=tva_top DEF=$build/$name.def SPEF=$build/$name.spef \
    openroad -threads $::env(THREADS) -no_init -no_splash -exit flow/lib/extract.tcl > $build/logs/$name.extract.log 2>@1
  foreach corner $corners {
    read_spef -corner $corner $build/$name.spef
  }
}

proc slack_line {label} {
  global corners
  set figures {}
  foreach corner $corners {
    set scene [sta::find_scene $corner]
    lappend figures [format "%s setup %.1f hold %.1f" $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  }
  puts "eco: $label: [join $figures {, }]"
}

read_extraction 5_4_eco.before
slack_line "before"

report_checks -path_delay min -group_path_count 10 > $reports/5_4_eco.hold_before.rpt
report_checks -path_delay max -group_path_count 10 > $reports/5_4_eco.setup_before.rpt

# Each net's pins before the repairs, and each cell's place, so that the nets
# that the repairs touch can be found and routed again
set block [ord::get_db_block]
proc net_pins {net} {
  set pins {}
  foreach term [$net getITerms] {
    lappend pins "[[$term getInst] getName]/[[$term getMTerm] getName]"
  }
  foreach term [$net getBTerms] {
    lappend pins [$term getName]
  }
  return [lsort $pins]
}
proc snapshot {} {
  global block pins_before place_before
  set pins_before [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    dict set pins_before [$net getName] [net_pins $net]
  }
  set place_before [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
      dict set place_before [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
    }
  }
}

# Nets with another set of pins, or with a pin on a cell that moved or changed
# its master, lose their wires and are routed again, then fill goes back. The
# router's markers are returned.
proc reroute {name} {
  global block pins_before place_before reports fill_cells
  set touched [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set net_name [$net getName]
    if {![dict exists $pins_before $net_name] || [dict get $pins_before $net_name] ne [net_pins $net]} {
      dict set touched $net_name $net
    }
  }
  set moved 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      continue
    }
    set inst_name [$inst getName]
    set now [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
    if {[dict exists $place_before $inst_name] && [dict get $place_before $inst_name] eq $now} {
      continue
    }
    incr moved
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  set rewired 0
  dict for {net_name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr rewired
    }
  }
  puts "eco: $name: [dict size $touched] nets touched, $rewired wires removed, $moved cells new, moved or resized"
  global_route -end_incremental

  set drc_report $reports/$name.drc.rpt
  file delete $drc_report
  detailed_route -output_drc $drc_report -verbose 1
  set markers [route_markers $drc_report]
  puts "eco: $name: route leaves $markers markers"

  filler_placement $fill_cells
  global_connect
  check_placement
  return $markers
}

proc worst_slack {} {
  global corners
  set worst 1e9
  foreach corner $corners {
    set scene [sta::find_scene $corner]
    foreach side {max min} {
      set worst [expr {min($worst, [sta::time_sta_ui [sta::worst_slack_scene $scene $side]])}]
    }
  }
  return $worst
}

snapshot
remove_fillers
global_route -start_incremental

# The trunk to the tiles came out later on the extracted wires than its estimate
# when the trees were built, about 60 ps at both corners (top_timing_1), which
# leaves the tiles' flops late against the top's and the hub-to-tile paths short
# of hold at FF. The top's register trees are delayed at their roots until the
# two meet again at SS. A tile's flops follow its pin by the view's insertion
# delay. The hubs' registers are on the trunk with their tiles and do not count.
set view [open $tile_view_dir/tva_tile_ss.lib]
regexp {max_clock_tree_path;\s*cell_rise\(\w+\)\s*\{\s*values\("([^"]+)"} [read $view] found table
close $view
set tile_insertion [lindex [split $table ,] 3]
proc mean_late {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}
set top_flops {}
foreach pin [all_registers -clock clk_core -clock_pins] {
  if {![string match {u_hub_*} [get_full_name [get_cells -of_objects $pin]]]
      && ![string match {tva_tile} [get_property [get_cells -of_objects $pin] ref_name]]
      && ![string match {fake*} [get_property [get_cells -of_objects $pin] ref_name]]
      && ![string match {ICG*} [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend top_flops $pin
  }
}
set tile_pins [get_pins u_tile_*/clk_core]
set added 0
for {set step 0} {$step < 12} {incr step} {
  set gap [expr {[mean_late $tile_pins] + $tile_insertion - [mean_late $top_flops]}]
  if {$gap < $eco_clock_step / 2} {
    break
  }
  foreach root {clkbuf_0_clk_core clkbuf_0_clk_cfg} {
    insert_buffer -buffer_cell $eco_clock_buffer -load_pins [get_pins $root/A] \
      -buffer_name eco_clock_delay -net_name eco_clock_delay_net
  }
  incr added
}
puts [format "eco: %d delay buffers ahead of each register tree, tiles' flops %.1f ps after the top's at SS" \
  $added [expr {[mean_late $tile_pins] + $tile_insertion - [mean_late $top_flops]}]]
slack_line "clocks balanced"

# Port registers that the extracted wires leave further than the target from the
# mean arrival are moved as at the clock tree stage
source flow/tva_top/clock_arrivals.tcl
source flow/tva_top/port_registers.tcl
set dbu [$block getDbUnitsPerMicron]
set delay_buffer $eco_clock_buffer
set port_flops [dict keys [port_registers]]
source flow/lib/hold_trim.tcl
source flow/tva_top/clock_balance.tcl
shift_hub_subtrees $port_flops $eco_port_skew_target
set port_skew_target $eco_port_skew_target
set port_leaf_reach 80.0
set port_leaf_share 4
set port_branch 1
set port_delay_step $eco_clock_step
balance_port_flops clk_core 0
balance_port_flops clk_cfg 0

# The clock changes are routed and extracted before any repair. A clock pin
# that moved to another leaf has no extracted wire until then, and the timer
# read some moved registers 232 ps off the mean, whose false hold misses the
# repairs then buffered (top_route_5).
detailed_placement
check_placement
set markers [reroute 5_4_eco.clocks]
read_extraction 5_4_eco.clocks
slack_line "clocks routed"
if {$markers > 0} {
  write_db $build/5_4_eco.odb
  error "ECO route leaves $markers markers, see the ECO's drc reports in $reports"
}

snapshot
remove_fillers
global_route -start_incremental

# Long nets whose slew the estimates of the earlier stages put under the limit,
# then each hold miss with the delay it needs
repair_design {*}$eco_design_margins
source flow/lib/hold_fix.tcl
for {set pass 0} {$pass < 2} {incr pass} {
  fix_hold_misses $eco_hold_margin $eco_setup_margin
}
repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap
detailed_placement
check_placement

set markers [reroute 5_4_eco]
read_extraction 5_4_eco.after
slack_line "after"

# Further rounds on the routed and extracted layout, for what the routes of the
# first one changed: the clocks of moved port registers and the new wires of
# the repairs. Only hold, setup and sizing for slew, each round routed again.
for {set round 2} {$round <= $eco_rounds && $markers == 0 && [worst_slack] < 0} {incr round} {
  snapshot
  remove_fillers
  global_route -start_incremental
  repair_design {*}$eco_design_margins
  fix_hold_misses $eco_hold_margin $eco_setup_margin
  repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap
  detailed_placement
  check_placement
  set markers [reroute 5_4_eco.round$round]
  read_extraction 5_4_eco.round$round
  slack_line "round $round"
}

write_db $build/5_4_eco.odb
if {$markers > 0} {
  error "ECO route leaves $markers markers, see the ECO's drc reports in $reports"
}
