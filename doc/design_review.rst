Lacombe-TVA design review
=========================

The plan was reviewed from the statement of work and the plan alone, by
working concrete cases through it. Each row below is a fault that was shown
with a failing case, the change that the plan took, and the test or run that
covers it. The first group of rows (DR) came from the review of the first
plan. The second group (R2) came from a later reading of the plan and the
requirements, and was checked against the design as it then stood. The third
group (R3) came from a review of two later changes, and a row marked open
there gives a fix that the plan has not taken yet. The fourth group (R11)
came from the review of the plan for release 1.1, the recovery of the area
and power that hold repair spends.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 26 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - With one PV accumulator bank the next group's PV waits 16 cycles for
       the merge lane to drain. On the worst depth-8 tree PV and merge then
       run in series, 610 to 650 cycles against 600.
     - high
     - Two accumulator banks in every tile, alternating by group.
     - Top bench run ``test=workload`` on the worst tree (FIGURE
       cycles_per_tree, goal at most 600) and ``test=random``.
   * - DR-2
     - The latency table had a spare sixth register and the test counted
       from the port register's output, so a six-register path read 5.
     - medium
     - Five registers, no spare. The test counts from the port register's
       input.
     - Score latency testbench, which fails above 5 and is seen to fail with
       its extra-stage option.
   * - DR-3
     - A 64x256 macro cannot turn in a 42 um column, so its pins faced the
       tile channel and 1,042 macro nets had 8.75 um to reach the logic.
     - medium
     - Hub column of about 56 um with both macros stacked and their pin
       edges facing a 22 um logic strip.
     - Top floorplan script and the placed-design check
       (``make top-check``: macro orientation, keep-outs, channels),
       global-route overflow in the run records.
   * - DR-4
     - The macros need 50 ps of hold at every input. With a late macro clock
       that is about five delay cells an input, 11,900 cells at the top.
     - medium
     - Macro clock pins tapped ahead of their driving registers. Delay cells
       still needed count in the top's cells.
     - Hold at FF in the top's sign-off, cell count in the run records.
   * - DR-5
     - Gated lane registers are port registers, and gated branches were seen
       84 ps apart against the 30 ps port-skew rule.
     - medium
     - Port registers are never clock-gated.
     - Sign-off clocks check (port skew) at the top.
   * - DR-6
     - Tile 15's scan_out came straight from a flop 850 um from the west
       edge, with 415 ps left after the 500 ps budget for 400 to 510 ps of
       wire.
     - medium
     - Every top chain starts and ends at a flop beside its scan pins at the
       west end.
     - Sign-off timing in func and shift, scan shift simulation through every
       chain. Until those run, the placed-design check traces every chain's
       ends to flops within 24 um of their pins.
   * - DR-7
     - An outline of 935 x 130 um is 7.19 to 1, not 7 to 1.
     - medium
     - The outline is made exactly 7 to 1 from the synthesized tile area and
       frozen with the RTL.
     - Placed-design check of the aspect ratio (``make top-check``) and the
       floorplan script, which stops on an outline that is not 7:1.
   * - DR-8
     - Egress and prefix lanes are not in row order, so a neighbour assuming
       row order misplaces 96 of 128 dims.
     - medium
     - Lane order kept, stated with a worked example in the interface
       specification and used by the model's packers.
     - Top bench checks every egress bit against the model, interface
       specification example, model self-test of the packer.
   * - DR-9
     - A head that lost its tlast swallowed the next one, and every later
       head and prefix partial stayed shifted.
     - high
     - tuser carries kind, first, head and node. A head ends at 3N beats or
       tlast. Prefix partials are paired by head and node.
     - Top bench run ``test=malformed`` (lost tlast, early tlast, wrong kind,
       stray and missing prefix partials).
   * - DR-10
     - A tree packet taken while heads were in flight, or before the targets,
       rewrote the bitmaps and tokens in use.
     - high
     - The next tree packet is held until the step's heads have left and its
       path is returned, or the step is closed.
     - Top bench run ``test=order`` (early tree packet, step closed without
       targets).
   * - DR-11
     - A greedy walk from the root takes the first of two siblings with the
       same token and returns length 2 where 0-2-3 has length 3.
     - medium
     - One pass in node order, deepest accepted node, lowest index on a tie.
     - Top bench run ``test=order`` (case dup_siblings), model self-test.
   * - DR-12
     - Counters on clk_cfg miss one-cycle clk_core events, and a one-cycle
       clk_cfg pulse acts twice in clk_core.
     - medium
     - Counters and status on clk_core, read over the timed path. Commands
       are toggles taken once. Configuration copied at each head's start.
     - Top bench run ``test=config`` (counters against the bench's own
       counts, command and CONFIG write in mid-head).
   * - DR-13
     - The plan gave 300 signals over a tile row against 1,900 tracks. The
       true figures are about 450 signals and 1,000 M6 tracks over a 64 um
       row.
     - low
     - Figures corrected. The floorplan still fits.
     - Global-route congestion map of the top in the run records.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 26 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R2-1
     - A valid chain of nine tokens has depth 9, and the plan rejected any
       tree deeper than 8 because the score store was addressed by
       {node, depth - 1}. Correct attention and paths are required for any
       tree of 64 nodes.
     - high
     - The store is addressed by {group parity, place in group, rank} and
       reused two groups later. Depth has 7 bits. There is no depth limit.
     - Top bench run ``test=order`` (case deep, depth 20), model cases.
   * - R2-2
     - A prefix partial offered before its head started matched no head and
       was dropped, and the head then waited for it forever.
     - high
     - A partial is held until the head it is compared with is known. Only
       partials of earlier heads or nodes are dropped. A later node or head
       marks the expected ones missing.
     - Top bench run ``test=order`` (prefix before its head), ``test=malformed``.
   * - R2-3
     - The close command alone released the next tree packet, which then
       rewrote the bitmaps of groups still being computed.
     - high
     - The command replaces only the wait for the path. Heads in flight
       always finish first.
     - Top bench run ``test=order`` (close_step with heads in flight).
   * - R2-4
     - After an odd number of commands, a reset of one domain alone changed
       one side of the toggle pair and created a command, and a command
       written during a core reset could be lost.
     - medium
     - While either domain is in reset the core's copy follows the register
       without taking a command. Command writes wait while the core is in
       reset.
     - Top bench runs ``test=reset_cfg``, ``test=reset_core`` and
       ``test=reset_cross`` (each reset in every cycle of a command, with the
       toggle register left at 0 and at 1).
   * - R2-5
     - A head cut short after its egress had left had no beat left for its
       error flag, and its egress length was undefined.
     - medium
     - Every head gives 4N beats. Incomplete nodes give zero data, an LSE of
       -inf and the node error flag, and their partials are consumed.
     - Top bench run ``test=malformed`` (early tlast at node 5).
   * - R2-6
     - The reset synchronizer's output falls asynchronously into synchronous
       logic, so some registers clear on one edge and some on the next, and a
       head may copy that mixture.
     - medium
     - Two more flops without asynchronous clear after each synchronizer, so
       assertion is synchronous too. The minimum reset lengths include them.
     - Top bench runs ``test=reset_cfg``, ``test=reset_both`` and
       ``test=reset_cross`` (CONFIG written in every cycle around each
       reset, the next head checked at the value it must read).

