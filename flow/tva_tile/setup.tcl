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
