# Lacombe-TVA

Lacombe-TVA is the token-tree verification attention unit of one attention core of an
LLM serving accelerator. For one 128-dim head it attends every node of a speculative
draft tree of up to 64 tokens over its own ancestors, merges the result with the
prefix-cache partial and streams out one BF16 row and one FP32 log-sum-exp per node.
At the end of the step it returns the longest accepted path. It is one hard macro in
ASAP7 at 943 ps (SS, 0.63 V, 100 C): 16 hardened tiles and a top with 12 SRAM macros.

![Routed top, run top_route_8](doc/tva_top_routed.png)

The design is specified in `doc/plan.rst` (units, pipeline, budgets, floorplan, clocks,
resets, scan) and `doc/interface.rst` (ports, packets, registers and the outcome where
requests meet). `doc/design_review.rst` holds the review findings and what covers
them, `doc/model.rst` the reference model and its accuracy, `doc/signoff.rst` how the
design is signed off, and `runs/` the record of every layout and sign-off run that
decided something. The routed tile is in `doc/tva_tile_routed.png`.

## Status

The design is **not signed off**. The tile is signed off on the current limits
and its rebuilt views (SIGNOFF PASS, run tile_signoff_3). The top's whole
sign-off of top_route_7 (top_signoff_5, commit 048b700, recorded in
`runs/signoff.csv`) passed every check but one: four egress port registers had
102.7 ps of clock slew at TT, against 60 ps. The slew limit on signal pins, open
on 68 pins before, now passes with no pin over (worst 252.9 ps), because the
channels between groups 0 and 1 and between groups 2 and 3 hold repeater rows
and every wire between the hubs has a repeater there (top_route_7). Setup and
hold are met at every corner (+3.7 ps at SS, +9.1 ps at FF), port registers
stay within 31.3 ps of the mean (limit 47.15 ps), the static drop is 2.19%
(limit 2.5%), and DRC, LVS, equivalence, gate-level simulation, bench, coverage
and mutants pass.

The clock-slew miss is fixed in the flow, and the layout rebuilt from the clock
tree (top_route_8, commit 5ae693e, views 02aaf8f) has 36.7 ps there at TT by the
flow's clock report. Its partial sign-off of clocks, slack and electrical
(top_check_1) passes all three: 36.7 ps of clock slew at TT, setup +15.4 ps at
SS, hold +5.8 ps at FF, no slew miss. That layout has not had a whole sign-off
yet (`runs/top_route_8.rst`). Figures credited to top_signoff_5 below are of
top_route_7, which shares its placement with top_route_8 but not its clock tree,
routes or ECO; on top_route_8 the drop, DRC, LVS, power and the function checks
are not yet judged. `runs/signoff.csv` holds top_route_7's figures, so a whole
run of top_route_8 without `--record` would fail the record check (setup +3.7
against +15.4 ps); the release run writes the record anew. `signoff/pending` is
empty, because no check is known to fail on top_route_8 and the release bars
allow no open item. Release 1.0 is the run of `make signoff` in
release mode from a clean checkout (`doc/release.rst`).

**RTL freeze.** The RTL is frozen at commit 3b566c0. From here on an RTL change needs a
reason from a report, a review or a failing test. At that commit the tile's
synthesized cells take 5,016 um2, 58.0% of its 8,650.8 um2 core, and the tile's die is
105.570 x 83.700 um (8,836.2 um2). The top's outline is 1,262.604 x 180.372 um, exactly
7:1, or 227,738 um2 (0.228 mm2).

