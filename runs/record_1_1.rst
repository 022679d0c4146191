record_1_1: the recorded whole sign-off of release 1.1
======================================================

The whole sign-off of both levels of the 1.1 layouts, with the sign-off
command writing its figures to ``runs/signoff.csv`` (``--record``). It is the
run that renews the record before the release run of 1.1.

- Commit 92f22e8 (the flow of top_route_10 and tile_route_3, the views of
  top_route_10, ``signoff/pending`` empty), in a fresh clone under
  /var/cache with ``build/`` linked to an empty folder there. Nothing else ran
  on that build.
- Command: ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12``, the flow at
  its committed 8 threads.
- Started 21:38:57 UTC, ended 23:52:40 UTC (2 h 13 min 43 s), on 15 cores.
- The clean rebuild gave the same DEFs as the working build of top_route_10
  and tile_route_3 (top MD5 573267f6..., tile 8815d9da...), and the views step
  found the committed views unchanged (6 of 6 checks within 0.9 ps).

Verdict
-------

**SIGNOFF PASS at both levels, and 20 of 20 steps of** ``make signoff``
**passed.**

::

    step                 result  detail
    build-tile           PASS    def2gds: wrote build/tva_tile/6_final.gds, 161 cells
    final-tile           PASS    utilization_pct 63.5
    build-top            PASS    def2gds: wrote build/tva_top/6_final.gds, 234 cells
    final-top            PASS    utilization_pct 75.5
    views                PASS    views: 6 of 6 checks passed, worst difference 0.9 ps
    signoff-tile         PASS    SIGNOFF PASS tva_tile: 27 passed; not applicable: lock, frozen, macros, antenna, levels, faults, record
    signoff-top          PASS    SIGNOFF PASS tva_top: 29 passed; not applicable: lock, frozen, antenna, faults, record
    flat-func_ss         PASS    flat func ss PASS setup_wns_ps 23.0 setup_tns_ps 0.0 hold_wns_ps 2.4 hold_tns_ps 0.0 unannotated 0
    flat-func_ff         PASS    flat func ff PASS setup_wns_ps 200.4 setup_tns_ps 0.0 hold_wns_ps 1.1 hold_tns_ps 0.0 unannotated 0
    flat-shift_ss        PASS    flat shift ss PASS setup_wns_ps 1523.0 setup_tns_ps 0.0 hold_wns_ps 2.4 hold_tns_ps 0.0 unannotated 0
    flat-shift_ff        PASS    flat shift ff PASS setup_wns_ps 2822.9 setup_tns_ps 0.0 hold_wns_ps 1.1 hold_tns_ps 0.0 unannotated 0
    check-targets-tile   PASS    3 passed, 0 failed
    check-targets-top    PASS    6 passed, 0 failed
    reset-x-rtl          PASS    BENCH PASS
    reset-x-netlist      PASS    BENCH PASS
    reset-random         PASS    PASS  reset_both from random start 3
    reset-cross          PASS    BENCH PASS
    scan-tile            PASS    tail -n 1 build/checks/scan_tva_tile_6_final/report.txt | grep -qx 'SCAN PASS'
    scan-top             PASS    tail -n 1 build/checks/scan_tva_top_6_final/report.txt | grep -qx 'SCAN PASS'
    latency-netlist      PASS    BENCH FAIL: cycle 88: score 1 left the score register 6 cycles after its partial
    20 passed, 0 failed

The latency step's detail is the planted sixth register failing, as it must
(release_1 explains it). ``record`` is not applicable in a recorded run: the
command wrote the figures (12 of the tile, 20 of the top) and compared none.
``lock`` is not applicable in a clean clone, since nothing lies beside it to
compare with; ``signoff lock`` in the working checkout gave LOCK PASS on the
same ``signoff/`` files.

Excerpts of the reports
-----------------------

Top (``build/signoff/tva_top``)::

    PASS  equiv        6 of 6 items passed, 128 s
    PASS  bench        16 of 16 items passed, 130 s
    PASS  gatesim      24 of 24 items passed, 378 s
    PASS  lvs          7 of 7 items passed, 957 s
    PASS  drc          3 of 3 items passed, 1682 s
    PASS  power        4 of 4 items passed, 2088 s
    PASS  electrical   13 of 13 items passed, 2272 s
    PASS  slack        42 of 42 items passed, 2273 s
    PASS  clocks       16 of 16 items passed, 5603 s
    PASS  ir           2 of 2 items passed, 6019 s
    PASS  routing      6 of 6 items passed, 6521 s
    PASS  goals        5 of 5 items passed, 0 s
    setup/func/SS   0.021318 ns, u_tile_6/part_data[42] to u_hub_1.sum_data[81]$_DFF_P_/D
    hold/func/SS    0.00231 ns, u_center.u_io.u_status.g_counter[2].value[18]$_DFF_P_/QN to u_cfg.rdata_q[18]$_DFFE_PP_/D
    hold/func/FF    0.00111 ns, u_hub_2.ing_lane[227]$_DFFE_PP_/QN to u_hub_2.u_kmem.u_macro/wd_in[227]
    slew/func/TT    54.265 ps (at most 60), u_center.u_io.u_ingress.ing_tready$_DFF_P_/CLK; 0 of 14760 pins over
    port_skew/func/SS/clk_core  0.033924 ns (at most 0.04715), u_hub_2.ing_lane[89]$_DFFE_PP_/CLK
    drop/VDD        1.6213 % (at most 2.5), 11.3 mV at clk_tile_tap_2
    drop/VSS        2.1917 % (at most 2.5), 15.3 mV at u_tree.u_desc.u_macro
    cell_area_um2   11886 (at most 12600)
    power_mw        192.04 (at most 192.5)
    SIGNOFF PASS tva_top: 29 passed; not applicable: lock, frozen, antenna, faults, record

