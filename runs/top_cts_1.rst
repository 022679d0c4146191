top_cts_1: the top's clock trees on the routed tile's views
==========================================================

The top starts from the placement of top_place_14 and the views of the routed
tile. ``flow/tva_top/clock.tcl`` builds four things in this order. The memories'
clock pins and the tiles' clock pins come off ``clk_core`` first, and the router
builds the register trees of ``clk_core`` and ``clk_cfg`` (BUFx16f root,
BUFx4 to BUFx12f, 30 ps skew bound, M6 clock wire model). A trunk of BUFx16f
then runs from the clock pin up to the channel between the tile rows, splits
west and east, splits again halfway between the two hubs of each side and ends
in one tap per hub column, which drives the clock pins of its four tiles. Every
tap sits behind seven buffers, and the taps land within 8 ps of each other, so
none needed a delay buffer.

The tile's flops are clocked its insertion delay after its pin. The script
reads that from the slow view (264.3 ps at 20 ps of slew) and compares the mean
arrival at the tiles' flops with the mean at the top's flops. The side that
comes early gets BUFx4 delay buffers at its root, where the path is shared by
all registers below it. Here the tiles came late, so five buffers went ahead of
the register tree. ``clk_cfg`` is divided from ``clk_core`` outside the block,
so its registers got 20 buffers at their root to meet ``clk_core``'s mean.
Each memory clock is then hung on the input net of the leaf buffer nearest to
it among those that clock the flops starting its shortest input paths. It
arrives one buffer ahead of those flops, 4 to 44 um from the leaf.

::

   [INFO CTS-0901]  Latency 427.8 - 438.1 ps, skew 10.4 ps, largest slew at a register 32.6 ps, wire 22337 um
   clock: 0 buffers on clk_tap_delay_0, mean 323.4 ps against 328.4 ps
   clock: top flops 458.2 ps, tile flops 590.8 ps at SS, tile insertion 264.3 ps
   clock: 5 buffers on clk_core_delay, mean 585.6 ps against 590.8 ps
   clock: 20 buffers on clk_cfg_delay, mean 577.9 ps against 589.4 ps

Arrivals after the repairs (``make top-clocks``, one corner a session, late
and early derates, ps):

.. list-table::
   :header-rows: 1

   * - group
     - SS late min / mean / max
     - FF late min / mean / max
   * - top flops, ``clk_core`` (13,578)
     - 580.4 / 590.0 / 645.5
     - 352.4 / 361.9 / 400.4
   * - top flops, ``clk_cfg`` (62)
     - 586.0 / 586.4 / 587.6
     - 340.8 / 341.3 / 342.6
   * - tile clock pins (16)
     - 317.1 / 324.2 / 331.3
     - 211.4 / 217.3 / 223.2
   * - tile flops, pin plus insertion
     - 581.3 / 588.5 / 595.6
     - 370.7 / 376.6 / 382.5
   * - memory clock pins (13)
     - 557.3 / 575.7 / 591.9
     - 341.0 / 356.7 / 371.9

At SS the tiles' flops fall 1.5 ps behind the top's mean and ``clk_cfg`` 3.6 ps
ahead. At FF the delay buffers scale less than the tree, so the tiles fall
14.7 ps behind and ``clk_cfg`` 20.6 ps ahead. The early reading of the top's
flops spreads from 508.0 to 566.5 ps at SS.

The builder's own tree to the tiles had come out nine levels deep at 322 ps.
The trunk reaches them in 324 ps too, because each BUFx16f stage of about
100 um takes 35 to 45 ps on M6, so its gain is a fixed and symmetric
structure, not speed. Before the trunk, a first pass left the tiles and the
memories to the builder's macro tree. It balanced the tiles against the
registers with chains of BUFx4 low in the register tree, 22 levels deep, and
started the repair at -370 ps. A memory hung by the most common flop instead
of the nearest landed on a leaf 400 um away and slowed every flop under it.

Setup was repaired for 302 s and hold for 7 s, both corners loaded. The hold
repair stopped at its default share of buffers in the first pass and now may
use 40 %, because every input port needs about a tenth of the tree's latency
of hold delay: the port's reference takes the early derate and its register
the late one, with no common path credited between them. It inserted 24,699
hold buffers. The stage took 5 min 55 s on 6 threads.

.. list-table::
   :header-rows: 1

   * - figure
     - placed (top_place_14)
     - after the trees
   * - WNS SS (ps)
     - -43.2
     - -47.5
   * - TNS SS (ns)
     - -1.03
     - -1.03
   * - hold SS (ps)
     - -34.0 (ideal clocks)
     - +17.3
   * - setup / hold FF (ps)
     - not read
     - +174.4 / +0.4
   * - instances
     - 113,157
     - 128,581
   * - utilization (%)
     - 76.3
     - 76.7

These slacks are by the Liberty tables on placement estimates, as sign-off
times the top, after the change of ``timing_by_tables`` described in
top_route_1. The stage's own summary was written before that change, with the
router's crosstalk allowance, and reads -189.6 ps, -61.3 ns and +0.2 ps of hold
at SS and -14.3 ps of hold at FF.

The check of the summary fails, because after the tree the constraints leave
52 input ports unconstrained: these ports drive nothing (``cfg_wdata[31:2]``,
the low address and ``prot`` bits, ``pfx_last``, ``pfx_user[47]``, seven
``smp_tgt_data`` bits). With ideal clocks they pass, and with the tree's
reference pins on their input delays the timer lists them. No memory or tile
pin is unclocked.
