# Hold paths of a signed-off level in the functional mode, by hold-buffer class

set level $::env(LEVEL)

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set signoff [setting HOLD_SIGNOFF build/signoff/$level]
set corner [setting HOLD_CORNER FF]
set out [setting HOLD_OUT build/hold_paths/${level}_$corner]
set samples [setting HOLD_SAMPLES 5]
# The flow's last hold repair before the ECO works to this margin
set margin [setting HOLD_MARGIN [expr {$level eq "tva_tile" ? 8.0 : 5.0}]]
file mkdir $out

# The libraries, parasitics and constraints of sign-off's own session of this
# corner in the functional mode, read back from the script that it ran, and the
# netlist that it wrote from the final DEF
set session $signoff/timing/func/$corner/sta.tcl
if {![file exists $session]} {
  error "hold_paths: no sign-off session at $session"
}
set handle [open $session]
set text [read $handle]
close $handle
foreach {variable pattern} {libs {set ::so::libs (\[list [^\n]*\])} spef {set ::so::spef "([^"\n]*)"}
                            sdc {set ::so::sdc (\[list [^\n]*\])} root {set ::so::root "([^"\n]*)"}
                            vars {set ::so::vars (\[list [^\n]*\])}} {
  if {![regexp $pattern $text found value]} {
    error "hold_paths: $session does not name its $variable"
  }
  set $variable [subst $value]
}
foreach lib $libs {
  read_liberty $lib
}
read_verilog $signoff/layout/final.v
link_design $level
read_spef $spef
set ::clock_tree_built 1
foreach {name value} $vars {
  set ::$name $value
  set ::env($name) $value
}
set here [pwd]
cd $root
foreach file $sdc {
  source $file
}
cd $here
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_spef $spef
puts "hold_paths: $level at $corner, [llength $libs] libraries, $spef, $sdc, CRPR $sta_crpr_enabled ($sta_crpr_mode)"

# Netlist walks. Hold buffers are the repair's, named hold<n>.
proc is_port {object} {
  return [string match *_p_Port $object]
}

proc owner {pin} {
  if {[is_port $pin]} {
    return ""
  }
  return [get_full_name [get_cells -of_objects $pin]]
}

proc master {pin} {
  if {[is_port $pin]} {
    return port
  }
  return [get_property [get_cells -of_objects $pin] ref_name]
}

proc driver_of {pin} {
  set net [get_nets -of_objects $pin]
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $drivers]} {
    return [lindex $drivers 0]
  }
  return [lindex [get_ports -quiet -of_objects $net] 0]
}

