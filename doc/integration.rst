Lacombe-TVA integration notes
=============================

Lacombe-TVA is delivered as one hard macro in ASAP7, a strip of 1,262.604 x
180.372 um that is placed between the matrix engine on its north edge and the
KV-cache array on its south edge. It contains 16 hardened tiles and a top level
with 12 SRAM macros, and it is closed at 943 ps at SS (0.63 V, 100 C). The ports
and their protocols are defined in the Lacombe-TVA interface specification.
This page gives what the chip needs to place, clock, time, test and power the
macro, and what is still open.

Pins
----

Signal pins lie on the north, south and west edges. The east edge has none.
The counts are those of the committed LEF view.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - pins
     - count
     - place
   * - north
     - M5
     - ``ing_tdata`` lane m (``ing_tdata[256m+255:256m]``)
     - 1,024
     - over the west two thirds of hub m's column and its two pin channels
   * - north
     - M5
     - ``egr_tdata``, and the valid, ready, tuser and tlast of ``ing_`` and
       ``egr_``
     - 583
     - over the center column
   * - south
     - M5
     - ``pfx_data`` lane m (``pfx_data[128m+127:128m]``)
     - 512
     - under hub m's column and its two pin channels
   * - south
     - M5
     - ``pfx_valid``, ``pfx_ready``, ``pfx_user``, ``pfx_last``
     - 51
     - under the center column
   * - south
     - M5
     - ``clk_core``, ``rst_core_n``
     - 2
     - middle of the edge, ``rst_core_n`` 2 um east of ``clk_core``
   * - west
     - M4
     - ``cfg_``, ``smp_tgt_``, ``smp_acc_``, ``scan_``, ``clk_cfg``,
       ``rst_cfg_n``
     - 232
     - along the edge, each interface kept together

Every signal pin stands where release 1.0's abstract has it. The committed pin
tables ``flow/tva_top/pins.csv`` (2,404 pins) and ``flow/tva_tile/pins.csv``
(649) give each pin's direction, layer, lower left corner and size; they were
generated once from 1.0's LEF views (commit 5214812) by ``scripts/pins.py``
(``make pin-tables``). The top's floorplan places every pin from its table
(``flow/tva_top/pins.tcl``), whose regions and groups above stay the design
and are checked against the placed pins. The tile's pins are placed by the
pin placer against its edge, and its table is only checked against.
``make check-targets`` compares each level's final DEF, the LEF that
``make views`` writes and the committed LEF with the table, names, layers and
rectangles exact to the database unit, so a pin that moves fails the
project's steps. The LEF view (``views/tva_top.lef``) and the tables agree.

The committed views are those of release 1.2 (layouts
tile_route_3 and top_route_11). Both LEF views are byte for byte equal to
1.0's: the same pins, outline, obstructions and supply pins. A chip that
placed and routed to 1.0's abstract takes 1.2 as a drop-in. What differs from
1.0's views is the timing and the layout behind the pins: the Liberty views of
both levels (new arcs and values at each corner, from the new layouts, within
1.0 ps of the sign-off timer, run record_1_3), and the GDS, netlists and SPEF
of the build. Release 1.1's candidate top of top_route_9 had moved 1,886 of
the pins, because the pin placer read the synthesized netlist; that layout was
replaced and its views were never released.

Note that egress and prefix beats are not in row order. Beat b of lane m carries
dims 32m+8b to 32m+8b+7, so dim 45 travels in beat 1, lane 1, bits [223:208]. A
neighbour that packs or unpacks in row order misplaces 96 of the 128 dims. Q, K
and V rows on the ingress are in plain row order. The interface specification
(section Lane order) defines the order, and the model's packers
(``model/tva_model.py``) are the reference.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - period, functional
     - period, scan shift
     - registers
   * - ``clk_core``
     - south, M5
     - 943 ps
     - 5 ns
     - tiles, hubs, center, tree unit, memories, sampler links
   * - ``clk_cfg``
     - west, M4
     - 1,886 ps
     - 5 ns
     - AXI4-Lite slave and configuration registers

``clk_cfg`` must be divided from ``clk_core`` outside the block and delivered
in phase with it, with its rising edges on every second rising edge of
``clk_core`` at the block's pins. Paths between the two clocks are timed, not
synchronized. In scan shift both clocks run at 5 ns in phase. The uncertainty
is 28 ps for setup and 8 ps for hold in both modes.

