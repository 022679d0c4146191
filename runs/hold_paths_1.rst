hold_paths_1: the hold paths of release 1.0
===========================================

Release 1.0 (release_1, commit 5214812) carries 27,955 hold buffers at the
top and 4,994 in each tile. Before the clock tree and the scan chains change
for 1.1, we read the paths that these buffers sit on, in the signed-off
layouts of release_1, at FF in the functional mode as sign-off times them.
The reading that the 1.1 work started from was that the hub registers, on
the builder's register tree, and the tiles' clock pins, on the hand-built
trunk, share only the clock port, so that the 5% derate on the long unshared
clock paths costs hold in both directions. The first half holds: every path
between a hub and its tiles parts at ``clk_core``, and the derate takes 35
to 44 ps of hold below it. The second half does not explain the buffers. At
sign-off the paths from hub registers to the tiles pass without most of
their buffers, the paths from the tiles to the hubs need almost none, and
the largest class, 11,877 buffers at hub registers' data pins, sits mostly
on the ingress and prefix lanes behind input ports.

How the paths were read
-----------------------

``scripts/hold_paths.tcl`` runs in OpenSTA on the inputs of sign-off's own
session of one corner: the libraries, parasitics and constraints that the
sign-off run's timing script of the functional mode names, and the netlist
that sign-off wrote from the final DEF. The derate is 0.95 and 1.05 on
cells and wires, the hold uncertainty 8 ps, and CRPR is on (same pin). The
session gives sign-off's worst hold, +5.8 ps at the top and +7.1 ps in the
tile. For release_1's build:

.. code-block:: text

   LEVEL=tva_top HOLD_SIGNOFF=<release build>/signoff/tva_top sta -no_splash -threads 4 -exit scripts/hold_paths.tcl
   LEVEL=tva_tile HOLD_CORNER=SS HOLD_SIGNOFF=<release build>/signoff/tva_tile sta -no_splash -threads 4 -exit scripts/hold_paths.tcl

The script follows every hold buffer back through hold buffers to the cell
that drives the chain, and from there through buffers and inverters to the
launching cell, and forward to the pins that the chain feeds. It sorts the
chains into classes, reads the worst hold path at every end that a class
reaches, and reads five sample chains of each class, spread from the
longest to the shortest, through their first buffer. It writes
``chains.tsv``, ``paths.tsv``, ``samples.rpt`` and ``summary.txt`` under
``build/hold_paths``.

For each path we take the common point (the last pin that the launch and
capture clock paths share, where CRPR takes its credit), the launch clock at
the launching pin (early) and the capture clock at the capturing pin
(late), both derated, the CRPR credit and the slack. The slack without the
hold buffers is the slack less the delays on the hold buffers' lines of the
report, each with the wire into it. The derate's share below the common
point is half the early-to-late spread of both clock paths there, which is
what CRPR would give back if the two paths shared them.

The stage that inserted each buffer comes from the hold buffers' names in
the flow's databases of release_1 after placement, the clock tree and global
route. The rest came in the ECO.

How a tile's own clock enters
-----------------------------

The top times a tile through its Liberty view, so a path between a hub and
a tile ends or starts at the tile's pin, and the tile's clock is inside the
view's arcs.

Toward a tile, the view's hold check at the pin holds the tile's late clock
to the capturing flop, plus the flop's hold time, less the tile's early data
delay from the pin, all derated inside the tile. For ``q_data[15]`` the tile
alone reads 148.1 ps of late clock at ``q_data_q[15]``, 6.2 ps of hold and
33.4 ps of data, two of the tile's own hold buffers included, which makes
120.8 ps, and the view's table gives about 120 ps at those slews. At the
top the checks of the sampled pins are 116 to 128 ps. The top adds its own
derate only to its clock up to the tile's pin.

