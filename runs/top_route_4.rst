top_route_4: the top with clock gates, the egress FIFO in the center and the correlated flow
============================================================================================

The layout of commit c6c2314 was built from synthesis on 6 threads: the
merged RTL (clock gates at the top, the egress FIFO beside the egress pins),
the parasitics extracted as sign-off extracts them (top_timing_1), ``scan_en``
free in the layout's constraints with one buffer a group, port registers
moved toward the mean clock arrival at the clock tree stage and again in the
ECO, the ECO's clock balance between the tiles and the top's trees, and the
grid with wider M9 straps and M5 straps every 0.54 um over the center
column's memories. All figures are the flow's, on the extraction that sign-off
uses.

.. code-block:: text

   scan: scan_en group center drives 10243 pins (hubs 1168 each)
   clock: top flops 468.4 ps, tile flops 589.3 ps at SS, tile insertion 262.9 ps
   route: 106 congested gcell edges; call 1 leaves 0 markers
   eco: before: ss setup -22.8 hold 14.4, ff setup 153.3 hold -1.2
   eco: 1 delay buffers ahead of each register tree, tiles' flops -7.2 ps after the top's at SS
   eco: port registers balanced: ss setup -25.6 hold -16.6, ff setup 151.8 hold -27.9
   eco: 38982 nets touched, 10399 wires removed, 23776 cells new, moved or resized
   eco: route leaves 0 markers
   eco: after: ss setup -28.1 hold 22.9, ff setup 145.1 hold 3.1

.. list-table::
   :header-rows: 1

   * - figure
     - top_route_3 (dafe972), sign-off's reading
     - top_route_4 (c6c2314), flow
   * - setup, SS
     - -41.2 ps, 73 endpoints
     - -28.1 ps, 1,855 ps in all
   * - hold, FF
     - -6.6 ps, 21 endpoints
     - +3.1 ps
   * - slew over 320 ps
     - 233 pins, most of them scan enables
     - 6 pins, no scan enable
   * - port registers from the mean, SS
     - 54.7 ps
     - +30.3 ps / -17.0 ps
   * - instances with fill
     - 1,632,601
     - 1,598,829

The scan-enable slew misses are gone: the five group buffers and the repairs
below them build the tree, and the shift paths get hold repair. The hub-to-tile
hold misses are gone too: on the extracted wires the tiles' flops came about
25 ps late against the top's, and one delay buffer ahead of each register tree
in the ECO puts them within 8 ps at SS.

Setup now misses on ``egr_tready``. The pin reaches only the center's egress
FIFO, but the repairs strung about 20 inverters and buffers between the pin
and the FIFO's 1,100 next-state muxes, one of them on a 130 ps wire, and the
path ends at ``u_center.u_io.u_egress.egr_tdata[80]`` 28 ps late. Its fan-out
tree is to be built by design, as ``scan_en``'s is. Six long nets still exceed
the slew limit after the ECO's design repair. Both are listed in
``signoff/pending``.

The ECO's design repair and hold repair at a margin of 5 ps touched 39,000
nets, and its detailed route took about 30 minutes. A run of the same stages
on commit 7bf9430 (without the grid change) was stopped in its ECO route,
because this run superseded it; it is not recorded further.