``clk_cfg`` may reach its pin up to 20 ps before or after ``clk_core`` reaches
its own, at every corner and in both modes. The paths between the two clocks
start and end inside the macro, so the Liberty views cannot show them to the
chip's timer, and the block's own sign-off holds them to this tolerance
instead. Each mode's constraints add 20 ps to the uncertainty of every path
from one clock to the other (48 ps for setup and 28 ps for hold). With the
whole 20 ps used, these paths keep the slack below on the final layout (run
record_1_2, timed flat with the sign-off constraints, registers to registers).

.. list-table::
   :header-rows: 1

   * - paths
     - setup, SS
     - hold, SS
     - setup, FF
     - hold, FF
   * - ``clk_cfg`` to ``clk_core``
     - +130.3 ps
     - +146.3 ps
     - +488.5 ps
     - +31.7 ps
   * - ``clk_core`` to ``clk_cfg``
     - +348.3 ps
     - +2.3 ps
     - +522.4 ps
     - +11.5 ps

A late ``clk_cfg`` takes from the hold of the paths into ``clk_cfg`` and the
setup of the paths out of it, and an early one from the other two. Counting
the 20 ps, this layout's paths would first miss with ``clk_cfg`` 22.3 ps late
at SS or 31.5 ps late at FF (hold of the status and counter registers into
the read data register), or 166.3 ps early at SS or 51.7 ps early at FF (hold
of ``in_reset_q`` into the command detection). The scan shift mode has the
same hold figures and far more setup slack. Only the 20 ps is a requirement
that sign-off holds.

Resets
------

Both resets are active low and asserted asynchronously. Each is released
through a synchronizer in its own domain inside the block, so the chip needs no
synchronizer of its own.

.. list-table::
   :header-rows: 1

   * - reset
     - pin
     - minimum length
     - effect of this reset alone
   * - ``rst_core_n``
     - south, M5
     - 16 ``clk_core`` cycles
     - Heads and trees in flight are dropped, the tree store is emptied and
       the status bits and counters are cleared. ``ing_tready``,
       ``pfx_ready``, ``smp_tgt_ready``, ``egr_tvalid`` and ``smp_acc_valid``
       fall within 5 cycles of the assertion and stay low until 6 cycles
       after the release. The AXI4-Lite port keeps running and holds command
       writes until the core is out of reset.
   * - ``rst_cfg_n``
     - west, M4
     - 8 ``clk_cfg`` cycles
     - The configuration registers return to their reset values and an
       AXI4-Lite transaction in progress ends without a response. The core
       keeps running, and a head in flight keeps the configuration that it
       copied at its start.

No port accepts a transfer while the logic behind it is in reset, and the first
transfer may come in the first cycle in which the port's ready is high again. A
reset of either domain alone never issues a configuration command. In scan mode
the synchronizers are bypassed and the reset pins reach the logic directly, so
the tester must hold them still while it shifts.

Port timing
-----------

Each port is registered at the boundary, and its budget is set in the top's
constraints for both modes (the SDC views). An input delay is the time that the
neighbour takes after the clock, and an output delay the time that it needs
before the next clock. Both count from the mean clock arrival at the top's own
registers, not from the clock pin. The sign-off's ``at_mean_arrival`` procedure
finds that mean and leaves out the registers inside the tiles. The sign-off
holds each port register within 47.15 ps (5% of the period) of the mean.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - clock
     - input delay, max
     - output delay, max
   * - ingress and egress streams (north)
     - ``ing_*``, ``egr_*``
     - ``clk_core``
     - 330 ps
     - 330 ps
   * - prefix partials (south)
     - ``pfx_*``
     - ``clk_core``
     - 380 ps
     - 380 ps
   * - sampler (west)
     - ``smp_*``
     - ``clk_core``
     - 500 ps
     - 500 ps
   * - scan chains 0 to 21 (west)
     - ``scan_in[21:0]``, ``scan_out[21:0]``
     - ``clk_core``
     - 500 ps
     - 500 ps
   * - scan chains 22 and 23 (west)
     - ``scan_in[23:22]``, ``scan_out[23:22]``
     - ``clk_cfg``
     - 500 ps
     - 500 ps
   * - scan enable, shift mode only (west)
     - ``scan_en``
     - ``clk_core``
     - 500 ps
     -
   * - AXI4-Lite (west)
     - ``cfg_*``
     - ``clk_cfg``
     - 940 ps
     - 940 ps

