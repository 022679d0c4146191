Lacombe-TVA design review
=========================

The plan was reviewed from the statement of work and the plan alone, by
working concrete cases through it. Each row below is a fault that was shown
with a failing case, the change that the plan took, and the test or run that
covers it. The first group of rows (DR) came from the review of the first
plan. The second group (R2) came from a later reading of the plan and the
requirements, and was checked against the design as it then stood.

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