proc loads_of {pin} {
  if {[is_port $pin]} {
    set net [get_nets -quiet [get_full_name $pin]]
  } else {
    set net [get_nets -quiet -of_objects $pin]
  }
  if {$net eq ""} {
    return {}
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  foreach port [get_ports -quiet -of_objects $net -filter "direction == output"] {
    lappend loads $port
  }
  return $loads
}

proc is_hold {instance} {
  return [info exists ::hold($instance)]
}

proc is_repeater {pin} {
  return [regexp {^(BUF|INV|HB)} [master $pin]]
}

proc is_register {pin} {
  return [regexp {^(SDF|DFF)} [master $pin]]
}

# Back from a chain's input through buffers and inverters to the cell that
# drives it, and forward from its loads to the pins that end the walk: a
# register, a macro, a port or a logic gate
proc launch_end {pin} {
  set driver [driver_of $pin]
  for {set step 0} {$step < 20 && ![is_port $driver] && [is_repeater $driver]} {incr step} {
    set driver [driver_of [lindex [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"] 0]]
  }
  return $driver
}

proc capture_ends {pins} {
  set ends {}
  set queue $pins
  for {set step 0} {$step < 200 && [llength $queue]} {incr step} {
    set queue [lassign $queue pin]
    if {![is_port $pin] && [is_repeater $pin] && ![is_hold [owner $pin]]} {
      lappend queue {*}[loads_of [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"]]
    } else {
      lappend ends $pin
    }
  }
  return $ends
}

proc place {pin} {
  if {[is_port $pin]} {
    return port
  }
  set name [owner $pin]
  if {[regexp {^(u_[a-z]+)(_\d+)?[.]} $name found unit]} {
    return $unit
  }
  if {[regexp {^(u_tile)_\d+$} $name found unit]} {
    return $unit
  }
  return top
}

proc pin_name {pin} {
  if {[is_port $pin]} {
    return [get_full_name $pin]
  }
  return [get_property $pin lib_pin_name]
}

# Classes as the job reads them: at the top the hub registers' data inputs
# behind the hubs' input logic, hub registers toward the tiles, the center's
# own scan hops and the other scan hops, and besides those the memories'
# inputs and the other paths from input ports; in a tile the scan hops, the
# data inputs and the buffers ahead of an inverter
proc chain_class {level launch terminals ends} {
  set kinds {}
  foreach pin $ends {
    lappend kinds [list [place $pin] [expr {[is_register $pin] ? "register" : [master $pin]}] [pin_name $pin]]
  }
  if {$level eq "tva_tile"} {
    foreach pin $terminals {
      if {![is_port $pin] && [string match INV* [master $pin]]} {
        return inverter
      }
    }
    foreach kind $kinds {
      if {[lindex $kind 1] eq "register" && [lindex $kind 2] eq "SI"} {
        return scan
      }
    }
    foreach kind $kinds {
      if {[lindex $kind 1] eq "register" && [lindex $kind 2] eq "D"} {
        return data
      }
    }
    return other
  }
  set from [place $launch]
  set from_register [is_register $launch]
  foreach pin $ends {
    if {![is_port $pin] && [string match fake* [master $pin]]} {
      return memory
    }
  }
  foreach pin $terminals {
    if {[place $pin] eq "u_hub" && [is_register $pin] && [pin_name $pin] eq "D"} {
      return hub_data
    }
  }
  foreach kind $kinds {
    if {$from eq "u_hub" && $from_register && [lindex $kind 0] eq "u_tile"} {
      return hub_to_tile
    }
  }
  foreach kind $kinds {
    if {[lindex $kind 1] eq "register" && [lindex $kind 2] eq "SI"} {
      if {$from eq "u_center" && $from_register && [lindex $kind 0] eq "u_center"} {
        return center_scan
      }
      return other_scan
    }
  }
  if {[is_port $launch]} {
    return port_input
  }
  return other
}

# Chains of hold buffers, each from the first buffer that a cell other than a
# hold buffer drives
set holds [get_cells -quiet hold*]
if {![llength $holds]} {
  error "hold_paths: no hold buffers in $level"
}
foreach cell $holds {
  set hold([get_full_name $cell]) 1
}
set chains {}
foreach cell $holds {
  set head [get_full_name $cell]
  set input [get_pins $head/A]
  if {[is_hold [owner [driver_of $input]]]} {
    continue
  }
  set members {}
  set terminals {}
  set queue [list $head]
  while {[llength $queue]} {
    set queue [lassign $queue member]
    lappend members $member
    foreach load [loads_of [get_pins $member/Y]] {
      if {[is_hold [owner $load]]} {
        lappend queue [owner $load]
      } else {
        lappend terminals $load
      }
    }
  }
  set launch [launch_end $input]
  set ends [capture_ends $terminals]
  set class [chain_class $level $launch $terminals $ends]
  set smallest 0
  foreach member $members {
    incr smallest [string match BUFx2_* [get_property [get_cells $member] ref_name]]
  }
  lappend chains [list $class $head [llength $members] $smallest $launch $terminals $ends $members]
}

set listing [open $out/chains.tsv w]
puts $listing "class\thead\tbuffers\tBUFx2\tlaunch\tterminals\tends\tmembers"
foreach chain $chains {
  lassign $chain class head size smallest launch terminals ends members
  puts $listing [join [list $class $head $size $smallest [get_full_name $launch] \
    [join [lmap pin $terminals {get_full_name $pin}] " "] [join [lmap pin $ends {get_full_name $pin}] " "] \
    [join $members " "]] \t]
  dict incr buffers $class $size
  dict incr bufx2 $class $smallest
  dict incr count $class
  dict lappend by_class $class $chain
}
close $listing

# Reading one hold path from the timer's report: the launch clock, the data and
# the capture clock, each as {pin edge delay time cell}
proc read_path {report} {
  set path [dict create launch {} data {} capture {} crpr 0 check 0 slack "" input_delay 0]
  regexp -line {^Startpoint: (\S+)} $report found start
  set block 1
  set in_data 0
  foreach line [split $report \n] {
    if {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+([v^])\s+(\S+)\s+\(([^)]+)\)} $line found delay time edge pin cell]} {
      set point [list $pin $edge $delay $time $cell]
      if {$block == 1} {
        if {$in_data} {
          dict lappend path data $point
        } else {
          if {$cell eq "in" && [dict get $path input_delay]} {
            set in_data 1
            dict lappend path data $point
            continue
          }
          dict lappend path launch $point
          if {[string first "$start/" $pin] == 0} {
            set in_data 1
          }
        }
      } else {
        dict lappend path capture $point
      }
    } elseif {[regexp {input external delay} $line]} {
      dict set path input_delay 1
    } elseif {[regexp {data arrival time} $line] && $block == 1} {
      set block 2
    } elseif {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock reconvergence pessimism} $line found value]} {
      dict set path crpr [expr {-$value}]
    } elseif {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+library hold time} $line found value]} {
      dict set path check $value
    } elseif {[regexp {^\s*(-?[\d.]+)\s+slack} $line found value]} {
      dict set path slack $value
    }
  }
  return $path
}

