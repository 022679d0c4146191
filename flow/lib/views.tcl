# Abstract and timing view of a hardened block, one corner a session

source flow/lib/setup.tcl
set stage $::env(STAGE)
load_design $stage

# A driving cell on the clock port would be counted into every arc of the view
set ::tile_views 1
set ::clock_tree_built 1
read_constraints
set_wire_models

# A routed block is timed on its extracted parasitics
set spef $build/$stage.spef
if {[file exists $spef]} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}

set views $build/views
file mkdir $views
write_timing_model -corner $corners $views/${top}_$corners.lib
if {$corners eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $views/$top.lef
}
