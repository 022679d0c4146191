views_1: views of both levels, held to the routed layouts
=========================================================

We wrote the views of both levels with ``make views`` on three threads, from
the final layouts rebuilt at commit e1ba638. They are the layouts of
tile_route_1 and top_route_3 (tile setup +24.2 ps and hold +6.2 ps, top setup
+5.2 ps and hold +10.2 ps, by the flow's extraction). The top's views take the
tile's new views as its blocks. Each Liberty view was then compared with sta's
timing of its routed level at the same corner (``scripts/check_views.tcl``,
see Lacombe-TVA sign-off, section Views against the layout).

The tile's views as the flow wrote them before failed that comparison:

::

   views tva_tile ss FAIL compared 2592 worst_diff_ps -64.8 at part_data[77] setup 40 ps
   views tva_tile ff FAIL compared 2592 worst_diff_ps -35.2 at part_data[31] setup 40 ps

The views session reads the final database, which keeps the router's own
timing settings of the layout stages, so the clock-to-output arcs came out up
to 64.8 ps later than the routed tile gives them. The hold arcs were off too.
At FF the view asked 11.4 to 16.7 ps more hold at ``pfx_data[93]`` than the
layout. The session now ends those settings before it writes. The top's SS
view still differed by up to 9.1 ps on 45 port checks. Its two worst paths
(``cfg_awvalid`` setup, ``smp_tgt_valid`` hold) run through OA331 and AO33
gates that take one signal on two inputs, which the router times as switching
together and sta one by one. With the router timing them one by one as well,
all 45 came within 1 ps, and the session now writes the views so. OpenSTA's own model writer was tried on the tile as well, and read
the hold up to 21.1 ps more optimistic than the layout (``op_data[5]``), so
the router's writer stays.

The tile's views already loaded one corner a session and dropped the port
driver. Both levels now read a copy of the functional constraints without
``set_driving_cell`` (``build/LEVEL/reports/views_CORNER.sdc``), and each
level hands off one SPEF a corner. The three are copies of the final stage's
extraction, since the kit's rules have one corner. A missing SPEF now stops
the session, where it used to fall back to placement estimates.

.. list-table::
   :header-rows: 1

   * - level, corner
     - port checks compared
     - worst difference, view minus layout (ps)
     - where
   * - tile, SS
     - 2,592
     - -0.6
     - ``part_data[130]`` hold, 0 ps slew
   * - tile, TT
     - 2,592
     - -0.4
     - ``part_data[35]`` hold, 0 ps slew
   * - tile, FF
     - 2,592
     - -0.2
     - ``part_data[27]`` hold, 40 ps slew
   * - top, SS
     - 9,388
     - -0.9
     - ``egr_tdata[373]`` setup, 0 ps slew
   * - top, TT
     - 9,388
     - -0.9
     - ``egr_tdata[373]`` setup, 40 ps slew
   * - top, FF
     - 9,388
     - -0.6
     - ``egr_tlast`` setup, 40 ps slew

.. list-table::
   :header-rows: 1

   * - worst difference (ps)
     - before
     - after
   * - tile, SS
     - -64.8 (stage settings kept)
     - -0.6
   * - tile, FF
     - -35.2 (stage settings kept)
     - -0.2
   * - top, SS
     - -9.1 (joint inputs)
     - -0.9

Each check lists 54 ports of the top without a path on both sides: the 52
unread inputs, and ``scan_en`` and ``scan_mode`` under case analysis.

Time and memory
---------------

.. list-table::
   :header-rows: 1

   * - session
     - wall time
     - peak memory
   * - tile view, one corner
     - 3 to 5 s
     - 0.5 GB
   * - tile check, one corner
     - 33 s
     - 0.7 GB
   * - top view, one corner (1,632,601 instances with fill)
     - 11 to 12 s
     - 1.4 GB
   * - top check, one corner
     - 110 to 200 s
     - 2.7 GB
   * - ``make views`` with ``build/LEVEL/views`` emptied
     - 10 min 16 s
     - 2.7 GB

The top's checks take most of the time, because sta reads the top's 75 MB
netlist and 230 MB SPEF, and they ran slower while other jobs shared the
machine.

Seen to fail
------------

A copy of the tile's SS view with the first entry of the ``mrg_bank`` setup
table raised from -123.49 to -118.49 ps failed:

::

   views tva_tile ss FAIL compared 2592 worst_diff_ps -5.0 at mrg_bank setup 0 ps (mrg_bank setup 0 ps differs by -5.0 ps; 1 of 2592 checks over 2.0 ps)

A SPEF that does not exist gave ``views tva_tile ss FAIL (missing
build/tva_tile/6_final.nospef)``. Both exited with 1.

Not checked
-----------

The top of top_route_3 was built, and judged in top_signoff_2, against the
earlier tile views. Its hold misses at FF (21 hub-to-tile endpoints, worst
-6.6 ps at ``u_tile_7/pfx_data[93]``) lie on tile pins where the earlier FF
view asked 11 to 17 ps more hold than the routed tile. This may explain them,
but only a sign-off of the top on the new views will tell. The views are
compared with the flow's extraction, not with the sign-off command's own,
which reads the top differently (top_signoff_2). Only the functional mode has
Liberty views.
