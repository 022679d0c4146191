# Top settings, by stage

set top tva_top
# The layout reads the functional constraints with scan_en free
set sdc_func constraints/tva_top/flow.sdc

# Memories from the kit, the tile from the views of its own run
set memory_masters {fakeram7_64x256 fakeram7_256x32 fakeram7_64x28 fakeregfile_64x64}
set macro_lefs {}
set macro_libs(ss) {}
set macro_libs(tt) {}
set macro_libs(ff) {}
foreach memory $memory_masters {
  lappend macro_lefs $platform/lef/$memory.lef
  foreach corner {ss tt ff} {
    lappend macro_libs($corner) $platform/lib/NLDM/$memory.lib
  }
}
set tile_view_dir $::env(TILE_VIEWS)
lappend macro_lefs $tile_view_dir/tva_tile.lef
foreach corner {ss tt ff} {
  lappend macro_libs($corner) $tile_view_dir/tva_tile_$corner.lib
}

# Case analysis holds scan_en at the tiles' pins, which the timer warns of when it
# first runs. After the clock tree that is inside read_sdc, where the warning would
# stop read_constraints.
suppress_message STA 3793
# Where one net of a hub drives two pins of a tile, the timer warns that the
# tile's view times them apart. It does, and sign-off reads the same view.
suppress_message STA 3792

set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* SDFL* ICG*}

# Floorplan, in um
set aspect 7
set core_margin 2.16
set west_width 24.0
set hub_width 56.0
set center_least 85.0
set pin_channel 6.0
set edge_channel 4.32
# Between groups 0 and 1 and between groups 2 and 3, a row of repeater sites must
# stand between the tiles' halos (2 x 1.08 um)
set repeater_channel 7.2
set row_channel 8.64
set memory_gap 1.08
set macro_halo 1.08
# Rows narrower than this are dropped, so that the pin channels and the channels
# at the center column carry wires only. The taps count the end caps into the
# width, and the 7.28 um channels between groups keep rows of 5.1 um.
set row_least 4.5

# Tiles west of a hub are R0 and east of it MY, and every memory keeps R0, so
# its pin edge faces west
set macro_orients {R0 MY}

# Pins: streams on the north and south edges, the rest on the west edge
set vertical_pin_layer M5
set horizontal_pin_layer M4

# Routing: signals up to M7, clock trunks on M6 and M7
set signal_layers M2-M7
set clock_layers M6-M7
set clock_wire_layer M6
# Estimated signal wires take the resistance and capacitance per um that the
# extraction of the routed top gave its nets of 50 um and more, against their
# length as the placement estimate reads it (run top_estimates_1): 22 ohm and
# 0.173 fF. The M6 and M7 values used before (12 ohm, 0.162 fF) read long nets'
# slews at about half of the extracted ones.
set signal_wire_rc {-resistance 0.022 -capacitance 0.173}

# Power grid: rails, M5 straps over the logic and the memories, M8 and M9 over the
# strip. M8 repeats every 5.4 um, so that both nets cross even the 6 um memory. M9
# takes the widest strap that the rule deck allows.
set strap_m5 {0.12 5.4 0.3}
set strap_m8 {1.6 5.4 1.35}
set strap_m9 {2.0 10.8 2.7}
# Global route gives the center column's memories M5 straps every 0.54 um, and
# thins the stacks over the hub memories
set hub_memory_masters {fakeram7_64x256}
set strap_m5_center {0.12 0.54 0.3}

# Scan: the synchronizers keep their plain flops
set scan_enable scan_en
set scan_skip {u_rst_core.* u_rst_cfg.*}
set tile_chains 4
set core_chains {16 17 18 19 20 21}
set cfg_chains {22 23}
set chain_limit 4000
set scan_end_flop SDFHx1_ASAP7_75t_L
set scan_group_buffer BUFx12f_ASAP7_75t_L
set end_window 10.0
# Tiles further than this from the west end get a relay flop halfway each way
set relay_reach 600.0
set relay_window 30.0