The minimum input and output delays are 0 ps. Inputs are driven by a
BUFx4_ASAP7_75t_L and outputs are loaded with 5 fF. On-chip variation is
a 5% derate on cells and wires, and 10% on the memories, which have a typical
view only.

``scan_mode`` is held at 0 in the functional mode and at 1 in the shift mode,
and is never timed. ``scan_en`` is held at 0 in the functional mode. In the
shift mode it is timed to all scan flops and clock gates at the 5 ns shift
period, on the 500 ps budget of the scan pins. The reset pins reach only the
clear pins of their synchronizers, so each has a maximum delay of one
``clk_core`` period (943 ps, 5 ns in shift) from the pin, with the clock
latency ignored and no hold check.

Scan
----

The macro has full scan in 24 chains, whose ``scan_in`` and ``scan_out`` pins
lie on the west edge. A chain shifts with ``scan_en`` = 1 and ``scan_mode`` = 1.
The clock gates take ``scan_en`` on their test input, so all of them are open
while the chains shift. Each chain begins and ends at a flop of its own beside
its pins, on the chain's clock.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - contents
     - length
   * - 0 to 7
     - ``clk_core``
     - tile N's four chains, joined, for chain N
     - the tile's four chains and 2 end flops
   * - 8 to 15
     - ``clk_core``
     - as above, with a relay flop halfway on each long hop to and from the
       tile
     - the tile's four chains and 4 flops
   * - 16 to 21
     - ``clk_core``
     - the top's own flops
     - at most 4,000 flops
   * - 22, 23
     - ``clk_cfg``
     - the top's own flops
     - at most 4,000 flops

The longest chain of the top's own flops held 2,255 flops in run top_place_14.
The exact length and inversions of each chain of a final netlist are traced
by ``make check-scan LEVEL=tva_top NETLIST=build/tva_top/6_final.v
TILE_NETLIST=build/tva_tile/6_final.v``, which then shifts a pattern through
all chains at once in the simulator. All 24 chains shifted in that check in run
top_route_3.

Power
-----

The macro's supply pins are its M9 straps of VDD and VSS, 2.0 um wide every
10.8 um a net, which run along the height of the strip. M8 straps of 1.6 um
every 5.4 um a net lie below them over the whole strip and join the tiles' own
M5 straps and, through M5 straps, the memories' M4 supply pins. Top signals are
routed on M2 to M7 and the tiles use M1 to M5.

The static IR drop is measured with the supplies fed at a modelled micro-bump
array on M9. It has 16 um pads in columns 37.8 um apart, which alternate
between VDD (17 columns) and VSS (16), in four rows at y = 22.5, 67.5, 112.5
and 157.5 um. Each pad feeds the two M9 straps of its rail below it, at its
middle and a third of the pad above and below, which gives 408 feed points on
VDD and 384 on VSS. ``flow/tva_top/bumps.py`` derives the points from the final
DEF, and they stand in the ``[power]`` table of the top's sign-off
configuration (``signoff/tva_top.toml``). The drop figures hold for these feed
points only.

The drops of the two levels add, so the 3% allowed a rail is split 0.5% to the
tile and 2.5% to the top. Each of the 12 memories is counted at 2.5 mW.

