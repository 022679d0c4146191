# Flat timing of the top with its 16 tiles, one mode and corner a session

set mode $::env(MODE)
set corner $::env(CORNER)
set platform $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set out [setting FLAT_OUT build/flat]
file mkdir $out
set report_file $out/${mode}_$corner.rpt
set summary_file $out/${mode}_$corner.summary
file delete $summary_file
set report [open $report_file w]
set failures {}

# One line for make signoff, written on every way out
proc finish {figures} {
  global mode corner failures report summary_file
  set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
  set line [string trim "flat $mode $corner $verdict $figures"]
  if {[llength $failures]} {
    append line " ([join $failures {; }])"
  }
  puts $report "\n$line"
  close $report
  set summary [open $summary_file w]
  puts $summary $line
  close $summary
  puts $line
  exit [expr {[llength $failures] ? 1 : 0}]
}

# Inputs
set top_netlist [setting FLAT_TOP_NETLIST build/tva_top/6_final.v]
set tile_netlist [setting FLAT_TILE_NETLIST build/tva_tile/6_final.v]
set top_spef [setting FLAT_TOP_SPEF build/tva_top/6_final.spef]
set tile_spef [setting FLAT_TILE_SPEF build/tva_tile/6_final.spef]
set sdc [setting FLAT_SDC constraints/tva_top/$mode.sdc]
set memories {fakeram7_64x256 fakeram7_256x32 fakeram7_64x28 fakeregfile_64x64}
set cell_groups {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                 SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib}
set lefs [list $platform/lef/asap7_tech_1x_201209.lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
            $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set libs {}
foreach flavour {LVT SLVT} {
  foreach group $cell_groups {
    lappend libs $platform/lib/NLDM/asap7sc7p5t_[format $group $flavour [string toupper $corner]]
  }
}
foreach memory $memories {
  lappend lefs $platform/lef/$memory.lef
  lappend libs $platform/lib/NLDM/$memory.lib
}

puts $report "Flat timing, mode $mode, corner $corner"
foreach file [list $top_netlist $tile_netlist $top_spef $tile_spef $sdc {*}$lefs {*}$libs] {
  if {![file exists $file]} {
    lappend failures "missing $file"
  } else {
    puts $report [format "input %s (%s)" $file [clock format [file mtime $file] -format "%Y-%m-%d %H:%M" -gmt 1]]
  }
}
if {[llength $failures]} {
  finish ""
}

# Kit cells and memories of this corner. The LEFs give the tap and fill cells,
# which have no timing; the tile is linked from its netlist, never from its views.
foreach lef $lefs {
  read_lef $lef
}
foreach lib $libs {
  read_liberty $lib
}

# Both netlists, the top linked with its hierarchy so that each tile's SPEF
# finds its nets under the instance
read_verilog $tile_netlist
read_verilog $top_netlist
if {[catch {link_design -hier tva_top} message]} {
  lappend failures "link failed ($message, see the session's log)"
  finish ""
}

# The timer's settings that make it read each gate as sign-off's timer reads a
# level are kept with the tool's hooks. A session that names the hooks and
# lacks this one would time the hierarchy otherwise, so it fails.
if {[info exists ::env(PNR_HOOKS)]} {
  set hook $::env(PNR_HOOKS)/flat_timing.tcl
  if {![file exists $hook]} {
    lappend failures "missing $hook"
    finish ""
  }
  source $hook
  puts $report "settings: $hook"
}

# Linking with the hierarchy gives each tile a module name of its own
set tiles [lsort -dictionary [lmap cell [get_cells -filter "ref_name =~ tva_tile*" *] {get_full_name $cell}]]
puts $report "tiles [llength $tiles]: $tiles"
if {[llength $tiles] != 16} {
  lappend failures "[llength $tiles] tile instances, not 16"
}

# Every instance must have a timing model, but for taps and fill
set masters {}
foreach inst [[ord::get_db_block] getInsts] {
  dict incr masters [[$inst getMaster] getName]
}
set unlinked 0
dict for {name count} $masters {
  set master [[ord::get_db] findMaster $name]
  if {[llength [get_lib_cells -quiet */$name]] == 0
      && [$master getType] ni {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    puts $report "unlinked: $count instances of $name"
    incr unlinked $count
  }
}
puts $report "unlinked instances $unlinked"
if {$unlinked > 0} {
  lappend failures "$unlinked instances without a timing model"
}

# Parasitics: the top's, then each tile's under its instance. A name that the
# netlist lacks is an unlinked net. Two port nets of one tile that the top joins
# (the tile's own scan chains) come in as two entries and are summed.
set first_unmatched ""
proc read_parasitics {file args} {
  global report failures first_unmatched
  if {[catch {with_output_to_variable messages {read_spef {*}$args $file}} message]} {
    lappend failures "reading $file $args failed ($message, see the session's log)"
    finish ""
  }
  set missing 0
  set summed 0
  foreach line [split $messages "\n"] {
    if {[string match {\[WARNING STA-3280\]*} $line]} {
      incr summed
    } elseif {[string match {\[WARNING STA-3493\]*} $line]} {
      # A coupling capacitor between two nodes of one net, which the timer
      # counts at both: it is read, and reported, but matches its net
      puts $report "spef: $line"
    } elseif {[string match {\[WARNING*} $line] || [string match {\[ERROR*} $line]} {
      if {$missing < 10} {
        puts $report "spef: $line"
      }
      if {$first_unmatched eq ""} {
        set first_unmatched $line
        if {[regexp {^\[\w+ ([\w-]+)\] [^:]*: (.*)$} $line -> code text]} {
          set first_unmatched "$code [string trimright $text .]"
        }
      }
      # Nets that the timer finds by their pins under another name come in
      # one note with their count
      set entries 1
      regexp {^\[WARNING STA-3499\] [^:]*: (\d+) net} $line -> entries
      incr missing $entries
    }
  }
  puts $report [format "spef %s %s: %d unmatched, %d nets summed" $file [join $args] $missing $summed]
  return $missing
}

set top_unmatched [read_parasitics $top_spef]
set unmatched $top_unmatched
foreach tile $tiles {
  incr unmatched [read_parasitics $tile_spef -path $tile]
}

# Delays first, so that the warnings of the parasitics' reduction stay apart
# from those of the constraints
with_output_to_variable messages {sta::worst_slack -max}
puts $report $messages

# Constraints of the mode on the built tree. A warning here is most often a
# name that matches nothing, so it fails the run.
# The SDC places the port budgets at the mean clock arrival of the registers,
# which the sign-off command's helper finds. At the top the tiles are hardened
# blocks and their registers do not count; here they are leaf cells and would
# pull the mean 40 ps later. The session reads a copy of the SDC whose budgets
# take the mean of the top's own registers, as the top does.
proc flat_top_arrival {clock} {
  global tiles report
  # {corner {pin latency}} of every register that the clock reaches
  set found [::clock_arrival::sinks $clock]
  if {![dict size $found]} {
    error "flat: $clock has no propagated arrival"
  }
  set offsets [dict create]
  dict for {corner pins} $found {
    set kept [dict filter $pins script {pin time} {
      set label [get_full_name $pin]
      expr {[lsearch -exact [lmap tile $tiles {string match "$tile/*" $label}] 1] < 0}
    }]
    if {![dict size $kept]} {
      error "flat: no register of the top on $clock"
    }
    set mean [expr {[tcl::mathop::+ {*}[dict values $kept]] / [dict size $kept]}]
    set all [expr {[tcl::mathop::+ {*}[dict values $pins]] / [dict size $pins]}]
    puts $report [format "port budgets on %s at %s: mean of %d top registers %.1f ps, of all %d registers %.1f ps" \
      $clock $corner [dict size $kept] $mean [dict size $pins] $all]
    dict for {pin time} $kept {
      dict lappend offsets $pin [expr {abs($time - $mean)}]
    }
  }
  set ranked [lmap {pin gaps} $offsets {list [tcl::mathfunc::max {*}$gaps] [get_full_name $pin] $pin}]
  lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off label pin
  puts $report [format "port budgets on %s: reference %s, %.1f ps from the mean" $clock $label $off]
  return [list -clock $clock -reference_pin $pin]
}
set sdc_text [read [set sdc_file [open $sdc]]]
close $sdc_file
set budgets [regsub -all {\[at_mean_arrival } $sdc_text {[flat_top_arrival } sdc_text]
if {$budgets == 0} {
  lappend failures "$sdc sets no port budget at the mean arrival"
  finish ""
}
set flat_sdc $out/${mode}_$corner.sdc
set sdc_file [open $flat_sdc w]
puts -nonewline $sdc_file $sdc_text
close $sdc_file
puts $report "constraints: $sdc, read as $flat_sdc with $budgets port budgets on the top's registers"

set ::clock_tree_built 1
with_output_to_variable messages {read_sdc $flat_sdc}
puts $report $messages
set sdc_warnings [regexp -all -line {^\[WARNING} $messages]
if {$sdc_warnings > 0} {
  regexp -line {^\[WARNING[^\n]*} $messages first
  lappend failures "$sdc_warnings warnings reading $sdc, first: $first"
}
set_propagated_clock [all_clocks]

# The constraints set loads on the output ports, which are timed right only
# once the top's parasitics are read again. The same file gives the same
# notes, so only what the first reading lacked counts.
set again [read_parasitics $top_spef]
incr unmatched [expr {max(0, $again - $top_unmatched)}]
if {$unmatched > 0} {
  lappend failures [format "%d unmatched SPEF %s, first %s" $unmatched \
                      [expr {$unmatched == 1 ? "entry" : "entries"}] $first_unmatched]
}

# Drivers without parasitics. Nets without a load (unused outputs and inputs)
# and constant nets of tie cells are not timed, so they are counted apart.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated -1
set partial -1
regexp {Found (\d+) unannotated drivers} $annotation -> unannotated
regexp {Found (\d+) partially unannotated drivers} $annotation -> partial
if {$unannotated < 0 || $partial < 0} {
  lappend failures "report_parasitic_annotation not understood"
}
set unloaded 0
set constant 0
set missing {}
set section ""
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {[regexp {^Found \d+ (partially )?unannotated} $name -> section]} {
    continue
  }
  if {$name eq "" || $section ne ""} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
    set master [get_property [get_cells -of_objects $pin] ref_name]
  } else {
    set net [get_nets -quiet -of_objects [get_ports $name]]
    set master ""
  }
  set loads 0
  if {$net ne ""} {
    set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input && is_hierarchical == 0"]]
    incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
  }
  if {$loads == 0} {
    incr unloaded
  } elseif {[string match TIE* $master]} {
    incr constant
  } else {
    lappend missing $name
  }
}
puts $report [format "drivers without parasitics: %d, of which %d drive no load and %d are tie cells" \
                $unannotated $unloaded $constant]
foreach name [lrange $missing 0 40] {
  puts $report "  no parasitics: $name"
}
set unannotated [llength $missing]
if {$unannotated != 0 || $partial != 0} {
  lappend failures "$unannotated loaded drivers without parasitics, $partial in part"
}

# Setup and hold with their worst paths
set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set hold_wns [sta::worst_slack -min]
set hold_tns [sta::total_negative_slack -min]
puts $report [format "\nsetup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" \
                $setup_wns $setup_tns $hold_wns $hold_tns]

with_output_to_variable paths {
  report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} -digits 1
}
puts $report "\nSetup, worst paths\n$paths"
with_output_to_variable paths {
  report_checks -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} -digits 1
}
puts $report "\nHold, worst paths\n$paths"

if {$setup_wns < 0} {
  lappend failures [format "setup slack %.1f ps" $setup_wns]
}
if {$hold_wns < 0} {
  lappend failures [format "hold slack %.1f ps" $hold_wns]
}
finish [format "setup_wns_ps %.1f setup_tns_ps %.1f hold_wns_ps %.1f hold_tns_ps %.1f unannotated %d" \
          $setup_wns $setup_tns $hold_wns $hold_tns $unannotated]
