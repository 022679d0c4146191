# Liberty view of a level against the timing of its routed layout, one corner a session

set level $::env(LEVEL)
set corner $::env(CORNER)
set platform $::env(PLATFORM_DIR)

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set build build/$level
set view [setting VIEW_LIB $build/views/${level}_$corner.lib]
set netlist [setting VIEW_NETLIST $build/6_final.v]
set spef [setting VIEW_SPEF $build/6_final.spef]
set sdc [setting VIEW_SDC constraints/$level/func.sdc]
set out [setting VIEW_OUT $build/reports]
file mkdir $out
set report_file $out/views_$corner.check.rpt
set summary_file $out/views_$corner.check.summary
file delete $summary_file
set report [open $report_file w]
set failures {}

# Largest difference allowed, in ps, and the input slews at which every port is
# timed. 2 ps is a quarter of the hold uncertainty, and the tables' own error was
# under 1 ps on both levels.
set tolerance 2.0
set slews {0 40}

# One line for make, written on every way out
proc finish {figures} {
  global level corner failures report summary_file
  set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
  set line [string trim "views $level $corner $verdict $figures"]
  if {[llength $failures]} {
    append line " ([join [lrange $failures 0 2] {; }][expr {[llength $failures] > 3 ? {; ...} : {}}])"
  }
  puts $report "\n$line"
  close $report
  set summary [open $summary_file w]
  puts $summary $line
  close $summary
  puts $line
  exit [expr {[llength $failures] ? 1 : 0}]
}

# Messages of a command, and a failed check where it stops
proc quietly {body} {
  sta::redirect_string_begin
  set code [catch {uplevel 1 $body} result]
  set messages [sta::redirect_string_end]
  if {$code} {
    puts $::report $messages
    lappend ::failures "$result, see $::report_file"
    finish ""
  }
  return $messages
}

# Libraries of the corner: kit cells, and at the top the memories and the tile's view
set cell_groups {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                 SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib}
set libs {}
foreach flavour {LVT SLVT} {
  foreach group $cell_groups {
    lappend libs $platform/lib/NLDM/asap7sc7p5t_[format $group $flavour [string toupper $corner]]
  }
}
if {$level eq "tva_top"} {
  foreach memory {fakeram7_64x256 fakeram7_256x32 fakeram7_64x28 fakeregfile_64x64} {
    lappend libs $platform/lib/NLDM/$memory.lib
  }
  lappend libs [setting TILE_VIEWS build/tva_tile/views]/tva_tile_$corner.lib
}

puts $report "View of $level at $corner against its routed layout, tolerance $tolerance ps"
foreach file [list $view $netlist $spef $sdc {*}$libs] {
  if {![file exists $file]} {
    lappend failures "missing $file"
  } else {
    puts $report [format "input %s (%s)" $file [clock format [file mtime $file] -format "%Y-%m-%d %H:%M" -gmt 1]]
  }
}
if {[llength $failures]} {
  finish ""
}
foreach lib $libs {
  read_liberty $lib
}

# The mode's constraints without drivers and port budgets. Every port is timed
# from an ideal clock edge at the ports instead, as the view is written. The
# maximum delay that bounds the reset ports is such a budget, and the view
# holds their recovery against the clock.
set sdc_file [open $sdc]
set sdc_text [read $sdc_file]
close $sdc_file
set dropped 0
foreach command {set_driving_cell set_input_delay set_output_delay set_max_delay} {
  incr dropped [regsub -all -line "^\\s*$command\\M.*\$" $sdc_text "" sdc_text]
}
if {[regexp -line {\\$} $sdc_text]} {
  lappend failures "$sdc continues a line, which the copy cannot follow"
  finish ""
}
set check_sdc $out/views_$corner.check.sdc
set sdc_file [open $check_sdc w]
puts -nonewline $sdc_file $sdc_text
close $sdc_file
puts $report "constraints: $sdc, read as $check_sdc without its $dropped driver, port delay and maximum delay lines"

