# Clock arrivals of a saved top stage at one corner: top flops, tile pins and memories,
# and at FF the hold paths between hubs and tiles

source flow/lib/setup.tcl
set stage $::env(STAGE)
load_design $stage
set ::clock_tree_built 1
read_constraints
set_wire_models
set spef $build/$stage.spef
if {[file exists $spef]} {
  read_spef -corner $corners $spef
} elseif {[string match {[56]_*} $stage]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# The tile's flops follow its pin by the view's insertion delay at 20 ps of slew
set view [open $tile_view_dir/tva_tile_$corners.lib]
regexp {max_clock_tree_path;\s*cell_rise\(\w+\)\s*\{\s*values\("([^"]+)"} [read $view] found table
close $view
set tile_insertion [lindex [split $table ,] 3]

proc spread {name pins offset} {
  set late {}
  set early {}
  foreach pin $pins {
    lappend late [expr {[get_property $pin arrival_max_rise] + $offset}]
    lappend early [expr {[get_property $pin arrival_min_rise] + $offset}]
  }
  set mean [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
  return [format "%-22s %6d  late %7.1f %7.1f %7.1f  early %7.1f %7.1f" $name [llength $pins] \
    [tcl::mathfunc::min {*}$late] $mean [tcl::mathfunc::max {*}$late] \
    [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early]]
}

set lines [list [format "stage %s, corner %s, tile insertion %.1f ps" $stage $corners $tile_insertion] \
  [format "%-22s %6s  %-5s %7s %7s %7s  %-5s %7s %7s" group pins "" min mean max "" min max]]
foreach clock {clk_core clk_cfg} {
  set flops {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {$cell ne "tva_tile" && ![string match {fake*} $cell]} {
      lappend flops $pin
    }
  }
  lappend lines [spread "$clock flops" $flops 0.0]
}
set tile_pins [get_pins u_tile_*/clk_core]
lappend lines [spread "tile pins" $tile_pins 0.0]
lappend lines [spread "tile flops" $tile_pins $tile_insertion]
lappend lines [spread "memory pins" [get_pins -of_objects [get_cells -filter "ref_name =~ fake*"] -filter "is_clock == 1"] 0.0]

# Clock slew at the registers' clock pins, which sign-off holds to 60 ps at TT
set slowest ""
set worst_slew 0.0
foreach pin [all_registers -clock_pins] {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {$cell eq "tva_tile" || [string match {fake*} $cell]} {
    continue
  }
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set slowest [get_full_name $pin]
  }
}
lappend lines "" [format "register clock slew: worst %.1f ps at %s" $worst_slew $slowest]

# Port registers against the mean of the top's registers, each midway between
# its early and late arrival as the clock check takes them, by group
source flow/tva_top/port_registers.tcl
set groups [port_registers]
lappend lines "" [format "%-22s %6s  %-8s %7s %7s  (against the mean of %s)" group pins "" min max clk_core]
set middles [dict create]
foreach pin [all_registers -clock clk_core -clock_pins] {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {$cell eq "tva_tile" || [string match {fake*} $cell] || [string match {ICG*} $cell]} {
    continue
  }
  set name [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName]
  dict set middles $name [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
}
set mean [expr {[tcl::mathop::+ {*}[dict values $middles]] / [dict size $middles]}]
set offsets [dict create]
dict for {name group} $groups {
  if {[dict exists $middles $name]} {
    dict lappend offsets $group [expr {[dict get $middles $name] - $mean}]
  }
}
foreach group [lsort [dict keys $offsets]] {
  set values [dict get $offsets $group]
  lappend lines [format "%-22s %6d  %-8s %7.1f %7.1f" "port registers $group" [llength $values] offset \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# Hold at each memory's inputs, the clock excepted. Design review R3-3 asks for
# the margin of the score stores and the bitmap memory, whose drivers sit in
# gated banks.
lappend lines "" [format "%-36s %6s  %s" memory inputs "worst hold slack"]
foreach memory [lsort [lmap cell [get_cells -filter "ref_name =~ fake*"] {get_full_name $cell}]] {
  set worst ""
  set count 0
  foreach pin [get_pins -of_objects [get_cells $memory] -filter "direction == input"] {
    if {[get_property $pin is_clock] || [get_property $pin is_register_clock]} {
      continue
    }
    set slack [get_property $pin slack_min]
    if {$slack eq "" || $slack eq "INF" || abs($slack) > 1e20} {
      continue
    }
    incr count
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  lappend lines [format "%-36s %6d  %s" $memory $count [expr {$worst eq "" ? "untimed" : [format %.1f $worst]}]]
}

# Hold between the hubs and their tiles at FF: where the launch and capture
# clocks part, and how late each arrives below that point. The sample is fixed
# by name, so that every layout reads the same pins: in each group the first
# tile's q_data[15] and the last tile's pfx_data[15] toward the tiles, and the
# second tile's out_data[15] and the third tile's part_data[15] toward the hub.
# A tile's own clock lies in its view's arcs and is not counted here.
proc pin_list {path} {
  return [lreverse [lmap pin [$path pins] {get_full_name $pin}]]
}

# A clock port arrives at its source latency, none in these constraints
proc clock_at {name side} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    return 0.0
  }
  return [get_property $pin arrival_${side}_rise]
}

proc crossing {path_end} {
  set pins [pin_list [$path_end path]]
  set start [get_full_name [get_property $path_end startpoint]]
  set launch [lindex $pins [expr {[lsearch -exact $pins $start] - 1}]]
  set capture_pins [pin_list [$path_end target_clk_path]]
  set capture [lindex $capture_pins end]
  set common ""
  foreach pin $capture_pins {
    if {$pin in $pins} {
      set common $pin
    }
  }
  set shared [expr {[clock_at $common max] - [clock_at $common min]}]
  set launch_branch [expr {[clock_at $launch min] - [clock_at $common min]}]
  set capture_branch [expr {[clock_at $capture max] - [clock_at $common max]}]
  set derate [expr {([clock_at $launch max] - [clock_at $launch min] - $shared
                     + [clock_at $capture max] - [clock_at $capture min] - $shared) / 2.0}]
  return [format "%-40s %-36s %-26s %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f" $start [get_full_name [$path_end pin]] $common \
    [clock_at $launch min] $launch_branch [clock_at $capture max] $capture_branch $derate \
    [sta::time_sta_ui [$path_end slack]]]
}

proc crossing_header {title} {
  return [format "%-40s %-36s %-26s %7s %7s %7s %7s %7s %7s" $title end "common point" launch branch capture branch derate slack]
}

if {$corners eq "ff"} {
  set toward_tiles {}
  set toward_hubs {}
  foreach group {0 1 2 3} {
    lappend toward_tiles u_tile_[expr {4 * $group}]/q_data[15] u_tile_[expr {4 * $group + 3}]/pfx_data[15]
    lappend toward_hubs u_tile_[expr {4 * $group + 1}]/out_data[15] u_tile_[expr {4 * $group + 2}]/part_data[15]
  }
  lappend lines "" "Hold between hubs and tiles: the launching pin's early clock and the capturing pin's late clock," \
    "each also below the common point (branch), and the hold that the derate takes below it" \
    [crossing_header "hub to tile"]
  set worst [dict create]
  foreach path_end [find_timing_paths -path_delay min -to [get_pins $toward_tiles] -endpoint_path_count 1 -group_path_count 100] {
    dict set worst [get_full_name [$path_end pin]] $path_end
  }
  foreach name $toward_tiles {
    if {[dict exists $worst $name]} {
      lappend lines [crossing [dict get $worst $name]]
    } else {
      error "clock report: no hold path at $name"
    }
  }

  # The worst path through each tile output, from one search through all of them
  set worst [dict create]
  foreach path_end [find_timing_paths -path_delay min -through [get_pins $toward_hubs] -endpoint_path_count 1 \
                      -group_path_count 100000] {
    set pins [pin_list [$path_end path]]
    foreach name $toward_hubs {
      if {$name in $pins && (![dict exists $worst $name] || [$path_end slack] < [[dict get $worst $name] slack])} {
        dict set worst $name $path_end
      }
    }
  }
  lappend lines [crossing_header "tile to hub"]
  foreach name $toward_hubs {
    if {[dict exists $worst $name]} {
      lappend lines [crossing [dict get $worst $name]]
    } else {
      error "clock report: no hold path at $name"
    }
  }
}

set report [open $build/reports/$stage.clock_$corners.rpt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
