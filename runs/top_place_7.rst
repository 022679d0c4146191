top_place_7: registers placed beside their pins
===============================================

Two tries placed registers that face a pin on free sites beside it, FIRM, before
the first placement, so that the placer could not draw them away. The first
put the core reset synchronizer and ``core_rst_n_q`` by ``rst_core_n`` and the
west sampler skids (120 flops) by the sampler pins. The second kept only the
skids.

The skid paths left the worst 400 endpoints in the first try, but the reset
path grew worse, because the synchronizer's scan bypass gate has no name to
place by and went west toward ``scan_mode``::

   -419.73 core_rst_n_q$_DFF_P_/D   (rst_core_n through rebuffer11352, 122 ps, and _075395_ OA222)

The second try left the global route with overflow::

   Total         23422825       3301998           14.10%             1 /  0 / 20

.. list-table::
   :header-rows: 1

   * - figure
     - top_place_6
     - first try
     - second try
   * - WNS placed / routed (ps)
     - -1,096.1 / -966.3
     - -1,085.1 / -1,016.7
     - -1,153.2 / -1,140.2
   * - TNS placed / routed (ns)
     - -5,722.5 / -4,424.0
     - -5,439.8 / -4,666.1
     - -5,286.5 / -4,456.0
   * - routed TNS, ``scan_en`` held low (ns)
     - -278.3
     - -419.4
     - not read
   * - overflow (gcells)
     - 0
     - 0
     - 20

Neither try was kept. The flow places only the scan chains' end flops by their
pins, which it must. The skids and the core reset need their own registers at
the pins in the RTL, or a placement of whole units by name, which the flat
netlist does not allow (top_place_3).
