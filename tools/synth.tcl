# Synthesis of one level, driven by tools/tools.mk

set top $env(SYNTH_TOP)
set out $env(SYNTH_OUT)
set platform $env(PLATFORM_DIR)
file mkdir $out

set_thread_count $env(THREADS)

# Libraries: LVT first for units and flops, then SLVT, macros last
set libs {}
foreach vt {L SL} {
  set tag [dict get {L LVT SL SLVT} $vt]
  foreach group {AO_${tag}_SS_nldm_211120.lib.gz INVBUF_${tag}_SS_nldm_220122.lib.gz
                 OA_${tag}_SS_nldm_211120.lib.gz SIMPLE_${tag}_SS_nldm_211120.lib.gz
                 SEQ_${tag}_SS_nldm_220123.lib} {
    lappend libs $platform/lib/NLDM/asap7sc7p5t_[subst $group]
  }
}
foreach macro $env(SYNTH_MACRO_LIBS) {
  lappend libs $macro
}
read_liberty $libs

# DFFHQx4 has no scan twin, scan flops and clock gates come in by instance or by the scan swap
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* SDF* ICG*}

# Registers stay one to one with the RTL for the equivalence proof and the swap
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

if {$env(SYNTH_KEEP) ne ""} {
  set_keep_hierarchy $env(SYNTH_KEEP)
}

set boxes {}
foreach box $env(SYNTH_BLACKBOX) {
  lappend boxes -blackbox $box
}
read_rtl -top $top {*}$boxes {*}$env(SYNTH_FILES)

read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# Port budgets count from the mean clock arrival at the registers, so the ports
# must not lose the estimated depth of the tree
set_clock_latency 0 [all_clocks]

synthesize -effort high -stages $out/stages
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
write_netlist $out/synth.v
