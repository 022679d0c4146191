top_egress_1: egr_tready's fan-out by design
============================================

Sign-off missed setup at SS by 25.8 ps on 167 endpoints, all of them paths
from the ``egr_tready`` pin into the egress FIFO in the center (top_signoff_3,
layout of top_route_4). The worst path went through 20 inverters and buffers
that the repairs had strung between the pin's buffer and the FIFO's
next-state logic, one of them on a wire of 131.9 ps:

.. code-block:: text

   330.00  964.28 ^ input external delay
    19.06  987.70 ^ input29/Y (BUFx12f_ASAP7_75t_SL)
   ...     (12 inverters and buffers)
   131.85 1319.82 v rebuffer131680/Y (BUFx6f_ASAP7_75t_SL)
   ...     (6 more)
    10.16 1467.88 ^ _083896_/Y (OAI21x1_ASAP7_75t_SL)
          1468.00   data arrival time, 1439.88 required, slack -28.12 (the flow's reading)

Cause
-----

The FIFO was moved into the center beside the pins so that ``egr_tready``
would stay within the center column, but nothing held its registers there.
Each port register and queue entry takes its bit from a hub's lane stage, and
the timing-driven placer drew them to those stages. On the placed top of
c6c2314 the data registers stood by hub:

.. list-table::
   :header-rows: 1

   * - registers
     - x 150 um (hub 0)
     - 400 to 450 (hub 1)
     - 600 to 650 (center)
     - 800 (hub 2)
     - 1,050 to 1,100 (hub 3)
   * - ``egr_tdata`` (512)
     - 127
     - 129
     - 1
     - 127
     - 128
   * - ``queue`` (1,126)
     - 254
     - 261
     - 101
     - 254
     - 256

The 750 loads of ``egr_tready`` (the next-state gates of those registers, as
synthesis built them) spread from x = 166 to 1,117 um, so the pin reached
across the whole strip in the cycle. The ~1,100 next-state muxes of the
issue's wording were the 562 port registers' selects and the gates that
synthesis shared among them: the queue entries never loaded on
``egr_tready`` (top_gating_2).

Fix
---

- RTL (design review R3-1, top_gating_2): each queue entry is clocked through
  its own gate on ``lane_valid`` and ``queue_write``, so its 561 flops lose
  their enable muxes. Throughput is unchanged.
- The FIFO's 1,925 registers are fixed before the first placement in
  columns under the egress data pins, in the order of their pins, 25 um below
  the north edge at half the rows' density (``flow/tva_top/anchors.tcl``,
  ``place_columns`` in ``flow/tva_top/sites.tcl``). A first try packed them
  solid against the north edge, where the lanes from the east hubs overflowed
  the two rows above ``u_tile_8`` (647 congested gcell edges, top_route_5
  pass 1, on the netlist of c6c2314).
- ``egr_tready``'s fan-out is built after the first placement
  (``flow/tva_top/egress.tcl``): synthesis's buffers and inverters on the pin
  go, a trunk buffer stands under the pin, and a leaf drives every 24 loads of
  one polarity in order along the column (15 upright and 24 inverting leaves
  on the netlist of 0d72d3d). The leaves are kept by the repairs.

Result
------

On the placed top of top_route_5 pass 4 (commit 6ec50d8, netlist of 0d72d3d)
the 909 loads of ``egr_tready`` lie within x = 596 to 680 um and y = 146 to
162 um. On its routed layout the worst path from the pin meets setup at SS by
80.1 ps, through ten cells, where it missed by 28.1 ps:

.. code-block:: text

   330.00  977.76 v input external delay
    23.04 1003.36 v egress_ready_trunk/Y (BUFx6f_ASAP7_75t_L)
    ...     (two hold buffers of the input)
    22.42 1080.32 v egress_ready_high_6/Y (BUFx6f_ASAP7_75t_SL)
    ...     (the next-state logic, six cells)
          1397.71   data arrival time, 1477.80 required, slack 80.10 (MET)

The egress bench with ready dropped at every beat, the planted egress faults
and the sign-off bench pass on the gated RTL with the same throughput (526,
534 and 560 cycles a head under the three backpressure patterns, top_gating_2).
Sign-off's own reading of these paths is in the record of the top's sign-off
run on the closing layout.