# Figures of a path: the common point (the last pin that both clock paths
# share), the launch clock early and the capture clock late, the other edge of
# each from the timer, and the hold buffers on the data path
proc late_at {pin} {
  return [expr {[get_property [get_pins $pin] arrival_max_rise] * 1.0}]
}
proc early_at {pin} {
  return [expr {[get_property [get_pins $pin] arrival_min_rise] * 1.0}]
}

proc path_figures {path} {
  set launch [dict get $path launch]
  set capture [dict get $path capture]
  set common ""
  set common_early 0.0
  set common_late 0.0
  if {![dict get $path input_delay]} {
    foreach one $launch other $capture {
      if {$one eq "" || $other eq "" || [lindex $one 0] ne [lindex $other 0]} {
        break
      }
      set common [lindex $one 0]
      set common_early [lindex $one 3]
      set common_late [lindex $other 3]
    }
  }
  set launch_pin [lindex $launch end 0]
  set launch_early [lindex $launch end 3]
  set capture_pin [lindex $capture end 0]
  set capture_late [lindex $capture end 3]
  set launch_late [late_at $launch_pin]
  set capture_early [early_at $capture_pin]
  set hold_buffers 0
  set hold_delay 0.0
  foreach point [dict get $path data] {
    if {[regexp {^hold\d+/Y$} [lindex $point 0]]} {
      incr hold_buffers
      set hold_delay [expr {$hold_delay + [lindex $point 2]}]
    }
  }
  set figures [dict create common $common \
    launch_early $launch_early launch_late $launch_late capture_late $capture_late capture_early $capture_early \
    crpr [dict get $path crpr] \
    check [dict get $path check] slack [dict get $path slack] hold_buffers $hold_buffers hold_delay $hold_delay \
    start [lindex [dict get $path data] 0 0] end [lindex [dict get $path data] end 0]]
  # Hold lost to the derate below the common point: half the spread of each
  # clock path's early and late arrival, since sign-off derates by 5% each way
  if {$common ne ""} {
    set shared [expr {$common_late - $common_early}]
    dict set figures spread [expr {(($launch_late - $launch_early) - $shared + ($capture_late - $capture_early) - $shared) / 2.0}]
    dict set figures launch_branch [expr {$launch_early - $common_early}]
    dict set figures capture_branch [expr {$capture_late - $common_late}]
  } else {
    dict set figures spread ""
    dict set figures launch_branch ""
    dict set figures capture_branch ""
  }
  # A tile's own clock, which its view counts into its arcs
  dict set figures tile_arc ""
  set first [lindex [dict get $path data] 0]
  if {[lindex $first 4] eq "tva_tile"} {
    dict set figures tile_arc [lindex $first 2]
  }
  return $figures
}