Third review
------------

The third review covered two changes made to the plan after the first
review: the egress FIFO, which moved from the hubs into the center and counts
the beats in flight, and the clock gates of the top. It was made from the
statement of work and the changed plan alone.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 26 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R3-1
     - The table of banks left on enable muxes still describes the FIFO in
       the hubs. It names the hubs' data entries, ``u_hub_3.egr_tail`` and a
       49-bit sideband entry loaded on ``ec_push``, which the moved FIFO does
       not have, and its reason is the 41 ps miss over 500 um that the move
       removed. The center's two 561-bit ``queue`` entries load on
       ``egr_tready`` and fall under the 8-bit rule, but the plan neither
       gates them nor lists them on muxes, and the counts of 147 gates and
       13,576 flip-flops do not say which FIFO they include.
     - medium
     - Done. Each ``queue`` entry is clocked through its own gate, enabled by
       ``lane_valid`` and the write pointer ``queue_write``. Both are
       registers, so the enables arrive at 83 and 118 ps and ``egr_tready``
       reaches no gate (the entries never loaded on it). The port registers
       stay on their muxes and the lane stages stay ungated because they load
       in every cycle. The mux table, the enable timing and the counts are
       restated for the FIFO in the center.
     - Run top_gating_2: 149 gates clock 6,046 of 14,696 flip-flops, and
       ``egr_tready`` reaches the same 572 flip-flops as before. The top
       bench runs ``workload``, ``random``, ``backpressure`` and ``egress``
       print the same lines before and after (525, 481, 526, 534 and 560
       cycles a head).
   * - R3-2
     - Nothing sets ``scan_en`` in func, and the tile's budgets take it as a
       func input 250 ps after the clock, as if it came from a hub register.
       From the west pins it starts at 500 ps, and the top's gates in the
       center column are 600 to 690 um away (about 360 to 410 ps of wire).
       With the 47 ps setup of SE and 28 ps of uncertainty, at most 8 ps of
       the 943 are left for its buffer tree, and the scan flip-flops of hubs
       2 and 3 and the tiles east of the center miss outright. No west pin
       can give a tile 250 ps, and a hub register that did would be a scan
       flip-flop, which in shift loads chain data and passes it on to the
       tile's ``scan_en``.
     - medium
     - func sets ``scan_en`` and ``scan_mode`` to 0 by case analysis, with
       the written reason that both are held constant in functional
       operation. ``scan_en`` reaches every gate and scan flip-flop without
       passing a register, and the tile's budget for it applies in shift
       only.
     - The plan's clocks section now states both modes' case analysis. The
       top's func constraints hold both pins at 0, which sign-off's sdc and
       constrained checks read; the shift mode times ``scan_en`` at 5 ns.
   * - R3-3
     - The score store's write data and the bitmap memory's read address come
       from gated banks, so no leaf of the free tree clocks their drivers, and
       the plan does not say which free leaf such a memory takes. The clock
       of any free leaf parts from the gated bank's clock above the gate, and
       the skew and derate between those branches can be as large as the one
       buffer that the rule gains. The 50 ps hold at those 70 inputs (32 data
       bits of each score macro and 6 address bits) then falls back on delay
       cells, about five an input as in DR-4.
     - low
     - Hang such a memory on the net that drives the clock pin of its input
       bank's gate. That net is on the free tree and never stops, and it
       leads the gated bank by the gate's lead (about 20 to 60 ps), which
       covers more of the hold than one buffer. Not done: the memories keep
       the free leaf of their nearest input flops, and the hold at their
       inputs is shown instead. The flow's clock report
       (``flow/tva_top/clock_report.tcl``) gives each memory's worst input
       hold at each corner.
     - Closed by run top_route_6: at FF the score stores' inputs meet hold
       by 15.1 and 14.6 ps and the bitmap memory's by 19.1 ps, with the
       delay cells of the repairs; every memory input of the top meets it
       by 5.7 ps or more.

