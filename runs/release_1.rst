release_1: the release run of both levels from a clean checkout
===============================================================

``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=12`` was run on a fresh
clone of commit 5214812, with ``build/`` linked to an empty folder and the
flow's thread count as committed (8). It started at 08:30:53 and ended at
11:20:20 UTC on 2026-12-25 (2 h 49 min). Both levels were built from their RTL
to GDS, the views rebuilt and compared, and the sign-off command run on each
level in release mode. Every one of the 20 steps passed, and the sign-off
command gave **SIGNOFF PASS** at both levels with no open item.

.. code-block:: text

   SIGNOFF PASS tva_tile: 28 passed; not applicable: lock, frozen, macros, antenna, levels, faults
   SIGNOFF PASS tva_top: 30 passed; not applicable: lock, frozen, antenna, faults

A first start on commit 4887905 passed ``--release --record``. The sign-off
command refused that at both levels, "SIGNOFF ERROR: CI and releases compare
figures with the record; write it in a run of your own". The run was stopped,
and commit 5214812 changed the release command in the Makefile's comment, the
README and the sign-off and release notes to ``--release`` alone, which
compares the figures with ``runs/signoff.csv``. No design input changed.

Steps
-----

``build/signoff/steps/summary.txt`` of the run:

.. code-block:: text

   step                 result  detail
   build-tile           PASS    def2gds: wrote build/tva_tile/6_final.gds, 166 cells
   final-tile           PASS    utilization_pct 67.5
   build-top            PASS    def2gds: wrote build/tva_top/6_final.gds, 238 cells
   final-top            PASS    utilization_pct 76.3
   views                PASS    views: 6 of 6 checks passed, worst difference 1.1 ps
   signoff-tile         PASS    SIGNOFF PASS tva_tile: 28 passed; not applicable: lock, frozen, macros, antenna, levels, faults
   signoff-top          PASS    SIGNOFF PASS tva_top: 30 passed; not applicable: lock, frozen, antenna, faults
   flat-func_ss         PASS    flat func ss PASS setup_wns_ps 12.4 setup_tns_ps 0.0 hold_wns_ps 22.1 hold_tns_ps 0.0 unannotated 0
   flat-func_ff         PASS    flat func ff PASS setup_wns_ps 198.9 setup_tns_ps 0.0 hold_wns_ps 5.8 hold_tns_ps 0.0 unannotated 0
   flat-shift_ss        PASS    flat shift ss PASS setup_wns_ps 438.3 setup_tns_ps 0.0 hold_wns_ps 22.7 hold_tns_ps 0.0 unannotated 0
   flat-shift_ff        PASS    flat shift ff PASS setup_wns_ps 2238.3 setup_tns_ps 0.0 hold_wns_ps 5.8 hold_tns_ps 0.0 unannotated 0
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

The detail of ``latency-netlist`` is the last line of its log: the planted
sixth register, which must fail, failed as expected, after the five-cycle run
passed (``FIGURE score_latency_cycles 5``).

.. list-table:: Step times
   :header-rows: 1

   * - steps
     - ended (UTC)
     - time
   * - build-tile, final-tile
     - 08:32:17
     - 1 min 24 s
   * - build-top, final-top
     - 08:41:33
     - 9 min 16 s
   * - views
     - 08:48:32
     - 7 min
   * - signoff-tile
     - 08:54:47
     - 6 min 15 s
   * - signoff-top
     - 11:16:42
     - 2 h 21 min 55 s
   * - flat timing, target checks, simulations
     - 11:20:20
     - 3 min 38 s

The lock check is not applicable in the clean clone: the command found no
locked copy beside the clone to compare with, and said so. ``signoff lock`` in the working checkout gave LOCK PASS (0 of 2
locked files missing or changed) on the same commit's ``signoff/`` files.

Excerpts of the top's report
----------------------------

