# Parasitics of a routed level, extracted from its DEF in a session of their own

source flow/lib/technology.tcl
read_def $::env(DEF)

# The technology LEF gives the cuts no resistance, so they take the platform's
# values, which its wire models give in kilohms
set tech [ord::get_db_tech]
set models [open $platform/setRC.tcl]
foreach {line cut kilohms} [regexp -all -inline -line {^set_layer_rc -via (V\d) -resistance (\S+)} [read $models]] {
  [$tech findLayer $cut] setResistance [expr {$kilohms * 1000.0}]
}
close $models
foreach cut {V1 V2 V3 V4 V5 V6 V7 V8} {
  if {[[$tech findLayer $cut] getResistance] <= 0.0} {
    error "extract: $cut has no resistance"
  }
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(SPEF)
