# Final database, DEF and netlist

source flow/lib/setup.tcl
# A level may put an ECO stage between fill and the final database
load_design [expr {[info exists final_from] ? $final_from : "5_3_fill"}]

write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v