.. code-block:: text

   slack       pass setup/func/SS : 0.015412 ns (at least 0), smp_tgt_data[1] to u_tgt_west.head_data[1]$_DFFE_PP_/D
               pass hold/func/SS : 0.022159 ns (at least 0), u_rst_core.delay_q[1]$_DFF_P_/QN to u_cfg.awready_q$_SDFF_PP0_/D
               pass setup/func/TT : 0.13668 ns (at least 0), smp_tgt_valid to u_tgt_west.tail_data[16]$_DFFE_PP_/D
               pass hold/func/FF : 0.005827 ns (at least 0), u_hub_0.egr_lane[103]$_DFF_P_/QN to u_tgt_east.head_data[21]$_DFF_P_/SI
               pass setup/shift/SS : 0.43869 ns (at least 0), scan_en to u_tile_14/scan_en
               42 of 42 items passed
   clocks      pass port_skew/func/SS/clk_core : 0.031292 ns (at most 0.04715), u_hub_1.ing_lane[133]$_DFFE_PP_/CLK at 0.665, mean 0.6337; 0 of 2334 port registers over
               pass slew/func/TT : 36.74 ps (at most 60), u_hub_0.ing_lane[175]$_DFFE_PP_/CLK; 0 of 14760 pins over
               pass port_skew/func/TT/clk_core : 0.024246 ns (at most 0.04715)
               pass port_skew/func/FF/clk_core : 0.023857 ns (at most 0.04715)
               16 of 16 items passed
   electrical  pass slew/func/SS : 0 pins over; worst u_hub_1.t_q_data[238]$_DFF_P_/D 0.2414 ns (at most 0.32)
               pass capacitance/func/SS : 0 pins over; worst _104352_/Y 5.216 fF (at most 23.04)
               13 of 13 items passed
   ir          pass drop/VDD : 1.4326 % (at most 2.5), 10 mV at clk_tile_tap_0 (162.81, 92.07)
               pass drop/VSS : 2.1937 % (at most 2.5), 15.4 mV at u_tree.u_desc.u_macro (682.963, 165.648)
   drc         pass gds/wires : 0 wires, vias or pins of the database are missing from the GDS
               pass gds/cells : 0 cells differ between the GDS and the database
               pass deck : ran 258 rules
               note: the deck ran on 483 of the die's 2413 windows; --seed draws others
               note: 213546 markers lie in 14 rules that stock blocks break too, and are not judged
   lvs         pass shorts : 0 shorts
               pass opens : 0 of 115846 nets open
               pass ports : 0 of 2406 ports lack their label on their pin
               note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   equiv       pass outputs : 639 of 639 outputs proved equal to the synthesised netlist
               pass registers : 14704 of 14704 registers' next states proved equal to the synthesised netlist
               pass macros : 8067 of 8067 macro inputs proved equal to the synthesised netlist
   bench       16 of 16 items passed (12 runs, BENCH PASS each)
               FIGURE cycles_per_tree 525 (workload, worst 64-node depth-8 tree; goal at most 600)
               cycles per tree: random 481, ready low once a beat 526, ready every other cycle 534,
               ready random 560, slot tests 1331 and 1331
   power       pass total : 194.2 mW on the run test=workload, mode func, corner TT
               macros 151.2 mW (each tva_tile counts with the 5.122 mW of its own run,
               the memories with what their views and the configuration state)
   record      22 of 22 items passed
   levels      pass tva_tile : build/signoff/tva_tile/report.json says PASS

The score latency is not a figure of the sign-off bench. It is measured on
the final netlists of both levels by the ``latency-netlist`` step: 5 cycles
from the tile's partial to the score register, and the planted sixth register
fails.

Excerpts of the tile's report
-----------------------------