From a tile, the view's clock-to-output arc holds the tile's early clock and
data, derated by 0.95 inside the tile (``scan_out[1]``: 180.0 ps alone,
180.2 ps in the view's early table), and the top derates that arc by 0.95
again. On ``u_tile_8/out_data[116]`` the table gives 198.5 ps and the path
188.6 ps, so a tile's launch counts about 10 ps earlier than either level
alone would make it. Every tile-to-hub path has room for that today.

Where the buffers are
---------------------

.. list-table:: Top, at FF
   :header-rows: 1

   * - class
     - chains
     - hold buffers (BUFx2)
     - inserted at clock tree, global route, ECO
     - ends read
     - ends failing without their buffers
     - below the 5 ps margin without them
     - median slack, with and without (ps)
   * - hub registers' data pins
     - 1,839
     - 11,877 (8,685)
     - 8,300, 820, 2,757
     - 1,839
     - 1,476
     - 1,513
     - +49.1, -32.0
   * - hub registers toward the tiles
     - 1,565
     - 5,813 (2,826)
     - 3,439, 2,374, 0
     - 2,036
     - 269
     - 389
     - +77.5, +19.0
   * - tiles toward the hubs
     - (none)
     - 0
     -
     - 1,188
     - 5
     - 42
     - +76.0, +67.3
   * - u_center's own scan hops
     - 4,092
     - 4,618 (3,862)
     - 2,208, 2,131, 279
     - 4,117
     - 343
     - 1,497
     - +21.3, +6.8
   * - other scan hops
     - 593
     - 1,113 (694)
     - 610, 343, 160
     - 625
     - 187
     - 271
     - +26.1, +6.6
   * - memory inputs
     - 798
     - 1,676 (1,110)
     - 649 (53 more at placement), 942, 32
     - 1,482
     - 428
     - 569
     - +48.1, +10.1
   * - other paths from input ports
     - 305
     - 1,310 (788)
     - 1,228, 27, 55
     - 908
     - 300
     - 309
     - +62.9, +25.7
   * - the rest
     - 778
     - 1,548 (1,143)
     - 806, 544, 198
     - 927
     - 174
     - 301
     - +32.2, +11.4

.. list-table:: Tile, at FF
   :header-rows: 1

   * - class
     - chains
     - hold buffers (BUFx2)
     - inserted at clock tree, global route
     - ends read
     - ends failing without their buffers
     - below the 8 ps margin without them
     - median slack, with and without (ps)
   * - scan hops (Q to SI)
     - 3,344
     - 3,668 (2,961)
     - 3,281, 387
     - 3,344
     - 356
     - 2,630
     - +19.5, +5.5
   * - functional data pins
     - 717
     - 1,066 (814)
     - 933, 133
     - 744
     - 14
     - 269
     - +31.1, +11.1
   * - ahead of an inverter
     - 200
     - 251 (200)
     - 238, 13
     - 1,374
     - 13
     - 46
     - +32.6, +19.3
   * - the rest
     - 9
     - 9 (8)
     - 5, 4
     - 33
     - 0
     - 1
     - +53.7, +42.9

The classes differ from the first estimate of 1.1 (about 7,300 buffers
toward the tiles, 4,590 on u_center's hops, 1,108 and about 230 in the
tile), because the rules differ. Here a chain whose ends include a memory
counts as a memory input, and one from a hub register that passes a logic
gate before a tile counts with the rest. Read at SS, only 10 ends of the rest at
the top and 40 of the tile's inputs fail without their buffers where FF
passes, so FF is the corner that asks for the buffers.

Hub and tile clocks
-------------------

``clk_core`` drives two loads: ``eco_clock_delay68208``, the first of the
ECO's two delay buffers ahead of the register tree (32.1 ps at FF, early),
and ``clk_tile_root``, the trunk to the tiles. Below that the register tree
runs through 18 levels and reaches the top's flops at 341 to 398 ps early at
FF, and the trunk runs through 8 buffers to the tiles' pins, at 227 to 243
ps early and 258 to 276 ps late. Of the 2,036 ends read toward the tiles,
2,029 have their common point at ``clk_core`` and no CRPR credit. The other
7 are hub scan hops on the same nets. All 1,188 ends read from the
tiles part at ``clk_core``.

.. list-table:: Hub registers toward the tiles, samples (ps)
   :header-rows: 1

   * - launch
     - capture
     - common point
     - launch clock, early
     - capture clock, late
     - CRPR
     - slack
     - hold buffers
     - slack without them
   * - ``u_hub_1.t_q_data[67]/QN``
     - ``u_tile_5/q_data[3]``
     - ``clk_core``
     - 366.8
     - 261.2
     - 0
     - +79.0
     - 6 (68.5)
     - +10.5
   * - ``u_hub_2.t_q_data[230]/QN``
     - ``u_tile_11/q_data[38]``
     - ``clk_core``
     - 357.8
     - 276.3
     - 0
     - +57.7
     - 4 (46.4)
     - +11.2
   * - ``u_hub_2.t_q_data[116]/QN``
     - ``u_tile_9/q_data[52]``
     - ``clk_core``
     - 358.6
     - 275.6
     - 0
     - +52.9
     - 3 (45.1)
     - +7.8
   * - ``u_hub_3.t_q_data[238]/QN``
     - ``u_tile_15/q_data[46]``
     - ``clk_core``
     - 354.2
     - 269.0
     - 0
     - +72.2
     - 3 (50.1)
     - +22.1
   * - ``u_hub_2.t_q_data[159]/QN``
     - ``u_tile_10/q_data[31]``
     - ``clk_core``
     - 368.1
     - 272.9
     - 0
     - +55.0
     - 2 (30.2)
     - +24.8

.. list-table:: Tiles toward the hubs, samples (ps)
   :header-rows: 1

   * - launch
     - capture
     - common point
     - launch clock, early
     - capture clock, late
     - CRPR
     - slack
     - hold buffers
     - slack without them
   * - ``u_tile_0/part_data[124]``
     - ``u_hub_0.sum_data[130]/D``
     - ``clk_core``
     - 235.8
     - 432.2
     - 0
     - +54.5
     - 0
     - +54.5
   * - ``u_tile_8/out_data[116]``
     - ``u_hub_2.egr_lane[116]/D``
     - ``clk_core``
     - 240.0
     - 412.5
     - 0
     - +73.1
     - 5 (57.3)
     - +15.9
   * - ``u_tile_8/out_data[83]``
     - ``u_hub_2.egr_lane[83]/D``
     - ``clk_core``
     - 240.0
     - 407.7
     - 0
     - +76.0
     - 5 (57.2)
     - +18.8
   * - ``u_tile_8/part_data[128]``
     - ``u_hub_2.sum_data[134]/D``
     - ``clk_core``
     - 240.0
     - 415.8
     - 0
     - +84.3
     - 0
     - +84.3
   * - ``u_tile_8/part_data[38]``
     - ``u_hub_2.sum_data[39]/D``
     - ``clk_core``
     - 240.0
     - 409.5
     - 0
     - +102.8
     - 0
     - +102.8

The derate's share below ``clk_core`` is 43.8 ps (median) toward the tiles
and 34.9 ps from them. That much hold would come back with a common point
at the tap, less the spread of the trunk above it. In release_1, though, the
path toward a tile passes by +19.0 ps (median) without its buffers and fails
at 269 of 2,036 ends, and the path from a tile, whose launch carries the
tile's clock-to-output arc of 182 to 227 ps, passes by +67.3 ps and fails at
5 of 1,188. The 346 egress lane registers that tiles feed through the hubs'
input logic carry about 5 buffers each and pass by +16.4 ps (mean) without
them. The first sample reads:

.. code-block:: text

     11.62   11.62 ^ clk_core (in)
     17.45   29.07 ^ eco_clock_delay68208/Y (BUFx4_ASAP7_75t_L)
     ...           (the second delay buffer and 18 levels of the register tree)
      0.40  366.81 ^ u_hub_1.t_q_data[67]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     34.41  401.22 ^ u_hub_1.t_q_data[67]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
      6.66  407.88 v _078185_/Y (INVx1_ASAP7_75t_L)
     10.92  418.80 v hold54635/Y (BUFx2_ASAP7_75t_L)
     ...           (five more hold buffers, 57.6 ps)
      0.16  476.56 v u_tile_5/q_data[3] (tva_tile)
            476.56   data arrival time

      8.75    8.75 ^ clk_core (in)
     ...           (the trunk, 8 buffers)
     19.46  261.22 ^ u_tile_5/clk_core (tva_tile)
      8.00  269.22   clock uncertainty
      0.00  269.22   clock reconvergence pessimism
    128.37  397.59   library hold time
            397.59   data required time
             78.97   slack (MET)

Hub registers' data pins
------------------------

Of the 1,839 ends of this class, 978 are ingress lane registers fed from
``ing_tdata`` and 493 prefix lane registers fed from ``pfx_data``, each
through an input buffer and the lane's load mux. The hold bound of these
inputs (0 ps) counts from the early clock of the register nearest the mean
at FF, ``u_center.u_core.u_slots.g_entry[1].value[37]``, 363.7 ps behind a
clock gate, and the lane register captures on its late clock. No CRPR
applies between an input's reference register and the register that
captures, so the derate counts on the whole of both clock paths, about 50
ps on a lane register (``u_hub_1.ing_lane[57]``: 372.9 ps early, 423.1 ps
late). Without their buffers the ingress ends miss by 35.7 ps (mean), and
they carry 77.7 ps of buffers, 7.1 a path. The remaining ends are the
egress lanes from the tiles (346, above) and a few hub-internal paths.

.. list-table:: Hub registers' data pins, samples (ps)
   :header-rows: 1

   * - launch
     - capture
     - common point
     - launch clock, early
     - capture clock, late
     - CRPR
     - slack
     - hold buffers
     - slack without them
   * - ``ing_tdata[313]``
     - ``u_hub_1.ing_lane[57]/D``
     - none (input)
     - 363.7
     - 423.1
     - 0
     - +34.2
     - 8 (81.9)
     - -47.8
   * - ``ing_tdata[589]``
     - ``u_hub_2.ing_lane[77]/D``
     - none (input)
     - 363.7
     - 412.6
     - 0
     - +50.6
     - 8 (82.2)
     - -31.6
   * - ``pfx_data[451]``
     - ``u_hub_3.pfx_lane[67]/D``
     - none (input)
     - 363.7
     - 405.5
     - 0
     - +59.2
     - 7 (90.0)
     - -30.7
   * - ``u_tile_0/out_data[25]``
     - ``u_hub_0.egr_lane[25]/D``
     - ``clk_core``
     - 235.8
     - 423.5
     - 0
     - +74.1
     - 6 (63.6)
     - +10.6
   * - ``ing_tdata[936]``
     - ``u_hub_3.ing_lane[168]/D``
     - none (input)
     - 363.7
     - 414.1
     - 0
     - +25.7
     - 4 (52.0)
     - -26.3

The same mechanism carries the 1,310 buffers of the other input ports
(sampler, prefix and ingress bits that reach a gate before their register)
and part of the rest. A shorter register tree, not a shared tap, is what
shrinks it.

Scan hops at the top
--------------------

u_center's own hops part low in the tree: at a leaf (``clkbuf_leaf_3``,
1,180 ends) or a few levels above it, with 41.4 ps (median) of CRPR credit.
The derate's share below the common point is 10.9 ps (median), the
branches 61 and 73 ps. Without their buffers 343 of 4,117 ends fail, and
1,497 fall below the 5 ps margin. The other hops cross units (``u_tree`` to
the hubs and u_center, egress lanes to ingress lanes) and part higher, at
``clkbuf_9_3_0`` and the like, with branches of 92 and 108 ps (median), up
to 407 ps, and up to 41 ps of derate. Without their buffers 187 of 625 ends
fail.

