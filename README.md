# Lacombe-TVA

Lacombe-TVA is the token-tree verification attention unit of one attention core of an
LLM serving accelerator. For one 128-dim head it attends every node of a speculative
draft tree of up to 64 tokens over its own ancestors, merges the result with the
prefix-cache partial and streams out one BF16 row and one FP32 log-sum-exp per node.
At the end of the step it returns the longest accepted path. It is one hard macro in
ASAP7 at 943 ps (SS, 0.63 V, 100 C): 16 hardened tiles and a top with 12 SRAM macros.

The design is specified in `doc/plan.rst` (units, pipeline, budgets, floorplan, clocks,
resets, scan) and `doc/interface.rst` (ports, packets, registers and the outcome where
requests meet). `doc/design_review.rst` holds the review findings and what covers
them, `doc/model.rst` the reference model and its accuracy, `doc/signoff.rst` how the
design is signed off, and `runs/` the record of every layout and sign-off run that
decided something. Pictures of both levels' final GDS are `doc/tva_top_gds.png` and
`doc/tva_tile_gds.png` (`make gds-pictures`); `doc/tva_tile_routed.png`,
`doc/tva_top_placed.png` and `doc/tva_top_routed.png` are drawn from the DEF.

## Status

The design is **signed off**: release 1.0. One `make signoff` from a clean
checkout of commit 5214812, with the sign-off command in release mode at both
levels, gave SIGNOFF PASS for the tile and for the top, and all 20 steps
passed (run release_1, `runs/release_1.rst`, 2 h 49 min). The clean rebuild
reproduced the layouts of tile_signoff_3 and top_route_8 exactly, and the
views step found the committed views unchanged. The release note is
`doc/release.rst`, the integration notes `doc/integration.rst`.

At 1.0's commit, `runs/signoff.csv` held the figures of the recorded runs
tile_signoff_3 and top_signoff_5 (top_route_7), not the released top's own;
the release run's record check found every figure within the command's 2%
(`runs/release_1.rst`, section The record). The file now holds release 1.2's
figures (record_1_3), and `signoff/pending` is empty. The known limits of 1.0
(memories with typical-only timing, the ECO's size, hold buffers at the top,
the coverage exclusion) are listed in the release note.

**Release 1.2 is signed off: its recorded whole sign-off gave SIGNOFF PASS at
both levels, and all 20 steps of `make signoff` passed** (run record_1_3,
commit c0c5b18, `runs/record_1_3.rst`, 2 h 10 min). Its release run in release
mode has not been made, so 1.0 (commit 5214812) stays the released version.
1.2 mends three faults of the RTL that 1.0 and 1.1 share: a step closed
by `close_step` took the next step's target words, a close among a step's
words let the next tree in and lost or cut the step's path, and tree packets
ended at the wrong beat, so that the ports hung. It also states how far
`clk_cfg` may lie from `clk_core` at the pins (20 ps either way) and signs off
every path between the two clocks with it. Each fault has runs in the top
testbench that fail on the old RTL (`close_early`, `close_late` and
`tree_end`, which the sign-off bench reaches through its `order` and
`malformed` runs). The tile is 1.1's, the top was laid out again with 1.1's
flow (run top_route_11), and every pin is still 1.0's, so both LEF views equal
1.0's byte for byte. The first recorded run of these layouts, record_1_2,
failed one step: flat timing at FF read hold 2.7 ps short, because the flat
session timed four inputs of one gate as switching together, which sign-off's
timer does not and which cannot occur on that path. Flat timing now takes the
inputs of a gate one by one, and the layout did not change. The faults of 1.0
and how a chip avoids them are in the release note.

Release 1.1 (record_1_1, commit 92f22e8) passed its recorded whole sign-off
but was never released, because these faults were found before its release
run. 1.2 keeps all that 1.1 changed: each hub's registers hang below the clock
tap of its four tiles, the scan chains run in order by clock leaf, hold is
repaired on the global routes and trimmed and mended to what each path needs,
the trunk's nets keep double spacing, and every signal pin is placed from
committed tables of 1.0's pins (runs tile_route_3, top_route_9 and
top_route_10).

