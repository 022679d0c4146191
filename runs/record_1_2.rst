record_1_2: the recorded whole sign-off of release 1.2
======================================================

The whole sign-off of both levels of the 1.2 layouts (tile_route_3 and
top_route_11), with the sign-off command writing its figures to
``runs/signoff.csv`` (``--record``).

- Commit 1bba57a (the mended RTL, the constraints with the ``clk_cfg`` bound,
  the flow of top_route_11, its views and the testbench runs for the three
  faults; ``signoff/pending`` empty), in a fresh clone under /var/cache with
  ``build/`` linked to an empty folder there. Nothing else heavy ran on that
  build.
- Command: ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12``, the flow at
  its committed 8 threads.
- Started 13:49:29 UTC, ended 16:06:20 UTC (2 h 17 min), on 15 cores.
- The clean rebuild gave the same DEFs as the working builds of top_route_11
  and tile_route_3 (top MD5 563d36d8..., tile 8815d9da...), and the views step
  found the committed views unchanged (6 of 6 checks within 1.0 ps).

Verdict
-------

**SIGNOFF PASS at both levels, and 19 of 20 steps of** ``make signoff``
**passed. Flat timing of the functional mode at FF failed on hold, by
2.7 ps.**

::

    step                 result  detail
    build-tile           PASS    def2gds: wrote build/tva_tile/6_final.gds, 161 cells
    final-tile           PASS    utilization_pct 63.5
    build-top            PASS    def2gds: wrote build/tva_top/6_final.gds, 236 cells
    final-top            PASS    utilization_pct 75.4
    views                PASS    views: 6 of 6 checks passed, worst difference 1.0 ps
    signoff-tile         PASS    SIGNOFF PASS tva_tile: 27 passed; not applicable: lock, frozen, macros, antenna, levels, faults, record
    signoff-top          PASS    SIGNOFF PASS tva_top: 29 passed; not applicable: lock, frozen, antenna, faults, record
    flat-func_ss         PASS    flat func ss PASS setup_wns_ps 6.5 setup_tns_ps 0.0 hold_wns_ps 2.1 hold_tns_ps 0.0 unannotated 0
    flat-func_ff         FAIL    flat func ff FAIL setup_wns_ps 189.8 setup_tns_ps 0.0 hold_wns_ps -2.7 hold_tns_ps -3.6 unannotated 0 (hold slack -2.7 ps)
    flat-shift_ss        PASS    flat shift ss PASS setup_wns_ps 2170.4 setup_tns_ps 0.0 hold_wns_ps 2.1 hold_tns_ps 0.0 unannotated 0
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
    19 passed, 1 failed

The latency step's detail is the planted sixth register failing, as it must.
``record`` is not applicable in a recorded run: the command wrote the figures
(12 of the tile, 20 of the top) and compared none. ``lock`` is not applicable
in a clean clone, since nothing lies beside it to compare with. The tile was
signed off under the locked cell bar of 29,000 planned cells (28,931
synthesized).

The bench of this run
---------------------

At commit 1bba57a the new runs for the three faults stood inside the top
bench, ``tb/tva_top_tb.sv``, whose ``order`` and ``malformed`` runs ended with
them, and its README and ``tb/run.sh`` listed them. That bench is one of the
project's locked files, and the commits after the run put it, its README,
``tb/run.sh`` and the case list's README back as they are locked (LOCK PASS
in the working checkout). The new runs moved to ``tb/faults/run.sh``, which
builds a patched copy of the bench, and ``make test`` runs them. So this
run's bench, coverage, mutants and gatesim checks ran the bench with the new
runs, and the committed sign-off bench is the locked one without them. The
locked bench passed all 13 of its runs on the mended RTL (``tb/run.sh top``,
working checkout), and CI runs its sign-off checks on the final commit.

The flat timing miss
--------------------

