# Top power grid, joined to the memories' M4 pins and the tiles' M5 straps

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
lassign $strap_m5 m5_width m5_pitch m5_offset
lassign $strap_m8 m8_width m8_pitch m8_offset
lassign $strap_m9 m9_width m9_pitch m9_offset
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing 0.072 -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M8 -width $m8_width -pitch $m8_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $m9_pitch -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# Cuts of the stacked vias through V6 and of V8 keep the spacing that the rule
# deck wants, which the default via arrays break
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.34 0.08} -max_rows 4
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Memories: M5 straps across their M4 pins, joined up to M8
define_pdn_grid -name memories -macro -cells $memory_masters -voltage_domains CORE -halo $macro_halo
add_pdn_stripe -grid memories -layer M5 -width $m5_width -spacing 0.072 -pitch $m5_pitch -offset $m5_offset
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M8} -cut_pitch {0.34 0.08} -max_rows 4

# Tiles: their own M5 straps join the M8 straps above them
define_pdn_grid -name tiles -macro -cells tva_tile -voltage_domains CORE -halo $macro_halo
add_pdn_connect -grid tiles -layers {M5 M8} -cut_pitch {0.34 0.08} -max_rows 4

pdngen
