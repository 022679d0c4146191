tile_route_2: scan chains by clock leaf and measured hold margins
=================================================================

The tile was rebuilt from the clock tree to its GDS and views with its scan
chains put in order by clock leaf, and with hold margins taken from measured
differences. Floorplan and placement are those of release 1.0 (the stages up
to ``3_3_place`` were not run again)::

   make -o build/tva_tile/1_synth.v -o build/tva_tile/2_floorplan.odb -o build/tva_tile/3_1_start.odb \
        -o build/tva_tile/3_2_global.odb -o build/tva_tile/3_3_place.odb \
        tile-cts tile-route tile-final tile-gds tile-views THREADS=4

Cause
-----

The 1.0 tile (tile_signoff_3) holds 4,994 hold buffers, 393.5 um2 or 6.8% of
its cell area. We traced each of them in the final netlist back through hold
buffers to the cell that launches the path and forward to the pins that it
feeds: 3,682 end at a scan input alone, 1,062 at flop D pins alone, and 250
elsewhere (mostly ahead of an inverter). The chains were stitched by location
before the tree was built, so that 4,530 of the 6,329 direct hops of the final
netlist joined flops on different leaf nets. Whether a hop needs hold delay
follows from how far up the tree its two flops meet:

.. list-table::
   :header-rows: 1

   * - levels to the shared clock net (launch, capture)
     - hops
     - hops with hold buffers
   * - 0, 0 (same leaf)
     - 1,799
     - 4
   * - 1, 1 (sibling leaves)
     - 680
     - 4
   * - 2, 2
     - 221
     - 17
   * - 3, 3
     - 306
     - 147
   * - 4, 4
     - 652
     - 556
   * - 5, 5 and 6, 6
     - 2,132
     - 2,108

The worst hold path of 1.0's sign-off is one such hop, from
``u_merge.g_pfx_entry[3].slice[65]`` to ``u_merge.g_pfx_entry[7].slice[10]``
(+7.1 ps), whose clocks part below ``clkbuf_leaf_7_clk_core`` and pass two
different clock gates.

Chains by clock leaf
--------------------

``scan_reorder`` (``flow/lib/scan.tcl``) runs in the tile's clock-tree stage
after the tree and before timing repair. Each chain keeps its flops, its ports
and its length. The flops of one leaf net form a group. The groups start in
the order of the stitch by location and the order is then improved by
reversing stretches of it, where a hop costs its length and 10 um for each
level of tree that it climbs above a shared buffer. Within a group the chain
runs by nearest neighbour to the flop nearest the next group. Each scan input
is tied to its new neighbour's QN net, and buffers left driving nothing are
removed. The port buffers at the chain ends stay::

   scan: 4 chains by clock leaf, leaf changes 4767 before and 510 after, hops 17931 um before
   and 14666 um after, longest 44.0 um before and 41.0 um after

In the final netlist 6,121 hops stay on one leaf and 343 go to a sibling, none
of them with a hold buffer, and 83 hold buffers are left on scan inputs.

Global route then left one or two congested edges beside the pins at the east
edge (x = 97.5 um) in three runs with 0.05 held back on M4. With none held
back it routes with no congested edge, and detailed route ends with 0
violations.

Hold margins
------------

A margin must cover what the flow reads above sign-off and what flat timing
reads below the tile alone. Both were measured on the 1.0 tile at FF in func
mode, endpoint by endpoint (20,386 endpoints):

.. list-table::
   :header-rows: 1

   * - comparison
     - near-critical endpoints (under 15 ps), median
     - most optimistic endpoint
   * - global-route estimate against sign-off
     - 3.9 ps below
     - 1.97 ps above
   * - final extraction in the flow against sign-off
     - 3.3 ps below
     - 0.15 ps below
   * - flat timing of the 1.0 top against the tile alone, the tile's own paths
     - equal
     - 0.03 ps worse

The worst path inside any tile in flat timing reads +7.1 ps, as alone. The
1.3 ps between the tile's +7.1 ps and flat timing's +5.8 ps is a path of the
top (``u_hub_0.egr_lane[103]`` to ``u_tgt_east.head_data[21]``), and the 4 to
6 ps that tile_route_1 allowed for was never measured on this design. The
margin at global route is therefore 2 ps (1.97 + 0.03). The clock-tree stage
repairs hold to zero on the placement estimate and leaves the margin to global
route, because a buffer added there for a margin stays even where the route's
estimate finds the hold met. On the new layout the route's estimate read at
most 1.84 ps above sign-off, inside the margin.

Hold repair can be kept to BUFx2 with ``set_dont_use`` on the larger buffers
around ``repair_timing -hold`` and ``unset_dont_use`` after it, but at the
clock-tree stage that took 1,356 BUFx2 (98.9 um2) against 716 BUFx2 and 322
BUFx4 (85.1 um2). There one BUFx4 took the place of about two BUFx2, for
1.4 times the area of one. It was not kept.

Results
-------

