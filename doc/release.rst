Lacombe-TVA release notes
=========================

Release 1.0 is the signed-off hard macro of Lacombe-TVA: for the tile and for
the top, the GDS, the LEF abstract, Liberty views at SS, TT and FF, the final
netlists and parasitics, and the run records under ``runs/``. It is released
when one ``make signoff`` from a clean checkout, with the sign-off command in
release mode at both levels, ends with every step passed.

Release 1.2 (signed off, not released yet)
------------------------------------------

1.2 mends three faults of the RTL that 1.0 and 1.1 share, and states and
signs off the phase that the chip may leave between ``clk_cfg`` and
``clk_core``. Its outline and pins are 1.0's: both LEF views equal 1.0's byte
for byte. The tile is 1.1's (tile_route_3), and the top is laid out again
with 1.1's flow (top_route_11), so the top's Liberty views are new.

- ``close_step`` is decided against the target words taken at the pins. A
  step closed before its first word takes none, and words offered meanwhile
  wait for the next tree. A close after the step's first word changes
  nothing: the step returns its path and the next tree waits for it. Before,
  a closed step took the next step's words and answered them with an error
  path, and a close among a step's words let the next tree in, which took
  the rest of the words, so a path was lost or cut after one word.
- A tree packet ends at tlast, after its eighth beat, or before a first
  beat, which then opens its own packet. A bad beat makes the tree invalid
  without ending the packet. Before, a bad beat ended the packet (so N came
  out too small), a first beat inside a packet was taken into it, and after
  an eighth beat without tlast the parser dropped every beat up to the next
  tlast, first beats included. The ports hung in each case.
- ``clk_cfg`` may reach its pin up to 20 ps before or after ``clk_core``, and
  every path between the two clocks is signed off with that (Lacombe-TVA
  integration notes, section Clocks).

Each fault has runs that fail on the old RTL and pass on the new one
(``close_early``, ``close_late`` and ``tree_end`` in the top testbench, which
the sign-off bench reaches through its ``order`` and ``malformed`` runs).

Its recorded whole sign-off, record_1_3 (commit c0c5b18, clean clone,
``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12``, 2 h 10 min), gave
SIGNOFF PASS at both levels, passed all 20 steps and wrote
``runs/signoff.csv``. The first such run, record_1_2, had failed flat timing
at FF by 2.7 ps, because the flat session timed the four inputs of one gate
as switching together, where sign-off's timer takes them one by one and
where the inputs come 28 ps apart. Flat timing now takes them one by one as
well, and the layouts are those of record_1_2 (``runs/record_1_3.rst``). The
release run in release mode has not been made, so 1.0 stays the released
version.