proc report_min {args} {
  sta::redirect_string_begin
  report_checks -path_delay min -format full_clock_expanded -digits 2 {*}$args
  return [sta::redirect_string_end]
}

proc split_reports {text} {
  set reports {}
  set starts [regexp -all -indices -inline -line {^Startpoint: } $text]
  foreach index $starts next [lrange $starts 1 end] {
    set from [lindex $index 0]
    set to [expr {$next eq "" ? [string length $text] : [lindex $next 0] - 1}]
    lappend reports [string range $text $from $to]
  }
  return $reports
}

set columns {start end common launch_early launch_late capture_late capture_early launch_branch capture_branch
             spread crpr check slack hold_buffers hold_delay tile_arc}
proc row {class figures} {
  global columns
  set values [list $class]
  foreach column $columns {
    set value [dict get $figures $column]
    lappend values [expr {[string is double -strict $value] && ![string is integer -strict $value] ? [format %.2f $value] : $value}]
  }
  return [join $values \t]
}

# Every timed end of a class, its worst hold path, counted when it runs
# through a hold buffer of that class
foreach chain $chains {
  foreach member [lindex $chain 7] {
    set hold_class($member) [lindex $chain 0]
  }
}
proc timed_end {pin} {
  if {[is_port $pin]} {
    return [expr {[get_property $pin direction] eq "output"}]
  }
  set name [pin_name $pin]
  return [expr {[is_register $pin] && $name in {D SI} || [master $pin] eq "tva_tile" || [string match fake* [master $pin]]}]
}

set table [open $out/paths.tsv w]
puts $table [join [concat class $columns] \t]
set details [open $out/samples.rpt w]
foreach class [lsort [dict keys $by_class]] {
  # Chains that end at a logic gate are read through their first buffer, at
  # most four paths a chain, since a gate can fan out to a whole bank
  set ends {}
  set through {}
  foreach chain [dict get $by_class $class] {
    set timed 0
    foreach pin [lindex $chain 6] {
      if {[timed_end $pin]} {
        dict set ends [get_full_name $pin] 1
        set timed 1
      }
    }
    if {!$timed} {
      lappend through [get_pins [lindex $chain 1]/Y]
    }
  }
  set reports {}
  if {[dict size $ends]} {
    set pins [get_pins -quiet [dict keys $ends]]
    foreach port [get_ports -quiet [dict keys $ends]] {
      lappend pins $port
    }
    lappend reports {*}[split_reports [report_min -to $pins -endpoint_path_count 1 -group_path_count 10000000]]
  }
  if {[llength $through]} {
    lappend reports {*}[split_reports [report_min -through $through -endpoint_path_count 1 \
                                         -group_path_count [expr {4 * [llength $through]}]]]
  }
  set read 0
  set seen [dict create]
  foreach report $reports {
    set path [read_path $report]
    set own 0
    foreach point [dict get $path data] {
      if {[regexp {^(hold\d+)/Y$} [lindex $point 0] found buffer] && [info exists hold_class($buffer)]
          && $hold_class($buffer) eq $class} {
        set own 1
      }
    }
    set end [lindex [dict get $path data] end 0]
    if {$own && ![dict exists $seen $end]} {
      dict set seen $end 1
      incr read
      puts $table [row $class [path_figures $path]]
    }
  }
  dict set paths_read $class $read

  # Samples spread over the chains from the longest to the shortest
  set sorted [lsort -index 2 -integer -decreasing [lsort -index 1 [dict get $by_class $class]]]
  set total [llength $sorted]
  for {set index 0} {$index < min($samples, $total)} {incr index} {
    set chain [lindex $sorted [expr {int(($index + 0.5) * $total / min($samples, $total))}]]
    set head [lindex $chain 1]
    set report [report_min -through [get_pins $head/Y]]
    set figures [path_figures [read_path $report]]
    puts $details "==== $class, chain $head of [lindex $chain 2] buffers\n[row $class $figures]\n$report"
    puts $table [row "$class sample" $figures]
  }
}
close $table
close $details