Tile (``build/signoff/tva_tile``)::

    setup/func/SS   0.041325 ns, carry_save[160]$_DFF_P_/QN to part_data[118]$_DFF_P_/D
    hold/func/FF    0.003686 ns, carry_save[47]$_DFF_P_/QN to g_acc_bank[1].value[140]$_DFF_P_/SI
    slew/func/TT    24.255 ps (at most 60)
    drop/VDD        0.16886 % (at most 0.5)
    cell_area_um2   5455.2 (at most 5620)
    power_mw        5.0725 (at most 5.11)
    SIGNOFF PASS tva_tile: 27 passed; not applicable: lock, frozen, macros, antenna, levels, faults, record

The record
----------

``runs/signoff.csv`` as the run wrote it, against the file it replaces
(release 1.0's tile, tile_signoff_3, and the top of top_signoff_5, layout
top_route_7). Rows not listed did not change.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - record_1_1
   * - tile cell area (um2)
     - 5,807.64
     - 5,455.21
   * - tile setup, hold (ns)
     - 0.031146, 0.007098
     - 0.041325, 0.003686
   * - tile power (mW)
     - 5.12245
     - 5.07246
   * - tile wire length (um)
     - 229,380
     - 227,746
   * - top cell area (um2)
     - 13,675.8
     - 11,885.5
   * - top setup, hold (ns)
     - 0.003679, 0.009101
     - 0.021318, 0.00111
   * - macro power (mW)
     - 193.846
     - 192.038
   * - top synthesized cells
     - 60,376
     - 60,391
   * - top wire length (um)
     - 1,938,440
     - 1,927,310

The top's synthesized cells rose by 15, because its synthesis reads the
tile's new slow view.

Figures against release 1.0 (release_1)
---------------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release_1 (1.0)
     - record_1_1 (1.1)
   * - top setup at SS, hold at FF (ps)
     - +15.4, +5.8
     - +21.3, +1.1
   * - tile setup at SS, hold at FF (ps)
     - +31.1, +7.1
     - +41.3, +3.7
   * - top cell area (um2)
     - 13,795.0
     - 11,885.5
   * - tile cell area (um2)
     - 5,807.6
     - 5,455.2
   * - macro power at TT (mW)
     - 194.22
     - 192.04
   * - tile power at TT (mW)
     - 5.122
     - 5.072
   * - hold buffers, top and tile (check-targets)
     - 27,955 and 4,994
     - 8,771 and 490
   * - clock slew at registers, top at TT (ps)
     - 36.7
     - 54.3
   * - port-register skew, top at SS, TT, FF (ps)
     - 31.3, 24.2, 23.9
     - 33.9, 27.9, 25.2
   * - IR drop, top VDD and VSS
     - 1.43%, 2.19%
     - 1.62%, 2.19%
   * - worst signal slew, top at SS (ps)
     - 241.4
     - 263.0
   * - pins against 1.0's LEF
     - (the LEF itself)
     - equal at both levels

Read, not changed
-----------------

- **Clock slew at** ``ing_tready``'s **register**, 54.3 ps at TT against the
  60 ps limit (1.0: 36.7 ps at another register). The ECO's port-register
  step moved this register from its own leaf 9.7 um away
  (``clknet_leaf_462_clk_core``, two pins) onto ``clknet_leaf_115_clk_core``,
  whose buffer stands 62 um west and 16 um south of it with twelve egress
  registers; the ECO lets a port register take a leaf up to 80 um away,
  where the clock-tree stage allows 40. With 1.0's pin the register sits at
  x = 680.2 um, 55 um east of the pin. Its paths keep their slack (setup to
  its D +190.8 ps at SS, hold +15.0 ps at FF; the port ``ing_tready`` +369.7
  and +53.5 ps). A tighter reach in the ECO would change the layout and the
  record, so it is left for a later release and listed in the README.
- Hold at FF is +1.1 ps (1.0: +5.8), on a hub's lane register into its K
  memory, within the margins derived from measured differences; the 8 ps
  hold uncertainty stands on top of it.
- The macro's power is 0.46 mW inside its goal (top_route_9: 0.88).