Two paths from ``u_hub_1.sum_valid`` through one OR4x1 into
``u_center.u_core.key_used[1]`` and ``[3]`` miss hold at FF in the flat
session, by 2.7 and 0.8 ps::

    2    1.7   16.6   31.7  374.9 ^ u_hub_1.sum_valid$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    4    7.6   43.6   12.6  387.4 ^ _067772_/Y (OR4x1_ASAP7_75t_L)
    1    0.4   11.9   10.8  398.3 v _090551_/SN (FAx1_ASAP7_75t_L)
    ...
                              -2.7   slack (VIOLATED)

Both registers belong to the top, and neither path touches a tile. The same
path timed with the open timer on the top's netlist, SPEF, FF libraries and
functional constraints alone (a scratch session, not sign-off's check) gives
the OR4x1 24.0 ps for the same load of 7.6 fF and an input slew of 16.6 ps,
and a slack of +8.8 ps. Sign-off's top hold at FF is +0.9 ps on another path.
So the flat session's timer computes this gate's delay at about half of the
open timer's figure, and the cause of that difference was not found in this
run. The step's check stands as it is: it is a listed miss (the row
``make-signoff:flat-func_ff`` in ``signoff/pending``, added after the run),
and 1.2's whole sign-off is 19 of 20 steps. The fix, a hold margin in the ECO for these ends
or a finding that the flat session's delay is wrong, needs another layout or
analysis run and then another whole run. The cause, a joint-input reading of
that gate in the flat session only, and its fix are in ``runs/record_1_3.rst``.

Excerpts of the reports
-----------------------

Top (``build/signoff/tva_top``)::

    PASS  bench        16 of 16 items passed, 152 s
    PASS  coverage     4 of 4 items passed, 218 s
    PASS  gatesim      24 of 24 items passed, 431 s
    PASS  mutants      2 of 2 items passed, 602 s
    PASS  lvs          7 of 7 items passed, 1756 s
    PASS  drc          3 of 3 items passed, 1764 s
    PASS  power        4 of 4 items passed, 2240 s
    PASS  electrical   13 of 13 items passed, 2457 s
    PASS  slack        42 of 42 items passed, 2459 s
    PASS  ir           2 of 2 items passed, 4774 s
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

Tile (``build/signoff/tva_tile``), the same as record_1_1::

    setup/func/SS   0.041325 ns, carry_save[160]$_DFF_P_/QN to part_data[118]$_DFF_P_/D
    hold/func/FF    0.003686 ns, carry_save[47]$_DFF_P_/QN to g_acc_bank[1].value[140]$_DFF_P_/SI
    slew/func/TT    24.255 ps (at most 60)
    drop/VDD        0.16886 % (at most 0.5)
    cell_area_um2   5455.2 (at most 5620)
    power_mw        5.0725 (at most 5.11)
    SIGNOFF PASS tva_tile: 27 passed; not applicable: lock, frozen, macros, antenna, levels, faults, record

The record
----------

``runs/signoff.csv`` as the run wrote it, against record_1_1. The tile's rows
and the bench's cycle counts did not change.

.. list-table::
   :header-rows: 1

   * - figure
     - record_1_1
     - record_1_2
   * - top cell area (um2)
     - 11,885.5
     - 11,848.2
   * - top setup, hold (ns)
     - 0.021318, 0.00111
     - 0.006554, 0.000945
   * - macro power (mW)
     - 192.038
     - 191.396
   * - top synthesized cells
     - 60,391
     - 60,621
   * - top timed endpoints
     - 91,335
     - 91,345
   * - top wire length (um)
     - 1,927,310
     - 1,952,650

Against record_1_1, the ``ing_tready`` register's clock slew of 54.3 ps is
gone (34.6 ps worst, on an egress register), because the ECO's port-register
step moved no register in this layout. Setup at SS fell from +21.3 to
+6.6 ps, and the worst hold at FF is now hub 1's ingress lane into the tree
unit (``runs/top_route_11.rst``).