# Tile to hub at the top: the hub registers' worst hold paths from a tile's
# outputs, whether or not they carry hold buffers
if {$level eq "tva_top"} {
  set tile_outputs [get_pins -quiet -filter "direction == output" u_tile_*/*]
  set reports [split_reports [report_min -from $tile_outputs -endpoint_path_count 1 -group_path_count 10000000]]
  set table [open $out/paths.tsv a]
  set details [open $out/samples.rpt a]
  set hub_reports {}
  foreach report $reports {
    if {[regexp -line {^Endpoint: u_hub_\d+[.]} $report]} {
      lappend hub_reports $report
    }
  }
  foreach report $hub_reports {
    puts $table [row tile_to_hub [path_figures [read_path $report]]]
  }
  set total [llength $hub_reports]
  dict set paths_read tile_to_hub $total
  dict set count tile_to_hub 0
  dict set buffers tile_to_hub 0
  dict set bufx2 tile_to_hub 0
  for {set index 0} {$index < min($samples, $total)} {incr index} {
    set report [lindex $hub_reports [expr {int(($index + 0.5) * $total / min($samples, $total))}]]
    set figures [path_figures [read_path $report]]
    puts $details "==== tile_to_hub\n[row tile_to_hub $figures]\n$report"
    puts $table [row "tile_to_hub sample" $figures]
  }
  close $table
  close $details
}

# What the clock ports drive: where the trees part
set summary [open $out/summary.txt w]
foreach port [get_ports -quiet {clk_core clk_cfg}] {
  set loads [lmap pin [loads_of $port] {get_full_name $pin}]
  puts $summary "clock port [get_full_name $port] drives [llength $loads]: [lsort $loads]"
}

# A few lines a class: its chains and buffers, and the spread of its paths
proc quantile {values share} {
  set values [lsort -real $values]
  if {![llength $values]} {
    return "-"
  }
  return [format %.1f [lindex $values [expr {int($share * ([llength $values] - 1) + 0.5)}]]]
}
set commons [dict create]
set handle [open $out/paths.tsv]
set header [split [gets $handle] \t]
while {[gets $handle line] >= 0} {
  set fields [split $line \t]
  set class [lindex $fields 0]
  if {[string match "* sample" $class]} {
    continue
  }
  foreach name $header value $fields {
    if {$name ni {class start end common} && [string is double -strict $value]} {
      lappend column($class,$name) $value
    }
  }
  set common [lindex $fields [lsearch $header common]]
  if {$common ne ""} {
    set seen [expr {[dict exists $commons $class $common] ? [dict get $commons $class $common] : 0}]
    dict set commons $class $common [incr seen]
  }
  set bare [expr {[lindex $fields [lsearch $header slack]] - [lindex $fields [lsearch $header hold_delay]]}]
  lappend column($class,bare) $bare
  dict incr short $class [expr {$bare < 0}]
  dict incr within $class [expr {$bare < $margin}]
}
close $handle
foreach class [lsort [dict keys $count]] {
  puts $summary "\n$class: [dict get $count $class] chains, [dict get $buffers $class] hold buffers\
    ([dict get $bufx2 $class] BUFx2), [dict get $paths_read $class] paths read"
  if {![info exists column($class,bare)]} {
    continue
  }
  foreach {name label} {slack "hold slack" hold_delay "hold buffer delay" bare "slack without the hold buffers"
                        launch_branch "launch clock below the common point" capture_branch "capture clock below the common point"
                        spread "derate spread below the common point" crpr "CRPR credit" check "hold check"
                        tile_arc "tile clock to output"} {
    if {[info exists column($class,$name)]} {
      set list $column($class,$name)
      puts $summary [format "  %-38s min %7s  median %7s  max %7s" $label [quantile $list 0] [quantile $list 0.5] [quantile $list 1]]
    }
  }
  puts $summary "  paths that fail hold without their hold buffers: [dict get $short $class] of [llength $column($class,bare)],\
    [dict get $within $class] below the repair's margin of $margin ps"
  if {[dict exists $commons $class]} {
    set pins [lsort -integer -decreasing -stride 2 -index 1 [dict get $commons $class]]
    puts $summary "  common points ([expr {[llength $pins] / 2}]): [lrange $pins 0 7]"
  }
}
close $summary
set handle [open $out/summary.txt]
puts [read $handle]
close $handle
