Lacombe-TVA integration notes
=============================

These notes are for the team that places Lacombe-TVA between the matrix engine
and the KV-cache array. The interface specification defines every port and
rule. Here we collect what a neighbour most often gets wrong, and what the
hard macro does and does not deliver yet.

Lane order of egress and prefix data
------------------------------------

Egress and prefix beats are not in row order. Beat b of lane m carries dims
32m+8b to 32m+8b+7, so dim 45 travels in beat 1, lane 1, bits [223:208]. A
neighbour that packs or unpacks in row order misplaces 96 of the 128 dims.
Q, K and V rows on the ingress are in plain row order (dim d in bits
[8d+7:8d]). The model's packers (``model/tva_model.py``) are the reference.

Clocks and resets
-----------------

``clk_cfg`` must be divided from ``clk_core`` with its rising edges on every
second ``clk_core`` rising edge at the block's pins, because the paths between
the two clocks are timed, not synchronized. Each reset is asserted
asynchronously and must be held for its minimum length: 16 ``clk_core``
cycles for ``rst_core_n`` and 8 ``clk_cfg`` cycles for ``rst_cfg_n``. The
ready outputs stay low while the logic behind them is in reset and rise again
6 cycles after the release.

Stream rules that need care
---------------------------

- Head numbers must advance from one head to the next within a step and across
  steps. Prefix partials are paired by head distance modulo 256, so a reused
  number looks like an old head and its partials are dropped.
- Every prefix partial of a head should be sent, in node order. A lost partial
  of a head's last node is found only when a later partial arrives, so the
  head waits until then.
- The next tree packet is held at the ingress until the open step's heads have
  left and its path has been returned, or until ``close_step`` is written.
  Targets of the next step must not be sent before their tree packet has been
  taken. The sampler port holds them (``smp_tgt_ready`` low) while no tree
  waits for targets.
- The accepted path arrives as three words on ``smp_acc_data``, and the
  acceptance takes one target every three cycles.
- ``CONFIG`` takes effect at the first beat of the next head.

Port budgets
------------

Inputs and outputs are registered at the boundary. The budgets of the
specification are met from the mean clock arrival at the port registers:
330 ps north (``ing_``, ``egr_``), 380 ps south (``pfx_``), 500 ps west
(``smp_``, ``scan_``) and 940 ps for ``cfg_`` on ``clk_cfg``. Every port is
timed with a BUFx4_ASAP7_75t_L driver and a 5 fF load. The egress FIFO
that ``egr_tready`` steers and that drives the egress lanes lies in the center
column below the egress pins, so their paths stay short.

Pins
----

Ingress lane m sits on the north edge over hub m's group and prefix lane m on
the south edge below it. The four egress lanes and the stream control signals
sit over the center column, ``clk_core`` and ``rst_core_n`` at the middle of
the south edge, and the configuration, sampler and scan pins on the west edge. The
exact positions are written by ``flow/tva_top/pins.tcl``.

Test
----

``scan_mode`` = 1 bypasses the reset synchronizers and ``scan_en`` = 1 shifts.
There are 24 chains: 0 to 15 one for each tile, 16 to 21 the top's clk_core
flops and 22 and 23 the clk_cfg flops. Every chain begins and ends at a flop
beside its pins at the west end, and the long hops to tiles 8 to 15 have a
relay flop midway.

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

What is not delivered yet
-------------------------

The tile is routed and signed off (run tile_signoff_1). The top's state is in
the README, and what is still open in ``signoff/pending``.