These cases were worked and found sound:

- With ``egr_tready`` low in any cycle of a head, or in every other cycle,
  the port registers hold their beat, and a push needs a count of two or
  less, so the three places always take the lane stage's beat with or
  without a pop.
- After a long stretch with ``egr_tready`` low, the count falls to two in the
  cycle after the first pop, and the beat pushed then reaches the pins right
  behind the three held beats, so the egress restarts without a gap.
- At one beat a cycle the count settles at two, so the limit of three binds
  only under back-pressure, and two bits hold every value that it takes.
- The first beat after a merge is pushed ``MRG_LAT`` + 1 cycles after
  ``mg_valid`` and is at the pins two cycles later, one more than before,
  which the overlap of the egress with the next head's load absorbs.
- A core reset in mid-head clears the count, ``lane_valid`` and the FIFO in
  the center first, so a beat still in a hub's lane stage is dropped, and the
  tiles' output FIFOs are cleared before the center can merge again.
- ``egr_tready`` selects the next state of 1,684 FIFO bits beside its pin,
  and with the 330 ps budget, three buffer levels and the select it needs
  about 570 ps of the 943.
- The lane stages of hubs 0 and 3 reach the FIFO over about 550 um, and with
  clock to output, the select and setup that stage takes about 530 ps.
- The 583 north pins over the center column fit in its 985 places on M5.
- The 710 signals over tiles 6 and 7 still fit when the M6 tracks under the
  M8 straps are counted as lost to the via stacks from the tiles' M5 straps,
  which leaves about 1,100 of the strip's 2,750, although no global route
  with the lanes ending at the center is named yet.
