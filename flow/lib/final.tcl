# Final database, DEF, netlist and extracted parasitics

source flow/lib/setup.tcl
# A level may put an ECO stage between fill and the final database
load_design [expr {[info exists final_from] ? $final_from : "5_3_fill"}]

# The database and DEF are written ahead of the extraction, which drops the
# router's patches
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