Run A is the chains by clock leaf with 1.0's margins (5 and 8 ps), run B adds
the measured margins and is the layout of this record. Classes are those of
the trace above. Slack is in ps.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0 (tile_signoff_3, release_1)
     - run A
     - run B
   * - hold buffers
     - 4,994 (3,983 BUFx2, 1,011 BUFx4)
     - 1,618 (1,219 BUFx2, 399 BUFx4)
     - 1,467 (1,072 BUFx2, 395 BUFx4)
   * - on scan inputs, on D pins, elsewhere
     - 3,682, 1,062, 250
     - 148, 1,234, 236
     - 83, 1,110, 274
   * - their area
     - 393.5 um2
     - 129.6 um2
     - 118.5 um2
   * - scan hops that change leaf
     - 4,530 of 6,329
     - 506 of 6,629
     - 505 of 6,626
   * - cell area
     - 5,807.6 um2
     - 5,514.3 um2 (flow)
     - 5,598.6 um2 (goal 5,620)
   * - power at TT
     - 5.122 mW
     - not run
     - 5.059 mW (goal 5.11)
   * - setup at SS, sign-off (flow)
     - +31.1 (+29.8)
     - not run (+42.4)
     - +43.4 (+43.3)
   * - hold at FF, sign-off (flow)
     - +7.1 (+5.9)
     - not run (+7.6)
     - +5.3 (+4.6)
   * - SLVT share, placed cells
     - 21.8%, 37,373
     - not counted
     - 14.7%, 34,166
   * - run time
     - sign-off 19 min at 4 jobs
     - clock tree to GDS 1 min 12 s
     - clock tree to GDS 1 min 21 s, views 1 min 49 s, sign-off 12 min 38 s at 4 jobs

Run A ended 84 um2 smaller than run B although it has 151 more hold
buffers. The setup repair at global route found three endpoints short of its
10 ps margin in both runs, and then resized 3,811 cells in run A but 9,389
cells, with 757 cones of logic rebuilt, in run B. That difference is in the
repair's path through the sizes, not in the margins. In a separate trial the
router's option that keeps setup repair to the cells of failing paths left
the route stage at 5,508 um2 instead of 5,598.6 um2. It was not put into the
flow.

Flat timing of the 1.0 top with this tile (netlist and parasitics) reads
+5.3 ps of hold at FF in func and in shift mode. Its worst path is now inside
the tile (+5.28 ps, alone +5.27 ps), and the paths from the top into a tile
keep at least +27.6 ps.

What remains
~~~~~~~~~~~~

About 600 of the 1,467 buffers (581 in 306 chains behind the input port
buffers, 1.0 had 570) delay the inputs from the hub into their registers. The
minimum input delay of 20 ps counts from the register at the tile's mean
clock arrival, taken with the early derate, while the capturing register
takes the late one, and the 8 ps of uncertainty and its hold time come on
top. Before repair 325 input paths missed hold, by 8 ps at the median and
25 ps at worst. In flat timing the paths from the top into a tile keep at
least 27.6 ps with these buffers in, so the delay is owed to the tile's port
budget rather than to the top's wires, and it can only go with a change of
that budget together with the top. About 700 are between registers, 528 on D
pins and 180 ahead of an inverter or gate, mostly on short paths from one flop
to the next, directly or through the inverter that copies a QN-only flop.
Another 63 are ahead of the output port buffers, and 83 on scan inputs.

Sign-off
--------

``signoff run signoff/tva_tile.toml -j 4 --out build/signoff_tile_try``::

   FAIL  rebuilt      1 of 4 items passed, 1 s
           fail views/tva_tile_ff.lib: 1 entries differ from build/tva_tile/views/tva_tile_ff.lib: (its groups)
   FAIL  lock         2 of 3 items passed, 1 s
           fail files: 2 of 132 locked files are missing or changed: signoff/tva_tile.limits.toml, signoff/tva_top.limits.toml
   FAIL  record       13 of 14 items passed, 0 s
           fail cell_area_um2: 5598.6, recorded as 5807.6 (within 116)
   SIGNOFF FAIL tva_tile (not signed off): 26 passed; failed: lock, rebuilt, record; not applicable: frozen, macros, antenna, levels, faults

Every check of the layout, timing, power, equivalence, bench, DRC and LVS
passed. The three failures are those of any new layout on this branch: its
Liberty views are not committed, ``runs/signoff.csv`` holds 1.0's area, and
the branch still has the limits of release 1.0. With the 1.1 limits in place,
``--only placement,power,goals`` passed the goals, 4 of 4, with
``cell_area_um2=5598.6`` and ``power_mw=5.0586``. ``make check-scan`` passes on
the final netlist (chains of 1,667 and 1,668 flops, two of them inverting), and
fails as it must with each planted fault (``SCAN_FAULT=swap``, ``cut`` and
``length``). ``make check-targets-tile`` passes.

The top
-------

The top calls its own clock-tree script, so the chains of the top were put in
order only on a copy of the 1.0 top's ``4_cts`` database, with the end and
relay flops fixed::

   scan_reorder -fixed {scan_chain_*} -longest 150

Chains 0 to 15, which hold only their end and relay flops and a tile, keep
their order. On chains 16 to 23 the leaf changes went from 9,252 to 1,629, the
hops from 56.3 to 40.3 mm, and the longest hop from 365 to 237 um. Without
``-longest`` the first hop of chain 16 ran 1,054 um from its head flop. The
restitch took 3.5 s and removed 2,647 hold buffers from the hops. Hold repair
at a zero margin then added 1,235 buffers, against 3,653 after the same
restitch in the 1.0 order.

Not checked
-----------

The views of this layout are built and match it (worst difference 0.5 ps),
but are not committed, so the top has not been built on them, and flat timing
was run only with the 1.0 top. The top's reorder was not followed by its
routing or sign-off. The hold-buffer classes come from a trace outside the
project's scripts.
