record_1_3: the whole sign-off of release 1.2 with every step passed
====================================================================

The recorded whole sign-off of both levels of the 1.2 layouts (tile_route_3
and top_route_11), after the flat timing script was mended and the runs for
the three RTL faults were taken into the top testbench.

- Commit c0c5b18 (the layouts, views and flow of record_1_2; the top
  testbench with ``close_early``, ``close_late`` and ``tree_end``; flat timing
  with the inputs of a gate one by one; ``signoff/pending`` empty), in a
  fresh clone under /var/cache with ``build/`` linked to an empty folder
  there.
- Command: ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12``, the flow at
  its committed 8 threads.
- Started 19:26:30 UTC, ended 21:36:54 UTC (2 h 10 min), on 15 cores.
- The clean rebuild gave the same DEFs as record_1_2 (top MD5 563d36d8...,
  tile 8815d9da...), and the views step found the committed views unchanged
  (6 of 6 checks within 1.0 ps).

Verdict
-------

**SIGNOFF PASS at both levels, and all 20 steps of** ``make signoff``
**passed.** The tile was signed off under the locked cell bar of 29,000
planned cells (28,931 synthesized).

::

    step                 result  detail
    build-tile           PASS    def2gds: wrote build/tva_tile/6_final.gds, 161 cells
    final-tile           PASS    utilization_pct 63.5
    build-top            PASS    def2gds: wrote build/tva_top/6_final.gds, 236 cells
    final-top            PASS    utilization_pct 75.4
    views                PASS    views: 6 of 6 checks passed, worst difference 1.0 ps
    signoff-tile         PASS    SIGNOFF PASS tva_tile: 27 passed; not applicable: lock, frozen, macros, antenna, levels, faults, record
    signoff-top          PASS    SIGNOFF PASS tva_top: 29 passed; not applicable: lock, frozen, antenna, faults, record
    flat-func_ss         PASS    flat func ss PASS setup_wns_ps 6.5 setup_tns_ps 0.0 hold_wns_ps 2.4 hold_tns_ps 0.0 unannotated 0
    flat-func_ff         PASS    flat func ff PASS setup_wns_ps 189.8 setup_tns_ps 0.0 hold_wns_ps 1.0 hold_tns_ps 0.0 unannotated 0
    flat-shift_ss        PASS    flat shift ss PASS setup_wns_ps 2170.4 setup_tns_ps 0.0 hold_wns_ps 2.4 hold_tns_ps 0.0 unannotated 0
    flat-shift_ff        PASS    flat shift ff PASS setup_wns_ps 3124.8 setup_tns_ps 0.0 hold_wns_ps 1.0 hold_tns_ps 0.0 unannotated 0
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

The latency step's detail is the planted sixth register failing, as it must.
``record`` is not applicable in a recorded run, and ``lock`` is not
applicable in a clean clone, since nothing lies beside it to compare with
(``signoff lock`` in the working checkout gave LOCK PASS on the same files).

The flat timing miss of record_1_2
----------------------------------

In record_1_2 the flat session at FF missed hold by 2.7 ps into
``u_center.u_core.key_used[1]`` (and 0.8 ps into ``[3]``), on a path that
sign-off's timing of the top passes with +8.8 ps. The two readings differ in
one gate, the OR4x1 ``_067772_`` whose four inputs are the ``sum_valid``
registers of the four hubs. These carry one signal (the center core asserts
that they are all equal), and the timer of the flat session took its inputs
as switching together. The delay calculation of that arc (B rising to Y
rising, effective load 6.75 fF, input slew 16.6 ps) gives the table's
25.03 ps in both the flat session and on the top alone, and the flat session
then takes 12.03 ps off it for inputs that switch together, while the top
alone takes nothing off (the two reports are in ``tools/logs/``).