![Final GDS of the top, run top_route_11 (release 1.2)](doc/tva_top_gds.png)

**RTL freeze.** The RTL is frozen at commit 3b566c0. From here on an RTL change needs a
reason from a report, a review or a failing test. At that commit the tile's
synthesized cells take 5,016 um2, 58.0% of its 8,650.8 um2 core, and the tile's die is
105.570 x 83.700 um (8,836.2 um2). The top's outline is 1,262.604 x 180.372 um, exactly
7:1, or 227,738 um2 (0.228 mm2).

| target (statement of work) | limit | measured | run (commit) |
|---|---|---|---|
| whole sign-off | SIGNOFF PASS at both levels | SIGNOFF PASS at both levels in release mode, 20 of 20 steps of `make signoff` | release_1 (5214812) |
| clk_core at SS with 5% OCV, tile | 943 ps | met: setup +31.1 ps at SS, hold +7.1 ps at FF (sign-off) | release_1 (5214812) |
| clk_core at SS with 5% OCV, top | 943 ps | met: setup +15.4 ps at SS, hold +5.8 ps at FF (sign-off, 42 of 42 items) | release_1 (5214812) |
| flat timing across both levels | no negative slack, SS and FF, both modes | func SS setup +12.4 ps, hold +22.1 ps; func FF hold +5.8 ps; shift SS and FF met (setup +438.3 and +2,238.3 ps) | release_1 (5214812), flat steps |
| throughput, worst 64-node depth-8 tree | at most 600 cycles a head, counted over the heads of a step that share one depth-first tree, their row loads included | 525 in the sign-off bench; 526 with egress ready low once at every beat, 534 with ready in every other cycle and 560 with ready low half the time. A step of a single head takes about 620, because the next tree waits for the step's heads to leave (design specification, section Throughput) | release_1 (5214812), bench |
| throughput, random depth-8 tree | (second run) | 481 | release_1 (5214812), bench |
| score latency, tile partial to score | at most 5 cycles | 5 on the final netlists of both levels, and the sixth register fails | release_1 (5214812), latency-netlist step |
| outline | 7:1 strip | 1,262.604 x 180.372 um, exactly 7:1; die-area goal 227,738.4 um2 | release_1 (5214812), check-targets-top step and goals |
| channels between tiles | at most 10 um | 8.652 um between the tile rows, 7.276 um between groups 0 and 1 and groups 2 and 3 (repeater rows), 4.60 to 6.40 um from a tile to its hub's memories | release_1 (5214812), check-targets-top step |
| tile utilization | 58% | 58.0% at synthesis sizing, 67.5% routed with taps | release_1 (5214812), check-targets-tile step |
| layers | tiles M1-M5, top M2-M7, power M8-M9 | as set in the flow; sign-off's routing and DRC checks pass at both levels | release_1 (5214812) |
| SLVT share | at most 35% a level | tile 21.8%, top 5.0% | release_1 (5214812), check-targets steps |
| clock gating | full scan and clock gating | flip-flops behind a clock gate: tile 5,304 of 6,670 (79.5%), top 6,046 of 14,696 (41.1%), synthesized | release_1's synthesized netlists (5214812), `scripts/gated_flops.py` |
| slew and capacitance | Liberty's and the SDC's limits (slew 320 ps) | met at both levels: top worst 241.4 ps at SS, tile 167.0 ps, none over at any corner; capacitance met | release_1 (5214812) |
| port-register clock skew | within 5% of the period (47.15 ps) of the mean | top 31.3 ps at SS, 24.2 ps at TT, 23.9 ps at FF; tile 12.8 ps at SS | release_1 (5214812) |
| clock slew at registers | 60 ps at TT (sign-off's limit) | top 36.7 ps, tile 24.7 ps | release_1 (5214812) |
| static IR drop | 0.5% tile, 2.5% top | tile 0.150% VDD and 0.155% VSS; top 1.43% VDD and 2.19% VSS | release_1 (5214812) |
| power at TT | (reported) | tile 5.12 mW, whole macro 194.2 mW | release_1 (5214812) |
| coverage, lines and branches | 90% each level | tile 99.1% and 98.9%, top 98.6% and 98.9% | release_1 (5214812) |
| cells | planned 29,000 a tile and 66,000 top (at most 1.5 times that) | 28,931 a tile and 60,376 top synthesized; 105,725 top standard cells placed (taps, fill and decap left out), 523,053 over both levels | release_1 (5214812) |
| bit-exact results | model | every egress and path bit of the 12 top runs (16 bench items), on RTL and on both netlists (gatesim 24 of 24) | release_1 (5214812), bench and gatesim |
| recorded figures | `runs/signoff.csv` holds the signed-off layouts' figures | not renewed for 1.0: at 5214812 it held tile_signoff_3's tile figures (the released tile) and top_signoff_5's top figures (top_route_7, not the released top); the release run's record check passed against it, 14 of 14 and 22 of 22 within 2% (top setup +15.4 ps against +3.7 ps recorded); the file now holds 1.1's figures | release_1 (5214812), top_signoff_5 (048b700), record_1_1 (92f22e8) |

Release 1.2's goals and targets on its layouts (tile_route_3, top_route_11),
from the recorded whole sign-off record_1_3 (commit c0c5b18); the release run
of 1.2 is still to come:

| goal or target | limit | 1.2 | run (commit) |
|---|---|---|---|
| tile cell area | at most 5,620 um2 | 5,455.2 um2 (1.0: 5,807.6) | record_1_3 (c0c5b18), tile goals |
| tile power at TT | at most 5.11 mW | 5.072 mW (1.0: 5.122) | record_1_3 (c0c5b18), tile goals |
| top cell area | at most 12,600 um2 | 11,848.2 um2 (1.0: 13,795.0; 1.1: 11,885.5) | record_1_3 (c0c5b18), top goals |
| macro power at TT | at most 192.5 mW | 191.40 mW (1.0: 194.22; 1.1: 192.04) | record_1_3 (c0c5b18), top goals |
| hold buffers (own aim, a third of 1.0) | tile 1,665, top 9,318 | tile 490, top 8,549 | record_1_3 (c0c5b18), check-targets steps |
| tile cells (statement of work) | planned 29,000, at most 1.5 times that | 28,931 synthesized | record_1_3 (c0c5b18), tile size check |
| whole sign-off | SIGNOFF PASS at both levels, every step of `make signoff` | SIGNOFF PASS at both levels, 20 of 20 steps (record_1_2: 19 of 20, flat-func_ff read hold -2.7 ps with joint inputs) | record_1_3 (c0c5b18) |
| timing, top and tile | 943 ps at SS with 5% OCV | sign-off: top setup +6.6 ps at SS, hold +0.9 ps at FF and +2.3 ps at SS (42 of 42); tile +41.3 ps and +3.7 ps. Flat timing 4 of 4: func SS setup +6.5 ps, hold +2.4 ps; func FF hold +1.0 ps; shift SS and FF hold +2.4 and +1.0 ps | record_1_3 (c0c5b18) |
| `clk_cfg` against `clk_core` at the pins | stated tolerance held by sign-off | 20 ps either way in both modes; worst crossing hold +2.3 ps at SS and +11.5 ps at FF with it (`doc/integration.rst`, Clocks) | sign-off in record_1_3 (c0c5b18); crossing slack from a session of the open timer on top_route_11 |
| pins | release 1.0's LEF | equal at both levels: final DEF, built LEF and committed LEF against the pin tables | record_1_3 (c0c5b18), check-targets steps |
| clock slew at registers | 60 ps at TT | top 34.6 ps (1.1: 54.3 ps), tile 24.3 ps | record_1_3 (c0c5b18) |
| port-register clock skew | 47.15 ps | top 31.1, 22.7 and 17.8 ps at SS, TT and FF; tile 13.1 ps at SS | record_1_3 (c0c5b18) |
| static IR drop | 0.5% tile, 2.5% top | tile 0.169% VDD; top 1.69% VDD and 2.18% VSS | record_1_3 (c0c5b18) |
| recorded figures | `runs/signoff.csv` holds the 1.2 layouts' figures | met: written by record_1_3 | record_1_3 (c0c5b18) |
| release 1.2 | clean-checkout `make signoff` in release mode, SIGNOFF PASS | **open**: not run yet | none yet |

The ECO grew from 55 to 523 cells, most of them hold buffers on hub 1's ingress lanes into the tree unit (`runs/top_route_11.rst`). Sign-off's timer and flat timing both take a gate's inputs one by one, so neither credits the real speed-up of inputs that switch within a few picoseconds of each other: up to 5.5 ps at FF for the OR4x1 of record_1_2's miss (`scripts/spice/or4x1_joint.sh`, `runs/record_1_3.rst`).

The design is about 530,000 cells (29,000 a tile, 66,000 for the top), 31% over the statement of work's estimate of 404,000, mostly in the tiles' two merge units, the center core's store queues and log-sum-exp unit, and the top's kept prefix adders (see the Sizes section of `doc/plan.rst`).

## Tests

The checks of every landing run from the project's root:

```
make test
```

It runs the sign-off command's lock, design, bench and coverage checks on both levels
(90% of lines and branches), the mutants of both levels, takes the tile through
synthesis and global placement, checks the placed tile against its floorplan and scan
targets (and sees that check fail on a planted fault), proves the placed netlist equal
to the RTL, shifts the placed tile's scan chains (and sees a planted swap fail), holds
the constraints of both levels to their limits (`signoff run --early`), checks the
hold-buffer classes of `scripts/hold_classes.py` against a hand-counted netlist in
`scripts/testdata/` (and sees the script refuse a changed count and netlists that it
cannot read), compares the committed LEF views and the placed tile's pins with the
pin tables of release 1.0 (`scripts/pins.py`, and sees the check fail on one pin
moved by one database unit and on a LEF line that it does not read), and runs the
four-state reset and score latency simulations on the
synthesized netlists. It ends with a line `N passed, M failed`. CI calls it through
`.ci/run`, which installs what it needs first.

The whole sign-off is

```
make signoff
```

It builds both levels to GDS from a clean checkout, runs the sign-off command on
each level, flat timing at SS and FF in both modes, the target checks
(`scripts/check_targets.py`, which also print each level's hold buffers by launching
cell, capturing pin and unit from `scripts/hold_classes.py`, and compare each level's
final DEF and LEF views with its pin table), the netlist simulations
(reset, scan, latency) and the reset runs from random start states, and ends with one
table of all steps (`doc/signoff.rst`). Only SIGNOFF PASS at both levels signs the
design off. The release run is
`make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=12`, which applies the
sign-off command's release bars at both levels and compares their figures with
the record in `runs/signoff.csv` (`doc/release.rst`); the command writes that
record only in a run of its own (`--record`). In release_1 on 15 cores, with 12 for the sign-off command, the
layouts took 11 minutes, the views 7, the tile's sign-off 6 and the top's 2 h 22 min,
2 h 49 min in all.

`tb/run.sh` runs the testbenches alone, `python3 model/gen_cases.py` rewrites the test
vectors in `tests/cases/`, and the layout stages have their own targets (`make
tile-place`, `tile-final`, `tile-gds`, `tile-views`, `top-place`, `top-final`,
`top-gds`, `top-views`), one database a stage under `build/`. `make views` writes
the hand-off views of both levels and refreshes the committed LEF and Liberty in
`views/`.

## Tools

The project needs the `signoff` command, which is the project's sign-off: only its
SIGNOFF PASS at every level signs the design off. Synthesis, the router, the simulator
and the equivalence checker are named, with their versions and the step each one runs,
in `tools/README.rst`. OpenROAD, Verilator, Yosys and KLayout do the rest, and
ngspice runs the cell simulation of `scripts/spice/or4x1_joint.sh`, which no
check depends on.