.. list-table:: u_center's own scan hops, samples (ps)
   :header-rows: 1

   * - launch
     - capture
     - common point
     - launch clock, early
     - capture clock, late
     - CRPR
     - slack
     - hold buffers
     - slack without them
   * - ``u_lse.tree_3[23]/QN``
     - ``u_lse.max_fix_2[21]/SI``
     - ``clkbuf_11_3_0``
     - 360.7
     - 413.0
     - 36.7
     - +23.4
     - 2 (22.3)
     - +1.2
   * - ``u_egress.g_queue[0].entry[203]/QN``
     - ``u_egress.g_queue[1].entry[203]/SI``
     - ``clkbuf_leaf_3``
     - 363.9
     - 419.4
     - 41.4
     - +13.9
     - 1 (12.7)
     - +1.2
   * - ``u_prefix.g_entry[1].value[25]/QN``
     - ``u_merge.lse_in_pfx[10]/SI``
     - ``clkbuf_11_3_0``
     - 367.8
     - 414.9
     - 36.7
     - +20.5
     - 1 (13.4)
     - +7.1
   * - ``u_lse.log_4[8]/QN``
     - ``u_lse.negated_slope_3[8]/SI``
     - ``clkbuf_11_3_0``
     - 364.6
     - 411.9
     - 36.7
     - +27.5
     - 1 (15.0)
     - +12.4
   * - ``g_queue[1].u_queue.g_entry[13].value[7]/QN``
     - ``g_queue[1].u_queue.g_entry[14].value[24]/SI``
     - ``clkbuf_leaf_10``
     - 364.5
     - 419.2
     - 45.5
     - +24.1
     - 1 (13.7)
     - +10.4

