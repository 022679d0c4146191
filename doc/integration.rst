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

What is not delivered yet
-------------------------

The tile is routed and signed off (run tile_signoff_1). Its LEF, its Liberty
views at SS, TT and FF (each written in a session of its own from the routed
tile's extracted parasitics, with no driving cell on its ports), its netlist,
SPEF, constraints and GDS come from ``make tile-views`` in
``build/tva_tile/views/``. The top's state is in the README, and what is still
open in ``signoff/pending``.