.. list-table::
   :header-rows: 1

   * - level
     - limit a rail
     - measured
     - run
   * - tile
     - 0.5%
     - 0.155%
     - tile_signoff_3, release_1
   * - top
     - 2.5%
     - 11.733% on VDD (82.1 mV, at the tree unit's bitmap memory), neither
       rail within its limit
     - top_signoff_2
   * - top, measured again
     - 2.5%
     - 1.27% on VDD (8.9 mV) and 2.20% on VSS (15.4 mV, at the tree unit's
       descriptor memory)
     - top_signoff_4
   * - top, released layout
     - 2.5%
     - 1.43% on VDD (10 mV) and 2.19% on VSS (15.4 mV, at the tree unit's
       descriptor memory); the tile 0.150% and 0.155%
     - release_1

The first top figure was measured on the layout of top_route_3, against the
limit of 2.0% that applied then. The grid has changed since, as the M9 straps
were widened to 2.0 um and the memories of the center column got M5 straps
every 0.54 um, which top_signoff_4 measured on the closing layout.

Views
-----

The hard macro is delivered as the top's views, in which each tile is a block
timed by the tile's own views. Both levels' views are written from their final
routed databases (``build/LEVEL/6_final.odb``) by ``make views``, which
rebuilds them all and copies the LEF and Liberty views to ``views/``, where
they are committed. ``make tile-views`` and ``make top-views`` rebuild one
level's views under ``build/LEVEL/views/``.

.. list-table::
   :header-rows: 1

   * - view
     - tile
     - top
     - rebuilt by
   * - LEF abstract
     - ``views/tva_tile.lef``
     - ``views/tva_top.lef``
     - ``make views``
   * - Liberty, SS (0.63 V, 100 C), TT (0.70 V, 25 C), FF (0.77 V, 0 C)
     - ``views/tva_tile_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - ``views/tva_top_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - ``make views``
   * - GDS
     - ``build/tva_tile/views/tva_tile.gds``
     - ``build/tva_top/views/tva_top.gds``
     - ``make tile-views``, ``make top-views``
   * - netlist
     - ``build/tva_tile/views/tva_tile.v``
     - ``build/tva_top/views/tva_top.v``
     - ``make tile-views``, ``make top-views``
   * - SPEF, one a corner
     - ``build/tva_tile/views/tva_tile_ss.spef``, ``_tt``, ``_ff``
     - ``build/tva_top/views/tva_top_ss.spef``, ``_tt``, ``_ff``
     - ``make tile-views``, ``make top-views``
   * - SDC, one a mode
     - ``build/tva_tile/views/tva_tile_func.sdc``, ``_shift``
     - ``build/tva_top/views/tva_top_func.sdc``, ``_shift``
     - ``make tile-views``, ``make top-views``

Each Liberty view is written in a session that loads its corner alone, from
the functional constraints without the port driver, on the extracted
parasitics. Case analysis in those constraints holds ``scan_en`` and
``scan_mode`` at 0, so these two pins and the unread inputs carry no arcs.
The setup and hold arcs contain the 5% derates of our constraints, while the
clock-to-output arcs do not, so the chip's own derates must be applied to the
macro's delays. Every clock-to-output arc comes twice, the latest in a plain
group and the earliest in a group with an ``sdf_cond``, which a timer reads as
two arcs between the same pins. Each reset pin has a setup arc against its clock, which stands
for the recovery at the synchronizers' clear pins, and no hold arc, because
our constraints make the reset's hold a false path. The kit's extraction rules
have one corner, so the three SPEF files hold the same parasitics. Every
Liberty view agrees with the sign-off timer's reading of its routed level
within 2 ps at every port, which ``make views`` checks before it copies the
views (see Lacombe-TVA sign-off, section Views against the layout).

Open items
----------

Both levels are signed off: release 1.0 is commit 5214812, whose release run
(release_1) gave SIGNOFF PASS at the tile and at the top in release mode, with
nothing open (Lacombe-TVA release notes). The committed views are those of the
released layouts: the release run rebuilt them and found them unchanged
(02aaf8f), 6 of 6 view checks within 1.1 ps of the sign-off timer. At the top,
setup is +15.4 ps at SS and hold +5.8 ps at FF, the port registers lie within
31.3 ps of the mean (47.15 ps allowed), and clock slew at registers is 36.7 ps
at TT. What stays open for integration is listed in the release note's known
limits, chiefly the memories' typical-only timing, so that paths through
them are estimates. The views' clock-to-output arcs carry no derate (section
Views), so the chip applies its own.

The committed views are now those of release 1.2
(tile_route_3, top_route_11), which mends three RTL faults of 1.0 and 1.1
(Lacombe-TVA release notes, section Release 1.2). Its recorded whole
sign-off, record_1_3, passed at both levels with every step from a clean
clone of commit c0c5b18 and rebuilt these views unchanged (6 of 6 view checks within 1.0 ps). At the
top setup is +6.6 ps at SS and hold +0.9 ps at FF, the port registers lie
within 31.1 ps of the mean, and clock slew at registers is 34.6 ps at TT.
1.2 is signed off but not yet released in release mode, so 1.0 (commit
5214812) stays the released version. 1.1 was never released.

``close_step`` applies to the step whose tree is stored when the command
takes effect (Lacombe-TVA interface specification, sections Sampler ports and
Where requests meet). Once the next tree has been stored, a close closes the
new step. A host that writes the command only for a step whose targets it
will not send never meets that case, because without targets the step forms
no path and the next tree waits for the close.

The pins of the committed LEF moved last with top_route_7, before release
1.0, when the channels between groups 0 and 1 and between groups 2 and 3 were
widened to 7.276 um for repeater rows: lanes 1 and 2 shifted by about 2.6 um
toward the center column, and the west edge's pins were placed again. Since
1.0 they are held by the pin tables.