.. list-table:: Other scan hops, samples (ps)
   :header-rows: 1

   * - launch
     - capture
     - common point
     - launch clock, early
     - capture clock, late
     - CRPR
     - slack
     - hold buffers
     - slack without them
   * - ``u_tree.beat_q[0]/QN``
     - ``u_hub_1.ing_lane[171]/SI``
     - ``clkbuf_9_3_0``
     - 362.9
     - 425.7
     - 31.7
     - +24.8
     - 3 (40.5)
     - -15.7
   * - ``u_tree.check_map_q[19]/QN``
     - ``u_center.u_core.g_queue[0].u_queue.g_entry[3].value[15]/SI``
     - ``clkbuf_11_4_0``
     - 359.1
     - 420.5
     - 36.5
     - +23.4
     - 2 (28.1)
     - -4.8
   * - ``u_acc_west.head_data[5]/QN``
     - ``u_acc_west.tail_data[29]/SI``
     - ``clkbuf_leaf_22``
     - 364.5
     - 420.1
     - 44.8
     - +15.8
     - 1 (11.9)
     - +3.9
   * - ``u_hub_2.sum_data[72]/QN``
     - ``u_hub_2.sum_data[21]/SI``
     - ``clkbuf_14_9_0``
     - 360.6
     - 415.7
     - 40.5
     - +35.7
     - 1 (17.2)
     - +18.6
   * - ``u_hub_1.egr_lane[28]/QN``
     - ``u_hub_1.ing_lane[240]/SI``
     - ``clkbuf_9_3_0``
     - 364.9
     - 417.3
     - 31.7
     - +20.3
     - 1 (14.2)
     - +6.0

