# Tile settings

set top tva_tile
set sdc_func constraints/tva_tile/func.sdc
set macro_libs(ss) {}
set macro_libs(ff) {}
set macro_libs(tt) {}
set macro_lefs {}
set macro_orients {}

# Cells the layout may not use: the smallest drives, hold-only delay cells,
# the flop without a scan twin and the negative-edge flops
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* SDFL* ICG*}

# Floorplan
set core_utilization 0.58
set core_height 82.62
set core_margin {0.432 0.54}
set pin_layer M4

# Routing, tiles keep to M1-M5
set signal_layers M2-M5
set clock_layers M4-M5
set clock_wire_layer M5

# Power grid straps on M5, joined by the top
set grid_straps {M5 0.12 5.4 0.300}

# Scan
set scan_chains 4
set scan_enable scan_en
set scan_skip {}

# Placement
set place_density 0.66

# Global route. Every pin sits on M4 at the east edge, so the horizontal layers
# are the tight ones and little of M2 and none of M4 is held back. With 0.05 on
# M4 the chains by clock leaf left one or two edges over beside the pins.
set route_adjustments {M2 0.1 M3 0.15 M4 0 M5 0.1}
set route_setup_margin 10
# The hold margin covers what the route's estimate reads above sign-off and
# what flat timing of the top reads below the tile alone. On the 1.0 tile at FF
# the estimate read at most 1.97 ps more than sign-off at any endpoint, and flat
# timing read the tile's own paths at most 0.03 ps worse (+7.1 ps at worst in
# both). The final extraction read every endpoint 0.15 ps or more below sign-off.
set route_hold_margin 2

# Filler only, in both flavours, because a gap takes the implant of its
# neighbours. Sign-off judges the static drop, which decap cells leave as it is,
# and decap added after routing can break spacing to the wires.
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