.. code-block:: text

   slack       pass setup/func/SS : 0.031146 ns (at least 0), u_merge.g_dim[0].u_dim.frame_2[81]$_DFF_P_/QN to u_merge.g_dim[0].u_dim.trailing_3[1]$_DFF_P_/D
               pass hold/func/FF : 0.007098 ns (at least 0), u_merge.g_pfx_entry[3].slice[65]$_DFF_P_/QN to u_merge.g_pfx_entry[7].slice[10]$_DFF_P_/SI
   clocks      pass slew/func/TT : 24.686 ps (at most 60); 0 of 6670 pins over
               pass port_skew/func/SS/clk_core : 0.01281 ns (at most 0.04715)
               10 of 10 items passed
   electrical  pass slew/func/SS : 0 pins over; worst _53724_/B 0.167 ns (at most 0.32)
               13 of 13 items passed
   ir          pass drop/VDD : 0.14971 % (at most 0.5)
               pass drop/VSS : 0.15471 % (at most 0.5)
   drc         pass deck : ran 258 rules (36 of the die's 99 windows)
   lvs         pass shorts : 0 shorts
               pass opens : 0 of 41037 nets open
   equiv       pass registers : 6670 of 6670 registers' next states proved equal to the synthesised netlist
   power       pass total : 5.122 mW on the run test=ops, mode func, corner TT
   record      14 of 14 items passed

The record
----------

The sign-off command writes ``runs/signoff.csv`` only in a recorded run of
its own and refuses ``--record`` in a release run. The release run therefore
compared its figures with the record as committed: the tile's figures from
tile_signoff_3 and the top's from top_signoff_5, which was the recorded run of
top_route_7. The record check passed at both levels (14 of 14 and 22 of 22
figures within 2%, a slack within 2% of the period). The tile's figures equal
the record. The top's that differ:

.. list-table::
   :header-rows: 1

   * - figure
     - recorded (top_signoff_5, top_route_7)
     - release_1
     - allowed difference
   * - setup_slack_ns
     - 0.003679
     - 0.015412
     - 0.0189
   * - hold_slack_ns
     - 0.009101
     - 0.005827
     - 0.0189
   * - cell_area_um2
     - 13,676
     - 13,795
     - 274
   * - wire_length_um
     - 1,938,440
     - 1,944,339
     - 38,800
   * - power_mw
     - 193.85
     - 194.22
     - 3.88

``runs/signoff.csv`` is left as it was committed (21edd07). It does not hold
the released layout's own figures; these are the ones above. Writing them
takes a recorded run of the top (about 2 h 20 min), which was not made here.

Against top_route_8 and top_check_1
-----------------------------------

The clean rebuild gave the same layouts as the candidate. The tile's final
DEF, netlist and GDS have the same MD5 sums as tile_signoff_3's (DEF
d987d92b..., GDS 1b515a4a...), and its SPEF differs only in the ``*DATE``
line. The top's final DEF (5806c84c...), netlist and GDS (0ee8a81a...) equal
top_route_8's, and its SPEF differs only in the ``*DATE`` line. The views
step found the committed views unchanged (02aaf8f). So there is no difference
to name.

.. list-table::
   :header-rows: 1

   * - figure
     - top_check_1 (top_route_8)
     - release_1
   * - setup at SS, func
     - +15.4 ps
     - +15.4 ps
   * - hold at FF, func
     - +5.8 ps
     - +5.8 ps
   * - worst signal slew
     - 241.4 ps
     - 241.4 ps
   * - register clock slew at TT
     - 36.7 ps
     - 36.7 ps
   * - port registers from the mean, SS / TT / FF
     - 31.3 / 24.2 / 23.9 ps
     - 31.3 / 24.2 / 23.9 ps
   * - flat timing (the steps of top_route_8's record)
     - func SS +12.4 / +22.1, func FF hold +5.8, shift SS +438.3, shift FF
       +2,238.3 ps
     - the same

Checks first judged on this layout here, and passed: drop (VDD 1.43%, VSS
2.19%; top_signoff_5 read 1.35% and 2.19% on top_route_7), DRC, LVS,
equivalence, power (194.2 mW; 193.8 mW on top_route_7), routing, the grid,
macros, bench, gate-level simulation, coverage (lines 98.6%, branches 98.9%)
and mutants.

What was not judged
-------------------

- The sign-off command's lock check (not applicable in a clone with nothing
  beside it; ``signoff lock`` passed in the working checkout).
- Antennas (the kit has no antenna rules), frozen (nothing frozen) and faults
  (no project fault is listed), each not applicable with that reason.
- DRC ran the deck on 483 of the top's 2,413 windows and 36 of the tile's 99,
  as the command draws them. Markers of the rules that stock blocks break too
  (213,546 at the top) are not judged.
- LVS traces the GDS's metal and vias to the cells' pins: the kit has no
  device-level deck, and the tiles are traced to their pins only.
- The memories are black boxes with typical-only timing views. Paths that
  touch them, their power and the drop are estimates.