The tile
--------

The tile's clock reaches its flops at 126 to 161 ps at FF, most of them
below a bank's clock gate. Its scan hops part at ``clkbuf_leaf_0``, the
leaf that drives the accumulator banks' gates (1,396 of 3,344 ends), or
higher, and many cross from one gated bank to another (``g_acc_bank[1]`` to
``g_acc_bank[0]``), with 12.9 ps (median) of derate below the common point.
Without their buffers 356 ends fail and 2,630 fall below the 8 ps margin,
so most of the tile's scan buffers answer the margin. The data class holds
339 of the tile's inputs (``q_data``, ``pfx_data``, ``op_*``), whose 20 ps
hold bound counts from the tile's reference register, and 405 paths between
registers. The inverter class is flops whose QN reaches a data pin through
an inverter, such as the input registers that load the node and prefix
banks. Both classes pass at FF without most of their buffers.

.. list-table:: Tile scan hops, samples (ps)
   :header-rows: 1

   * - launch
     - capture
     - common point
     - launch clock, early
     - capture clock, late
     - CRPR
     - slack
     - hold buffers
     - slack without them
   * - ``u_merge.lane_acc[19]/QN``
     - ``g_acc_bank[1].value[289]/SI``
     - ``clkbuf_leaf_0``
     - 135.9
     - 157.8
     - 7.6
     - +32.2
     - 1 (20.1)
     - +12.1
   * - ``u_merge.g_pfx_entry[5].slice[78]/QN``
     - ``u_merge.g_pfx_entry[6].slice[58]/SI``
     - ``clkbuf_2_1_0``
     - 133.8
     - 158.9
     - 7.0
     - +13.2
     - 1 (16.0)
     - -2.8
   * - ``g_acc_bank[1].value[471]/QN``
     - ``g_acc_bank[0].value[471]/SI``
     - ``clkbuf_leaf_0``
     - 140.9
     - 161.2
     - 7.6
     - +17.9
     - 1 (12.9)
     - +5.0
   * - ``g_acc_bank[1].value[212]/QN``
     - ``g_acc_bank[0].value[212]/SI``
     - ``clkbuf_leaf_0``
     - 138.1
     - 157.6
     - 7.6
     - +20.2
     - 1 (13.4)
     - +6.9
   * - ``g_acc_bank[1].value[657]/QN``
     - ``g_acc_bank[0].value[657]/SI``
     - ``clkbuf_leaf_0``
     - 139.2
     - 160.2
     - 7.6
     - +19.2
     - 1 (13.5)
     - +5.7

