top_route_11: the top of the mended RTL, with clk_cfg held to 20 ps
===================================================================

This layout carries three RTL mends and one constraint change. The target
gate now decides ``close_step`` against the words taken at the pins, tree
packets end at tlast, at their eighth beat or before a first beat, and the
paths between ``clk_cfg`` and ``clk_core`` carry 20 ps more uncertainty for the
phase that the chip may leave between the two clocks. The tile's RTL did not
change, and its rebuild on this machine gave tile_route_3's DEF exactly (MD5
8815d9da...). Both passes were built from a clean build folder at 8 threads, in
the working checkout.

First pass
----------

Synthesis gave 60,649 cells (60,391 before). The layout closed its timing in
the flow (SS setup +6.3 ps, FF hold +1.0 ps), but the final report stopped on
274 pins over the slew limit, all on one net::

    rebuffer15440/A                       320.00  462.60 -142.60 (VIOLATED)
    u_center.u_core.input_data_q[266]$_DFF_P_/SE  320.00  462.37 -142.37 (VIOLATED)

The placement's repairs had left one scan enable net in the center with 273
SE pins behind a CKINVDCx20. The other nets that they build stay at about 64
loads. The repair at global route could only put a BUFx12f ahead of the whole
net, and the ECO a second one, and at 273 pins (287 fF of pins alone against
the BUFx12f's limit of 368.6 fF) no single driver meets 320 ps.

Second pass
-----------

Before the first global route, nets with more than 128 loads are now split
by location, halving each part along its longer side until it has at most
64, and each part gets a BUFx4 of its own. Three nets were split (273 loads
into 8 parts, 144 and 131 into 4 each).

.. list-table::
   :header-rows: 1

   * - figure
     - top_route_10
     - top_route_11
   * - global route, end (setup, hold; ps, routes' estimate)
     - -4.9, -11.9
     - -108.3, -17.4
   * - ECO, before (SS setup, SS hold, FF hold; ps)
     - +21.3, -28.3, -9.3
     - -0.8, -40.6, -25.9
   * - ECO
     - 55 cells, 100 nets
     - 523 cells new, moved or resized, 837 nets; 310 ends mended with 515
       buffers
   * - flow, final (SS setup, hold; ps)
     - +21.3, +1.1
     - +6.5, +1.0
   * - electrical misses in the final report
     - 0
     - 0
   * - hold buffers (aim at most 9,318)
     - 8,771 (821.3 um2)
     - 8,549 (718.3 um2; 5,227 BUFx2, 3,239 BUFx4)
   * - SLVT share
     - 5.1%
     - 5.9%

Sign-off's checks on this build (``--only`` with an output folder of its own)
passed placement, electrical, slack, power, clocks and sdc. Its figures: cell
area 11,848 um2, the top's own power 110.24 mW at TT (110.88 before), setup
+6.6 ps and hold +0.9 ps. With the tile's 5.0725 mW counted 16 times the
macro comes to about 191.4 mW against the 192.5 mW goal. ``make views`` passed
6 of 6 view checks within 1.0 ps, and both LEF views are unchanged, so every
pin is still 1.0's.

The ECO's ends before it were of two kinds. The crossings into
``u_cfg.rdata_q`` and the write readies missed hold by up to 28.8 ps at SS,
because their bound is now 20 ps tighter and the routes' estimate read them
close to it. Hub 1's ingress lanes into the tree unit's beat register, and
one scan hop from hub 1 into the center, missed by 22 to 26 ps at FF and
40.6 ps at SS, because the tree unit's registers clocked 62 ps after hub 1's
lanes once extracted. The mender took all of them.

Crossings
---------

Timed flat with the sign-off constraints, registers to registers, one corner
and mode a session (a scratch script of the sta timer, not sign-off's check),
the paths between the two clocks keep this slack with the whole 20 ps used:

.. list-table::
   :header-rows: 1

   * - paths
     - setup, SS
     - hold, SS
     - setup, FF
     - hold, FF
   * - ``clk_cfg`` to ``clk_core``
     - +130.3
     - +146.3
     - +488.5
     - +31.7
   * - ``clk_core`` to ``clk_cfg``
     - +348.3
     - +2.3
     - +522.4
     - +11.5

The shift mode gives the same hold figures. The worst hold at SS is
``u_center.u_io.u_status.g_counter[0].value[22]`` into ``u_cfg.rdata_q[22]``.

Left as it is
-------------

- The ECO grew from 55 to 523 cells. Most of it is hub 1's lanes into the
  tree unit, whose clock came 62 ps later than the lanes' once extracted,
  where the routes' estimate had them close enough for the repair at global
  route. Why the tree unit's leaf moved against hub 1's was not read.
- Setup at SS fell from +21.3 to +6.5 ps, on the log-sum-exp unit of the
  center and on the tiles' partials into hub 2, not on the changed logic.