proc read_constraints {} {
  global check_sdc failures report
  set messages [quietly {read_sdc $check_sdc}]
  puts -nonewline $report $messages
  if {[regexp -nocase -line {^\[?warning[^\n]*} $messages warning]} {
    lappend failures "constraints: $warning"
  }
  set_propagated_clock [all_clocks]
  foreach clock [all_clocks] {
    set_input_delay 0 -clock $clock -add_delay [all_inputs -no_clocks]
    set_output_delay 0 -clock $clock -add_delay [all_outputs]
  }
}

# Worst setup and hold slack through every port at each slew: {port {side {slew slack}}}.
# The timer gives a slack of exactly zero, not an infinite one, to some ports
# without a path, so those are looked up path by path. Ports without a path are
# left out, and listed.
proc port_slacks {phase} {
  global slews report
  set found {}
  set pathless {}
  foreach slew $slews {
    set_input_transition $slew [all_inputs]
    foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
      set name [get_full_name $port]
      set direction [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
      foreach side {max min} {
        set slack [get_property $port slack_$side]
        if {$slack == 0.0 && ![llength [find_timing_paths $direction $port -path_delay $side]]} {
          continue
        }
        if {abs($slack) < 1e6} {
          dict set found $name $side $slew $slack
        }
      }
      if {![dict exists $found $name]} {
        dict set pathless $name 1
      }
    }
  }
  set pathless [dict keys $pathless]
  puts $report "$phase: [llength $pathless] ports without a path: [lrange $pathless 0 11][expr {[llength $pathless] > 12 ? { ...} : {}}]"
  return $found
}

# The view first, as the one instance of a shell with the routed level's ports
read_liberty $view
if {[get_lib_cells -quiet */$level] eq ""} {
  lappend failures "$view has no cell $level"
  finish ""
}
set netlist_file [open $netlist]
set ports {}
set declarations {}
while {[gets $netlist_file line] >= 0} {
  if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+);} $line -> direction range name]} {
    lappend ports $name
    lappend declarations "  $direction $range$name;"
  } elseif {[llength $ports]} {
    break
  }
}
close $netlist_file
set shell $out/views_$corner.check.v
set shell_file [open $shell w]
puts $shell_file "module view_shell ([join $ports {, }]);"
puts $shell_file [join $declarations "\n"]
puts $shell_file "  $level view ([join [lmap name $ports {string cat .$name ($name)}] {, }]);"
puts $shell_file "endmodule"
close $shell_file

set messages [quietly {
  read_verilog $shell
  link_design view_shell
}]
puts -nonewline $report $messages
if {[regexp -nocase -line {^\[?(warning|error)[^\n]*} $messages problem]} {
  lappend failures "view linked with a problem: $problem"
  finish ""
}
puts $report "shell: [llength $ports] ports, [llength [get_pins view/*]] pins of the view"
read_constraints
set view_slacks [port_slacks view]

# Then the routed level on its extracted parasitics. Only taps and fill may
# lack a timing model.
set messages [quietly {
  read_verilog $netlist
  link_design $level
}]
set boxes 0
foreach line [split $messages "\n"] {
  if {![regexp -nocase {^\[?warning} $line]} {
    continue
  }
  if {[regexp {module (FILLER|TAPCELL|DECAP)\S* not found} $line]} {
    incr boxes
    continue
  }
  lappend failures "link: $line"
}
puts $report "routed: [llength [get_cells *]] instances, $boxes masters of taps and fill without a model"
read_constraints
set messages [quietly {read_spef $spef}]
set unmatched [regexp -all -nocase -line {^\[?warning} $messages]
if {$unmatched} {
  regexp -nocase -line {^\[?warning[^\n]*} $messages first
  lappend failures "$unmatched warnings reading $spef, first: $first"
}
if {[llength $failures]} {
  finish ""
}
set routed_slacks [port_slacks routed]

# Differences, port by port
set worst 0.0
set worst_at ""
set compared 0
set over 0
puts $report [format "\n%-24s %-6s %5s %10s %10s %8s" port check slew routed view diff]
foreach port [lsort -dictionary [dict keys $routed_slacks]] {
  foreach side {max min} check {setup hold} {
    foreach slew $slews {
      set routed ""
      set modelled ""
      if {[dict exists $routed_slacks $port $side $slew]} {
        set routed [dict get $routed_slacks $port $side $slew]
      }
      if {[dict exists $view_slacks $port $side $slew]} {
        set modelled [dict get $view_slacks $port $side $slew]
      }
      if {$routed eq "" && $modelled eq ""} {
        continue
      }
      if {$routed eq "" || $modelled eq ""} {
        lappend failures "$port $check at $slew ps timed on one side only"
        puts $report [format "%-24s %-6s %5s %10s %10s" $port $check $slew $routed $modelled]
        continue
      }
      incr compared
      set diff [expr {$modelled - $routed}]
      puts $report [format "%-24s %-6s %5s %10.1f %10.1f %8.1f" $port $check $slew $routed $modelled $diff]
      if {abs($diff) > $tolerance} {
        incr over
      }
      if {abs($diff) > abs($worst)} {
        set worst $diff
        set worst_at "$port $check $slew ps"
      }
    }
  }
}
foreach port [dict keys $view_slacks] {
  if {![dict exists $routed_slacks $port]} {
    lappend failures "$port timed in the view only"
  }
}
if {$compared == 0} {
  lappend failures "no port compared"
}
if {$over} {
  lappend failures [format "%s differs by %.1f ps; %d of %d checks over %.1f ps" $worst_at $worst $over $compared $tolerance]
}
finish [format "compared %d worst_diff_ps %.1f at %s" $compared $worst $worst_at]