.. list-table:: Tile data pins, samples (ps)
   :header-rows: 1

   * - launch
     - capture
     - common point
     - launch clock, early
     - capture clock, late
     - CRPR
     - slack
     - hold buffers
     - slack without them
   * - ``pfx_data[57]``
     - ``pfx_data_q[57]/D``
     - none (input)
     - 136.0
     - 153.2
     - 0
     - +29.7
     - 2 (25.9)
     - +3.8
   * - ``pfx_data[15]``
     - ``pfx_data_q[15]/D``
     - none (input)
     - 136.0
     - 149.0
     - 0
     - +29.4
     - 2 (22.9)
     - +6.5
   * - ``u_merge.command_wacc[0]/QN``
     - ``u_merge.g_dim[1].u_dim.product_low_1[2]/D``
     - ``clkbuf_3_0__f``
     - 136.0
     - 151.7
     - 9.0
     - +54.8
     - 1 (16.0)
     - +38.8
   * - ``q_data[29]``
     - ``q_data_q[29]/D``
     - none (input)
     - 136.0
     - 147.9
     - 0
     - +28.3
     - 1 (17.1)
     - +11.2
   * - ``op_valid``
     - ``op_valid_q/D``
     - none (input)
     - 136.0
     - 149.5
     - 0
     - +32.6
     - 1 (13.5)
     - +19.1

.. list-table:: Tile buffers ahead of an inverter, samples (ps)
   :header-rows: 1

   * - launch
     - capture
     - common point
     - launch clock, early
     - capture clock, late
     - CRPR
     - slack
     - hold buffers
     - slack without them
   * - ``q_data_q[44]/QN``
     - ``g_q_bank[0].g_q_node[0].slice[44]/D``
     - ``clkbuf_1_0__f``
     - 129.7
     - 158.6
     - 4.3
     - +33.4
     - 2 (20.7)
     - +12.7
   * - ``mrg_valid_q/QN``
     - ``u_merge.read_step[1]/D``
     - ``clkbuf_1_0__f``
     - 132.5
     - 149.4
     - 4.3
     - +42.4
     - 1 (12.0)
     - +30.4
   * - ``pfx_data_q[11]/QN``
     - ``u_merge.g_pfx_entry[4].slice[11]/D``
     - ``clkbuf_2_1_0``
     - 130.6
     - 157.4
     - 7.0
     - +25.5
     - 1 (11.6)
     - +13.9
   * - ``pfx_data_q[62]/QN``
     - ``u_merge.g_pfx_entry[4].slice[62]/D``
     - ``clkbuf_2_1_0``
     - 129.9
     - 156.2
     - 7.0
     - +30.4
     - 1 (12.6)
     - +17.9
   * - ``pfx_data_q[69]/QN``
     - ``u_merge.g_pfx_entry[6].slice[69]/D``
     - ``clkbuf_2_1_0``
     - 133.2
     - 158.2
     - 7.0
     - +29.6
     - 1 (11.6)
     - +18.0

