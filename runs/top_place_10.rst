top_place_10: fixed pipeline registers and scan relays
======================================================

This run kept the netlist, the tile and the wire model of top_place_9 and
changed two things in the first placement.

Registers with a long wire on each side were drawn to the middle of their
wires. Each hub's ``sum_data`` went toward the center and the center's
``input_data_q`` toward the hubs, so the hub's 4-way add and the center's sum
each carried up to 300 ps of wire, while register 3, whose stage is meant for
that wire, had time to spare. The west sampler skids went toward the tree
unit. These registers are now fixed before the first placement
(``flow/tva_top/anchors.tcl``): ``sum_data`` in each hub's logic strip at the
middle of the strip's height, ``input_data_q`` in the middle of the center's
logic, and the skids beside their pins.

The scan hops from the west end to the tiles of groups 2 and 3 are 700 to
1,200 um, which no buffering passes in one functional cycle (-102 ps at
``u_tile_15/scan_in[0]``). The stitch now puts a relay flop halfway along each
of these hops, in the channel between the tile rows, so chains 8 to 15 are two
flops longer each way.

::

   stage 3_3_place
   setup_wns_ps -82.8
   setup_tns_ps -9601.3
   hold_slack_ps -34.7
   instances 104107
   utilization_pct 76.0

   Total         23241162       3232861           13.91%             0 /  0 /  0
   setup_wns_ps -384.2    (global route)
   setup_tns_ps -103257.3

.. list-table::
   :header-rows: 1

   * - figure
     - top_place_9
     - top_place_10
   * - WNS placed (ps)
     - -153.3
     - -82.8
   * - TNS placed (ns)
     - -37.2
     - -9.6
   * - failing endpoints placed
     - 596
     - 424
   * - ``u_hub_0.sum_data`` (ps)
     - -153.3
     - -79.6
   * - ``smp_acc_data``, ``u_acc_west`` (ps)
     - -151.3
     - met
   * - ``u_tile_15/scan_in[0]`` (ps)
     - -101.9
     - met

What is left at placement is logic inside a stage, for the RTL: the center's
4-way add, mask and sum into ``sum_total_q`` (-82.8 ps, about 900 ps of cells
with carry chains of FAx1), the hubs' 4-way add of the tile partials into
``sum_data`` (-79.6 ps, 236 ps from the tile and about 700 ps of adder), the
merge weights' ``u_lse`` (-71.6 ps, 28 levels of AO/OA cells), ``u_prob_0``
(-53.0 ps) and the tree unit's ``tree_fail_q`` from the bitmap memory
(-47.3 ps). One wire is left too: ``egr_tready`` reaches hub 3's egress FIFO
(-77.0 ps) 330 ps into the cycle and 470 um from its pin over the center.

The global route, which chooses the layers itself, read -384.2 ps. Its worst
paths are the hub-to-center nets of register 3, which the placement's repairs
had buffered with BUFx3 for M6 and M7, and which the router put partly on M2
to M5, where they slew over 100 ps. A repair at global route on this placement
(top_place_11) was stopped after seven rounds. Its first round, before any cell
changed, read -565.6 ps, and the next six resized 12,504 cells and stayed
between -483.8 and -552.9 ps. top_place_12 holds the long nets to M6 and M7 in the router
as well. When that was taken out again, a rebuild through make gave this run's figures
to the picosecond, placed and routed. The
scan trace of every chain was not checked after this change, beyond the
stitch's own messages, and hold (-34.7 ps, at the memories' inputs before any
clock tree) was not repaired.
