# Libraries, corners and wire models for every layout stage

source flow/lib/technology.tcl

# Corners: slow and fast, or the one that a view is written for
set corners {ss ff}
if {[info exists ::env(CORNER)]} {
  set corners $::env(CORNER)
}
define_corners {*}$corners
set cell_groups {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                 SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib}
foreach corner $corners {
  foreach flavour {LVT SLVT} {
    foreach group $cell_groups {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_[format $group $flavour [string toupper $corner]]
    }
  }
  foreach lib $macro_libs($corner) {
    read_liberty -corner $corner $lib
  }
}

# Start from the previous stage or from the netlist
proc load_design {stage} {
  global build top
  if {$stage eq "netlist"} {
    read_verilog $build/1_synth.v
    link_design $top
  } else {
    read_db $build/$stage.odb
  }
}

# Constraints must read without a warning, because a warning there is most often
# a name that matches nothing
proc read_constraints {} {
  global sdc_func
  with_output_to_variable messages {read_sdc $sdc_func}
  puts -nonewline $messages
  if {[regexp -line {^\[WARNING[^\n]*} $messages warning]} {
    error "constraints: $warning"
  }
  hook after_constraints
}

# Tool hooks, kept apart from the flow
proc hook {name} {
  if {[info exists ::env(PNR_HOOKS)] && [file exists $::env(PNR_HOOKS)/$name.tcl]} {
    source $::env(PNR_HOOKS)/$name.tcl
  }
}

# Markers in a report of the detailed router. The router writes the report
# empty or not at all where it leaves none.
proc route_markers {drc_report} {
  if {![file exists $drc_report]} {
    return 0
  }
  set report [open $drc_report]
  set markers [regexp -all -line {^violation type} [read $report]]
  close $report
  return $markers
}

proc set_wire_models {} {
  global platform clock_wire_layer signal_wire_layers signal_wire_rc
  source $platform/setRC.tcl
  if {[info exists signal_wire_rc]} {
    set_wire_rc -signal {*}$signal_wire_rc
  } elseif {[info exists signal_wire_layers]} {
    set_wire_rc -signal -layers $signal_wire_layers
  }
  set_wire_rc -clock -layer $clock_wire_layer
}

set_dont_use $dont_use
# Slew and capacitance kept in hand by the first design repair
if {![info exists design_margins]} {
  set design_margins {}
}
set tap_cell TAPCELL_ASAP7_75t_L
set tie_low TIELOx1_ASAP7_75t_L
set tie_high TIEHIx1_ASAP7_75t_L