Why so many buffers pass without need
-------------------------------------

Most buffers at both levels come from the clock tree stage, which repairs
hold on the placement estimate: 17,240 of the top's and 4,457 of the
tile's. To see what that repair saw, we ran a copy of the top's clock tree
script, with a reading before and after its hold repair, on release_1's
placed database. It gave the same 16,248 hold buffers as release_1, and
eight ends read as follows (margin 0 ps, worst of SS and FF):

.. list-table:: Clock tree stage of release_1, before and after its hold repair (ps)
   :header-rows: 1

   * - end
     - before
     - after
     - hold buffers after
   * - ``u_tile_5/q_data[3]``
     - -7.3
     - +24.3
     - 3
   * - ``u_tile_0/q_data[15]``
     - -6.3
     - +27.2
     - 3
   * - ``u_tile_10/q_data[31]``
     - +8.9
     - +34.8
     - 2
   * - ``u_tile_15/q_data[46]``
     - +16.7
     - +16.7
     - 0
   * - ``u_tile_11/q_data[38]``
     - +31.0
     - +31.0
     - 4, from the setup repair before it
   * - ``u_tile_9/q_data[52]``
     - +33.1
     - +33.1
     - 3, from the setup repair before it
   * - ``u_hub_1.ing_lane[57]/D``
     - -78.2
     - +35.2
     - 8
   * - ``u_lse.max_fix_2[21]/SI``
     - +3.3
     - +15.8
     - 1

The repair ends 24 to 35 ps past the margin that it is given, and it pads
ends that already meet it (``u_tile_10/q_data[31]`` at +8.9 ps took two
buffers). The setup repair ahead of it also adds hold buffers (1,124 here),
on paths that later read +31 ps. The later stages then add to what is
left: 7,181 buffers at global route, 3,481 in the ECO. The count of hold
buffers therefore measures the repair as much as the clocks, and 1.1 needs
both the structural fixes and a repair that stops at its margin.

The clock report's new section
------------------------------

``make top-final-clocks`` now reports, at FF, eight hub-to-tile and eight
tile-to-hub paths fixed by pin name, with the common point, each clock's
latency below it and the derate's share. On release_1's final top it reads
(the "before" of the clock tree's rework):

.. code-block:: text

   hub to tile                              end                                  common point                launch  branch capture  branch  derate   slack
   u_hub_0.t_q_data[15]$_DFF_P_/QN          u_tile_0/q_data[15]                  clk_core                     381.6   381.6   267.8   267.8    42.6    96.8
   u_hub_3.t_q_data[15]$_DFF_P_/QN          u_tile_12/q_data[15]                 clk_core                     348.8   348.8   265.8   265.8    39.4    49.8
   tile to hub                              end                                  common point                launch  branch capture  branch  derate   slack
   u_tile_1/out_data[15]                    u_hub_0.egr_lane[15]$_DFF_P_/D       clk_core                     237.9   237.9   425.4   425.4    42.0   120.8
   u_tile_6/part_data[15]                   u_hub_1.sum_data[15]$_DFF_P_/D       clk_core                     228.0   228.0   428.4   428.4    40.9    95.7

All 16 part at ``clk_core``. Toward the tiles the launch is 348.8 to
381.6 ps and the capture 257.9 to 276.3 ps. From the tiles the launch is
228.0 to 242.6 ps and the capture 404.2 to 432.6 ps. The derate takes 39.4
to 42.6 ps of hold in both directions, and the slack is 49.8 to 132.7 ps.

Not read
--------

- The shift mode and TT. SS was read only for the class counts above.
- Slack without the buffers is not timed again: the driver's load changes
  without them, and another path to the same end may then be the worst.
- The flat timing of the top with its tiles. Each tile was read alone.
- Why the hold repair overshoots its margin. We read only its result on
  eight ends, and the setup repair's hold buffers were not traced further.
- The memory inputs, the other input ports and the rest at the top are
  sampled in the script's output but not discussed here.