| target (statement of work) | limit | measured | run (commit) |
|---|---|---|---|
| whole sign-off | SIGNOFF PASS at both levels | tile PASS; top **not signed off**: FAIL on the clock slew of four registers at TT alone (top_signoff_5); fixed in top_route_8, whose whole run is still to come | tile_signoff_3 (036a91e), top_signoff_5 (048b700) |
| clk_core at SS with 5% OCV, tile | 943 ps | met: setup +31.1 ps, hold +7.1 ps (sign-off) | tile_signoff_3 (036a91e) |
| clk_core at SS with 5% OCV, top | 943 ps | met: setup +3.7 ps at SS, hold +9.1 ps at FF (sign-off, 42 of 42 items); top_route_8 reads +16.9 and +5.8 ps in the flow | top_signoff_5 (048b700), top_route_8 (5ae693e) |
| flat timing across both levels | no negative slack, SS and FF, both modes | func SS setup +12.4 ps, hold +22.1 ps; func FF hold +5.8 ps; shift SS and FF met (setup +438.3 and +2,238.3 ps) | top_route_8 (5ae693e), `make flat-timing` |
| throughput, worst 64-node depth-8 tree | at most 600 cycles a head | 525 in the sign-off bench; 526 with egress ready low once at every beat, 534 with ready in every other cycle and 560 with ready low half the time (bench run backpressure) | top_gating_2 (37266e3), bench |
| throughput, random depth-8 tree | (second run) | 481 | top_signoff_5 (048b700), bench |
| score latency, tile partial to score | at most 5 cycles | 5 on the final netlists of both levels, and the sixth register fails | top_route_8 (5ae693e), `make check-final` |
| outline | 7:1 strip | 1,262.604 x 180.372 um, exactly 7:1; die-area goal 227,738.4 um2 | top_route_8 (5ae693e), `make check-targets-top` |
| channels between tiles | at most 10 um | 8.652 um between the tile rows, 7.276 um between groups 0 and 1 and groups 2 and 3 (repeater rows), 4.60 to 6.40 um from a tile to its hub's memories | top_route_8 (5ae693e), `make check-targets-top` |
| tile utilization | 58% | 58.0% at synthesis sizing, 67.5% routed with taps | tile_signoff_3 (036a91e), `make check-targets` |
| layers | tiles M1-M5, top M2-M7, power M8-M9 | as set in the flow; sign-off's routing and DRC checks pass at both levels | tile_signoff_3 (036a91e), top_signoff_5 (048b700) |
| SLVT share | at most 35% a level | tile 21.8%, top 5.0% | tile_signoff_3 (036a91e) by top_route_3's check, top_route_8 (5ae693e), `make check-targets-top` |
| clock gating | full scan and clock gating | flip-flops behind a clock gate: tile 5,304 of 6,670 (79.5%), top 6,046 of 14,696 (41.1%), synthesized | tile synthesis of tile_signoff_2 (0125bca), top_gating_2 (37266e3), `scripts/gated_flops.py` |
| slew and capacitance | Liberty's and the SDC's limits (slew 320 ps) | met at both levels: top worst 252.9 ps at SS, none over at any corner (68 pins over in top_signoff_4); capacitance met | tile_signoff_3 (036a91e), top_signoff_5 (048b700) |
| port-register clock skew | within 5% of the period (47.15 ps) of the mean | met: 31.3 ps at SS, 20.2 ps at TT, 18.5 ps at FF (sign-off); 31.4 ps at SS in the flow's report of top_route_8 | top_signoff_5 (048b700), top_route_8 (5ae693e) |
| clock slew at registers | 60 ps at TT (sign-off's limit) | missed in top_signoff_5 (102.7 ps on four egress port registers moved onto the tree unit's memory clock net); met on top_route_8: 36.7 ps (partial sign-off top_check_1) | top_signoff_5 (048b700), top_check_1 (02aaf8f) |
| static IR drop | 0.5% tile, 2.5% top | tile 0.155%; top 1.35% VDD and 2.19% VSS | tile_signoff_2 (0125bca), top_signoff_5 (048b700) |
| power at TT | (reported) | tile 5.12 mW, whole macro 193.8 mW | tile_signoff_2 (0125bca), top_signoff_5 (048b700) |
| coverage, lines and branches | 90% each level | tile 99.1% and 98.9%, top 98.6% and 98.9% | tile_signoff_2 (0125bca), top_signoff_5 (048b700) |
| cells | planned 29,000 a tile and 66,000 top (at most 1.5 times that) | 28,931 a tile and 60,376 top synthesized; 103,617 top cells placed, 523,053 over both levels | tile_signoff_2 (0125bca), top_signoff_5 (048b700) |
| bit-exact results | model | every egress and path bit of the 12 top runs (16 bench items), on RTL and on both netlists (gatesim 24 of 24) | top_signoff_5 (048b700), bench and gatesim |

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
the constraints of both levels to their limits (`signoff run --early`), and runs the
four-state reset and score latency simulations on the synthesized netlists. It ends
with a line `N passed, M failed`. CI calls it through `.ci/run`, which installs what
it needs first.

The whole sign-off is

```
make signoff
```

It builds both levels to GDS from a clean checkout, runs the sign-off command on
each level, flat timing at SS and FF in both modes, the target checks
(`scripts/check_targets.py`), the netlist simulations (reset, scan, latency) and the
reset runs from random start states, and ends with one table of all steps
(`doc/signoff.rst`). Only SIGNOFF PASS at both levels
signs the design off. The release run is
`make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=12`, which applies the
sign-off command's release bars at both levels and compares their figures with
the record in `runs/signoff.csv` (`doc/release.rst`); the command writes that
record only in a run of its own (`--record`). On 15 cores the layouts take about 7 minutes, the tile's
sign-off 15 minutes and the top's about two hours, most of it in DRC and timing.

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
in `tools/README.rst`. OpenROAD, Verilator, Yosys and KLayout do the rest.