.. list-table:: 1.0, 1.1 and 1.2 (release_1, record_1_1 and record_1_3)
   :header-rows: 1

   * - figure
     - 1.0
     - 1.1
     - 1.2
   * - top cell area (goal at most 12,600 um2)
     - 13,795.0 um2
     - 11,885.5 um2
     - 11,848.2 um2
   * - tile cell area (goal at most 5,620 um2)
     - 5,807.6 um2
     - 5,455.2 um2
     - 5,455.2 um2
   * - macro power at TT (goal at most 192.5 mW)
     - 194.22 mW
     - 192.04 mW
     - 191.40 mW
   * - tile power at TT (goal at most 5.11 mW)
     - 5.122 mW
     - 5.072 mW
     - 5.072 mW
   * - hold buffers, top and tile
     - 27,955 and 4,994
     - 8,771 and 490
     - 8,549 and 490
   * - ECO at the top
     - 3,506 cells, 5,041 nets
     - 55 cells, 100 nets
     - 523 cells, 837 nets
   * - top setup at SS, hold at FF
     - +15.4 ps, +5.8 ps
     - +21.3 ps, +1.1 ps
     - +6.6 ps, +0.9 ps (flat timing: +1.0 ps at FF)
   * - tile setup at SS, hold at FF
     - +31.1 ps, +7.1 ps
     - +41.3 ps, +3.7 ps
     - +41.3 ps, +3.7 ps
   * - clock slew at registers, top at TT (at most 60 ps)
     - 36.7 ps
     - 54.3 ps
     - 34.6 ps
   * - port-register skew, top at SS (at most 47.15 ps)
     - 31.3 ps
     - 33.9 ps
     - 31.1 ps
   * - IR drop, top VDD and VSS (at most 2.5%)
     - 1.43%, 2.19%
     - 1.62%, 2.19%
     - 1.69%, 2.18%
   * - pins
     - (1.0's LEF)
     - equal to 1.0's LEF at both levels
     - equal to 1.0's LEF at both levels

Known limits added by 1.2: the top's ECO grew from 55 to 523 cells, most of
them hold buffers on hub 1's ingress lanes into the tree unit, whose clock
came 62 ps later than the lanes' once extracted (``runs/top_route_11.rst``);
setup at SS is +6.5 ps in the flow, on the center's log-sum-exp unit and the
tiles' partials into hub 2. Sign-off's timer and flat timing take the inputs
of a gate one by one, so neither credits the speed-up of a gate whose inputs
do switch within a few picoseconds of each other. For the OR4x1 behind
record_1_2's flat miss, a transistor-level simulation gives up to 5.5 ps at FF
with all four edges together and none at a spread of 10 ps
(``scripts/spice/or4x1_joint.sh``). Timed with joint inputs, every end of the
four flat sessions meets hold but the two ``key_used`` ends of that miss,
whose inputs cannot meet. 1.1's limits below stay, except
where the table gives new figures.

Release 1.1 (not released)
--------------------------

1.1 passed its recorded whole sign-off but was not released, because the
faults that 1.2 mends were found before its release run. Its changes carry
over into 1.2. It recovered the area and power that hold repair spent in 1.0,
with 1.0's function, RTL, outline and pins. What changed was the layout under
the pins and the timing views:

- each hub's registers and memories hang on subtrees below the clock tap of
  its four tiles, and the trees are balanced again on the global routes;
- the scan chains run in order by clock leaf;
- hold is repaired on the global routes only, trimmed to what each path needs
  and mended end by end, and the ECO is a last-violation fix (55 cells);
- the trunk's nets keep double spacing;
- every signal pin is placed from a committed table of 1.0's pins and checked
  against it (Lacombe-TVA integration notes, section Pins).

Its recorded whole sign-off, record_1_1 (commit 92f22e8, clean clone,
``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12``), gave SIGNOFF PASS at
both levels and passed all 20 steps. Its known limits: hold at FF was +1.1 ps
at the top, within the margins derived from measured differences and with the
8 ps hold uncertainty on top; the macro's power was 0.46 mW inside its goal;
and the ECO's port-register step put ``ing_tready``'s register on a clock leaf
62 um away, which gave 54.3 ps of clock slew (``runs/record_1_1.rst``).

Release 1.0
-----------

1.0 is **released**. It is commit 5214812 (flow of 5ae693e, views of
02aaf8f): the tile of tile_signoff_3 and the top of top_route_8. Its release
run, release_1, was one ``make signoff SIGNOFF_FLAGS=--release
SIGNOFF_JOBS=12`` from a clean checkout of that commit. It gave SIGNOFF PASS at
both levels in release mode, with nothing on the pending list, and passed all
20 steps in 2 h 49 min (``runs/release_1.rst``). The rebuild gave the same
DEF, netlists and GDS as the candidate's runs, and the views step found the
committed views unchanged.

.. list-table:: Sign-off verdicts
   :header-rows: 1

   * - level
     - run
     - verdict
   * - tile
     - release_1, release mode
     - SIGNOFF PASS tva_tile: 28 passed; not applicable: lock, frozen,
       macros, antenna, levels, faults
   * - top
     - release_1, release mode
     - SIGNOFF PASS tva_top: 30 passed; not applicable: lock, frozen,
       antenna, faults

The lock check is not applicable in a clean clone, which has the locked
limits nowhere beside it; ``signoff lock`` in the working checkout passed on
the same files. Antennas (the kit has none), frozen (nothing frozen), faults
(no project fault listed), and at the tile macros and levels, have nothing to
judge.

1.0 carries the three RTL faults that 1.2 mends (section Release 1.2). A chip
on 1.0 avoids them in two ways. It writes ``close_step`` only for a step whose
targets it will not send, and offers the next step's targets only once
``STATUS`` shows the next tree stored (``TREES`` has counted it and
``tree_loaded`` reads 1). And it sends every tree packet with tlast on its
last beat, in at most eight beats, with every beat of kind tree and its node
index in order, and with no first beat inside it.

Rebuilding it
-------------

From a clean checkout, with the tools of ``tools/README.rst`` and the sign-off
command installed:

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=12

This builds the tile and the top from their RTL to GDS, writes and checks the
views, runs the sign-off command on each level in release mode, flat timing,
the target checks and the netlist and reset simulations, and ends with one
table of all steps in ``build/signoff/steps/summary.txt``. The views step fails
if the rebuilt LEF or Liberty views differ from the committed ones, so the
release run also shows that the committed views are those of the released
layouts. The release bars compare both levels' figures with the record,
``runs/signoff.csv``, within 2% (2% of the period for a slack); the sign-off
command writes that record only in a run of its own with ``--record``, never
in a release run. release_1 took 2 h 49 min on 15 cores, 2 h 22 min of it in
the top's sign-off. The flow's thread count (8) and the sign-off command's
cores (12) are fixed, and the flow gave the same layouts from a clean
checkout as in the candidate's runs. The outputs stay under ``build/``: ``build/LEVEL/6_final.gds``,
``build/LEVEL/views/`` and ``build/signoff/``.

Figures against the statement of work
-------------------------------------

All from release_1 (commit 5214812).

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - release 1.0
   * - clk_core at SS, 5% OCV
     - 943 ps
     - top setup +15.4 ps at SS, hold +5.8 ps at FF; tile +31.1 and +7.1 ps
       (sign-off); flat across both levels func SS +12.4 ps, FF hold +5.8 ps
   * - throughput, worst depth-8 tree
     - 600 cycles a head
     - 525 (481 on a random depth-8 tree)
   * - score latency
     - 5 cycles
     - 5 on the final netlists, and a sixth register fails the check
   * - outline
     - 7:1
     - 1,262.604 x 180.372 um
   * - channels between tiles
     - 10 um
     - 8.652 um between rows, 7.276 um between groups
   * - tile utilization
     - 58%
     - 58.0% at synthesis sizing, 67.5% routed with taps
   * - SLVT share
     - 35% a level
     - tile 21.8%, top 5.0%
   * - static IR drop
     - 3% a rail, shared as 0.5% tile and 2.5% top
     - tile 0.155%, top 2.19% (VSS; VDD 1.43%)
   * - signal slew
     - 320 ps
     - top worst 241.4 ps, tile 167.0 ps, none over
   * - clock slew at registers
     - 60 ps at TT
     - top 36.7 ps, tile 24.7 ps
   * - port registers from the mean
     - 47.15 ps
     - top 31.3 ps at SS, tile 12.8 ps
   * - power at TT
     - (reported)
     - whole macro 194.2 mW, tile 5.12 mW
   * - coverage, lines and branches
     - 90%
     - tile 99.1% and 98.9%, top 98.6% and 98.9%

Known limits and open items
---------------------------

- The memories are the kit's fake macros. Their timing views are typical
  only, so every path that touches them is an estimate, as are their power and
  the drop near them. Their layout is empty in the GDS, and DRC and LVS take
  them as black boxes at their LEF pins.
- The top's last stage is an ECO that adds, moves or resizes about 3,500 cells
  (3,506 in top_route_8, touching 5,041 nets). It does more than a
  last-violation fix.
- Hold repair at the top puts in many buffers: 7,181 hold buffers at global
  route in top_route_8, besides those of the ECO. The top's hold slack at FF is
  +5.8 ps.
- Coverage leaves out one unreachable guard in ``tva_tree`` (2 of 992 points),
  with its reason in the sign-off configuration: the ingress ends every tree
  packet at its eighth beat, so a ninth is never counted.
- ``runs/signoff.csv`` holds the recorded figures of tile_signoff_3 and of
  top_signoff_5 (top_route_7), not the released top's own. release_1 compared
  its figures with it and found all within 2%. The sign-off command writes the
  record only in a recorded run of its own, which was not made after the
  release.
- DRC ran the deck on a drawn subset of windows (483 of the top's 2,413), and
  LVS traces metal and vias to the cells' pins, since the kit has no
  device-level deck.

Reset table
-----------

Every row of the reset table in the plan (section Resets) passes on the
released netlists or RTL, so no reset case is listed as a miss. In release_1
the four-state reset runs passed on RTL and on both final netlists, the reset
runs from random start states passed, the reset crossing passed, and the
sign-off bench's reset runs (reset_core, reset_cfg, reset_both, reset_cross,
reset_groups) passed.