- The gate's latch closes at the rising edge, so an enable has the whole
  cycle less the gate's setup and lead, and the latest (the maxima at 726 ps)
  keeps about 40 ps after the 5% derate, its wire and a 32-bit gate's lead.
- In shift, SE opens every gate, and gated and free flip-flops of one domain
  share a chain with only the tree's skew between them, which the hold check
  in shift covers.
- The 562 egress port registers now sit together in the center on the free
  tree, instead of on four hub branches up to 500 um apart.
- The move brings about 1,700 flip-flops and their selects (about
  1,000 um2) into the center, which leaves it at about half of the 94.6 um
  column's rows but uses up the 1% of tile growth that the outline allowed.

Review of the release 1.1 plan
------------------------------

The plan for release 1.1 moves the hubs' registers onto the clock trunk below
their tiles' tap, puts the scan chains in order by clock leaf, sets the hold
margins from measured differences and makes the ECO a last-violation fix. It
was reviewed once, from the statement of work, the plan and release 1.0's
records. R11-6 came later, from the candidate's own integration notes.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 26 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R11-1
     - Only the tile-facing hub registers move under the tap. In tva_hub
       ``t_q_data`` loads straight from ``ing_lane`` (256 bits) and
       ``t_pfx_data`` from ``pfx_lane`` through one gate (128 bits), and
       ``ing_lane`` writes both hub memories (512 pins, 50 ps of hold). These
       paths would then cross between the tap subtree and the register tree,
       which share only the clock port.
     - serious
     - Every hub register and the clock pins of both hub memories go under
       the hub's tap, and the memory step of the clock script uses that
       subtree's leaves. The registers that placement pulls more than 60 um
       from the tap take a second subtree of the same hub, which starts one
       trunk buffer earlier (on the tap's input).
     - Hold at FF in the top's sign-off; the hold-buffer classes of the
       final netlist (``make check-targets``); the clock report's hub and
       tile paths, which part at the tap (run top_route_9).
   * - R11-2
     - Dropping the ECO's root delay. The trunk came out about 30 ps late on
       extracted wires (two 15 ps buffers at the roots in top_route_8). With
       1,536 hub port registers on the trunk and 798 not, the mean moves
       about 20 ps, and the center's port registers go from -15.6 to about
       -35 ps at SS.
     - serious
     - A delay at the register tree's root, common to every register not
       under a tap, stays. The clock-tree stage builds it from an estimate
       calibrated by a measured lag, and the global-route stage completes it
       on the routes' estimate, which reads the trunk against the register
       tree within a few picoseconds of the extraction.
     - Sign-off clocks check (port skew, 47.15 ps) at SS, TT and FF.
   * - R11-3
     - A hold margin set from the flow's difference to sign-off (about
       1 ps) leaves nothing for flat timing. Hold inside a tile reads 4 to
       6 ps worse flat than alone (tile_route_1), and 1.0 lost 1.3 ps
       (5.8 flat against 7.1 alone).
     - serious
     - The tile's margin covers the measured flat-timing loss inside the
       tiles on 1.0 as well as the flow's difference to sign-off. Measured
       endpoint by endpoint: the route's estimate reads at most 1.97 ps above
       sign-off, and flat timing loses at most 0.03 ps on the tile's own
       paths (the 1.3 ps of 1.0 is a top path), so the margin is 2 ps.
     - flat-func_ff and flat-shift_ff at FF (run tile_route_2 for the
       measurement).
   * - R11-4
     - Both power goals were already met by 1.0 layouts (top_route_7
       193.85 mW against 194.0; the tile 5.122 against 5.15), so they could
       not fail.
     - serious
     - The goals are 5.11 mW for the tile and 192.5 mW for the macro, about
       half the saving that the aimed hold-buffer cut gives.
     - power_mw goals of both levels.
   * - R11-5
     - The xp cells are not used at either level, so BUFx2 (0.073 um2) is
       already the smallest hold buffer. Replacing every BUFx4 saves at most
       258 um2 at the top and 30 um2 in a tile.
     - minor
     - The area goals rest on the clock and scan fixes. The cell choice is
       counted at those figures. BUFx2 and BUFx4 give the same delay for
       their area, so the mender of the last misses uses BUFx2 for its finer
       step.
     - cell_area_um2 goals.
   * - R11-6
     - The candidate's integration notes list 1,886 of the top's 2,404
       signal pins on other tracks than in 1.0. The pin placer picks tracks
       from the synthesized netlist, which changes with every new tile view,
       so each such change moves pins, and a chip that routed to 1.0's
       abstract would route its top level again.
     - major
     - Each level's pins in a committed table generated from 1.0's LEF
       views; the top places every pin from it with ``place_pin`` and checks
       its regions and groups against the pins (run top_route_10).
     - ``make check-targets`` (final DEF, built and committed LEF against the
       table, exact); ``make test`` steps pins-placed and pins-moved.