# The egress FIFO's registers are fixed within this half width of the middle
# of the egress data pins, which spans the center column, and centered this far
# below the pins at half the density of the rows. Packed at the north edge, the
# lanes from the east hubs overflowed the two rows' channel above u_tile_8.
set egress_half_width 44.0
set egress_depth 25.0
set egress_density 0.5
# egr_tready reaches the FIFO's next-state logic through a tree of its own: a
# trunk buffer beside the pin and a leaf cell for every cluster of loads
set egress_trunk_cell BUFx16f_ASAP7_75t_SL
set egress_leaf_buffer BUFx6f_ASAP7_75t_SL
set egress_leaf_inverter INVx6_ASAP7_75t_SL
set egress_leaf_loads 24

# Repeaters of the wires between the hubs: the smallest buffer whose reach in um
# covers the far loads' span, placed at this density in the channel's rows so
# that their pins can be reached
set repeater_cells {80 BUFx4f_ASAP7_75t_L 160 BUFx6f_ASAP7_75t_L 100000 BUFx12f_ASAP7_75t_L}
set repeater_density 0.6

# Placement. The worst paths are deep logic inside a stage, which sizing alone
# does not mend, so the repairs may rebuild it.
set place_density 0.60
set repair_effort high
# The first design repair keeps 15% of the slew limit and 10% of the capacitance
# limits in hand, which covers the nets that route longer than their estimate
set design_margins {-slew_margin 15 -cap_margin 10}

# Global route. M2 loses most to pin access under the rails and M5 to the straps.
set route_adjustments {M2 0.1 M3 0.15 M4 0.05 M5 0.1}
# Over the memories M6 loses a tenth of its tracks to what is left of the grid's
# stacked vias, see the global route script
set memory_m6_adjustment 0.1
# Congested gcell edges that global route may leave to the detailed route. The
# edges left over the memories exceed only the capacity that the adjustments hold
# back, each still has free tracks, and in top_route_1 the detailed route cleared
# all 146 of them. The hold buffers at the memories' pin edges brought 206 in
# top_route_5, and the detailed route's markers stop the flow where it cannot
# clear them.
set route_congestion_limit 300
set route_setup_margin 10
# The routes' estimate reads most nets' slew close to the extraction, but the
# long nets over the tiles at about half of it, where the tiles' obstructions
# add a half to their capacitance. On the layout of top_route_4 a limit of
# 192 ps there (40% in hand) took in 105 of the 111 nets that the extraction
# put over 288 ps, with 1,200 nets in all (run top_estimates_1).
set route_design_margins {-slew_margin 40 -cap_margin 5}
# Hold is repaired at global route to no margin, and the trim keeps 2 ps on each
# end. The few ends that the extracted wires then read short are mended by the
# ECO with just the delay each needs, which costs fewer buffers than a margin
# given to every end here.
set route_hold_margin 0
set route_trim_margin 2

# The ECO on the filled layout repairs to these margins on the extracted wires,
# which time within 1 ps of sign-off (top_timing_1), and the final stage starts
# from its database
set eco_setup_margin 4
set eco_hold_margin 1
# The ECO's new wires are estimated until they are routed
set eco_design_margins {-slew_margin 10 -cap_margin 5}
# A BUFx4 on a short net adds 20 to 23 ps at SS on the extracted wires
set eco_clock_buffer BUFx4_ASAP7_75t_L
set eco_clock_step 22.0
# Port registers are held within 5% of the period (47 ps) of the mean at sign-off,
# which takes each register midway between its early and late arrival. The ECO
# measures late arrivals, 5% further apart, and moves a register only beyond
# 42 ps, since every move costs hold on the paths around it (top_route_5: 13
# registers moved at 35 ps, hold down to -80.9 ps, 4,045 hold buffers).
set eco_port_skew_target 42.0
# Rounds of the ECO, each routed and extracted again, while any slack misses
set eco_rounds 3
set final_from 5_4_eco

# Hub registers further than this from their tap, in x, take the hub's far subtree
set hub_clock_reach 60.0
# The register tree aims this much after the tiles' flops at the clock tree
# stage, for what the trunk's extracted wires add over their estimate
set trunk_extraction_lag 18.0

# Filler only, as in the tile
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# Sign-off times the top by the Liberty tables on extracted wires, with no
# crosstalk, and the repairs aim at that
set timing_by_tables 1