Sign-off's timer, at each level, and the views take the inputs of a gate one
by one, so the flat session alone read this gate 11.5 ps faster. That
reading cannot occur on this path. The four inputs' earliest rising edges
come at 375.1 ps (B, hub 1) and 403.1, 411.6 and 411.1 ps (A, C and D), so
when B rises at its earliest the others are still 28 to 36 ps away. The
inputs' windows of early and late arrival overlap (375.1 to 428.4 ps for B,
403.1 to 458.1 ps for A), but not at B's earliest edge, which is the one that
hold is timed on.

A transistor-level simulation of the kit's OR4x1_ASAP7_75t_L
(``scripts/spice/or4x1_joint.sh``, FF at 0.77 V and 0 C, the load and input
slew of the path) gives the size of the real effect:

.. list-table::
   :header-rows: 1

   * - B rising, at FF, pi load of 7.6 fF
     - delay from B (ps)
     - change
   * - alone
     - 25.5
     -
   * - A, C and D with B
     - 20.0
     - -5.5
   * - A, C and D 2 ps after B
     - 21.4
     - -4.1
   * - A, C and D 5 ps after B
     - 23.4
     - -2.1
   * - A, C and D 10 ps after B
     - 25.6
     - +0.1

With a lumped 6.75 fF the single input gives 25.9 ps against the table's
25.0 ps. The cell speeds up by at most 5.5 ps, and only with its edges within
a few picoseconds, so for inputs 28 ps apart the one-by-one delay of 24.0 ps
(with the path's wire) is the right one, and the path meets hold by +8.8 ps.

The fix is in the flat timing script, which now reads the router's setting
for this from its hook (``tools/``) and takes the inputs of a gate one by one.
No layout changed. The path before (record_1_2's flat report) and after (the
mended session on this run's build, asked for the path to ``key_used[1]``)::

    before
     2    1.7   16.6   31.7  374.9 ^ u_hub_1.sum_valid$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     4    7.6   43.6   12.6  387.4 ^ _067772_/Y (OR4x1_ASAP7_75t_L)
     1    0.4   11.9   10.8  398.3 v _090551_/SN (FAx1_ASAP7_75t_L)
     1    0.8    5.3   12.0  410.3 v _090552_/Y (AND2x2_ASAP7_75t_L)
                              -2.7   slack (VIOLATED)
    after
     2    1.7   16.6   31.7  374.9 ^ u_hub_1.sum_valid$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     4    7.6   45.4   24.0  398.9 ^ _067772_/Y (OR4x1_ASAP7_75t_L)
     1    0.4   11.9   10.9  409.8 v _090551_/SN (FAx1_ASAP7_75t_L)
     1    0.8    5.3   12.0  421.8 v _090552_/Y (AND2x2_ASAP7_75t_L)
                               8.8   slack (MET)

The four sessions on the layout of top_route_11, with joint inputs and
without:

.. list-table::
   :header-rows: 1

   * - session
     - hold WNS, joint inputs (record_1_2)
     - hold WNS, one by one (this run)
     - hold ends better, worse
   * - func FF
     - -2.7 ps
     - +1.0 ps
     - 10,791, 0
   * - func SS
     - +2.1 ps
     - +2.4 ps
     - 11,742, 0
   * - shift FF
     - +1.0 ps
     - +1.0 ps
     - 10,775, 0
   * - shift SS
     - +2.1 ps
     - +2.4 ps
     - 11,705, 0

Setup WNS did not move in any session, and at SS 3,775 setup ends under
100 ps gained slack with none losing. The counts are from scratch flat
sessions of the working build that timed every end under 100 ps both ways.
Read with joint inputs, every end of the four sessions other than
``key_used[1]`` and ``[3]`` meets hold, the worst at +1.0 ps at FF.

What the one-by-one reading leaves out is the real speed-up of a gate whose
inputs do switch together within a few picoseconds, up to 5.5 ps at FF for
this OR4x1. Neither sign-off's timer nor flat timing credits it. The
simulation covers this cell only.

Excerpts of the reports
-----------------------

Top (``build/signoff/tva_top``)::

    PASS  bench        16 of 16 items passed, 147 s
    PASS  coverage     4 of 4 items passed, 181 s
    PASS  gatesim      24 of 24 items passed, 382 s
    PASS  mutants      2 of 2 items passed, 557 s
    PASS  drc          3 of 3 items passed, 2062 s
    PASS  slack        42 of 42 items passed, 2166 s
    PASS  ir           2 of 2 items passed, 2576 s
    PASS  lvs          7 of 7 items passed, 5911 s
    setup/func/SS   0.006554 ns, u_center.u_core.u_merge.u_lse.soft_6[0]$_DFF_P_/QN to u_center.u_core.u_merge.u_lse.lse_leading_7[0]$_DFF_P_/D
    hold/func/SS    0.002292 ns, u_center.u_io.u_status.g_counter[0].value[22]$_DFF_P_/QN to u_cfg.rdata_q[22]$_DFFE_PP_/D
    hold/func/FF    0.000945 ns, u_hub_1.ing_lane[152]$_DFFE_PP_/QN to u_tree.beat_q[152]$_DFF_P_/D
    slew/func/TT    34.647 ps (at most 60), u_center.u_io.u_egress.egr_tdata[291]$_DFF_P_/CLK; 0 of 14762 pins over
    port_skew/func/SS/clk_core  0.031106 ns (at most 0.04715); TT 0.022723 ns, FF 0.017821 ns
    slew/func/SS    0 pins over; worst rebuffer16848/A 0.255 ns (at most 0.32)
    drop/VDD        1.6909 % (at most 2.5), 11.8 mV at clk_hub_root_near_2
    drop/VSS        2.1849 % (at most 2.5), 15.3 mV at u_tree.u_desc.u_macro
    lines           98.613 % (at least 90), 1706 of 1730 covered
    branches        98.87 % (at least 90), 700 of 708 covered
    mutants         30 of 30 caught, control 20 of 20
    cell_area_um2   11848 (at most 12600)
    power_mw        191.4 (at most 192.5)
    SIGNOFF PASS tva_top: 29 passed; not applicable: lock, frozen, antenna, faults, record

Tile (``build/signoff/tva_tile``)::

    setup/func/SS   0.041325 ns, carry_save[160]$_DFF_P_/QN to part_data[118]$_DFF_P_/D
    hold/func/FF    0.003686 ns, carry_save[47]$_DFF_P_/QN to g_acc_bank[1].value[140]$_DFF_P_/SI
    slew/func/TT    24.255 ps (at most 60)
    drop/VDD        0.16886 % (at most 0.5)
    lines           99.119 %, branches 98.851 %
    cell_area_um2   5455.2 (at most 5620)
    power_mw        5.0725 (at most 5.11)
    SIGNOFF PASS tva_tile: 27 passed; not applicable: lock, frozen, macros, antenna, levels, faults, record

The top bench's 12 runs include the new ones through ``order`` (close_early,
close_late) and ``malformed`` (tree_end), as in record_1_2, so its bench,
coverage, mutants and gatesim figures equal that run's.

The record
----------

The command wrote ``runs/signoff.csv`` again (12 figures of the tile, 20 of
the top) with the same values as record_1_2, since the layouts and the bench
are the same, so the committed file did not change. Against the earlier runs:

.. list-table::
   :header-rows: 1

   * - figure
     - record_1_1 (1.1)
     - record_1_2
     - record_1_3
   * - steps of ``make signoff``
     - 20 of 20
     - 19 of 20
     - 20 of 20
   * - flat hold at FF, func
     - +1.1 ps
     - -2.7 ps
     - +1.0 ps
   * - top setup, hold (ns)
     - 0.021318, 0.00111
     - 0.006554, 0.000945
     - 0.006554, 0.000945
   * - top cell area (um2)
     - 11,885.5
     - 11,848.2
     - 11,848.2
   * - macro power (mW)
     - 192.038
     - 191.396
     - 191.396
   * - tile cell area (um2), power (mW)
     - 5,455.2, 5.0725
     - 5,455.2, 5.0725
     - 5,455.2, 5.0725

Nothing failed and nothing was skipped. The checks with nothing to judge are
listed in each verdict line above.