Faults found after the 1.1 record
---------------------------------

These came from checking the RTL against the interface specification and the
reference model after record_1_1. Each is mended in 1.2, and each has runs of
a patched copy of the top testbench that fail on the old RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 26 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R12-1
     - A step closed by ``close_step`` before its targets kept
       ``smp_tgt_ready`` high, took the next step's words and returned an
       error path for them. The next step never got its path, and the tree
       after it waited for ever.
     - serious
     - The target gate in ``tva_top`` decides the close against the words
       taken at the pins and shuts the pins until the next tree is stored.
     - ``close_early`` in the top testbench (``tb/run.sh top``, and the
       sign-off bench through the ``order`` run).
   * - R12-2
     - A close among a step's target words let the next tree in, and its
       ``tree_start`` reset the acceptance half-way. The next tree took the
       rest of the words, and the step's path was lost or cut after one word.
     - serious
     - A close after the step's first word has no effect, so the next tree
       waits for the step's path. The tree unit asserts that a stored tree is
       replaced only after its path or before its step has taken a word.
     - ``close_late`` (71 close positions) in the top testbench (also
       through the ``order`` run), with three planted faults of its checks
       (``tb/run.sh faults``).
   * - R12-3
     - A tree packet ended at a beat of wrong kind or node index (N too
       small), took a first beat inside it as its last beat, and after an
       eighth beat without tlast the parser dropped every beat up to the next
       tlast, first beats included. The ports hung.
     - serious
     - The packet ends at tlast, at its eighth beat, or before a first beat
       (an empty last beat to the tree unit), and a bad beat only makes the
       tree invalid. Beats after an eighth beat are strays up to the next
       first beat.
     - ``tree_end`` (seven cases) in the top testbench (also through the
       ``malformed`` run).
   * - R12-4
     - The integration notes asked for ``clk_cfg`` in phase with
       ``clk_core`` without a tolerance, and the paths between the two
       clocks, which the Liberty views cannot show, were signed off with no
       allowance. The worst hold at SS in record_1_1 was such a path
       (+2.31 ps).
     - serious
     - ``clk_cfg`` may come 20 ps before or after ``clk_core``. Both modes'
       constraints add 20 ps to the uncertainty between the clocks, and the
       integration notes give the slack left at SS and FF.
     - Sign-off's slack check in both modes, with the new constraints.
