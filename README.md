# Lacombe-TVA

Lacombe-TVA is the token-tree verification attention unit of one attention core of an
LLM serving accelerator. For one 128-dim head it attends every node of a speculative
draft tree of up to 64 tokens over its own ancestors, merges the result with the
prefix-cache partial and streams out one BF16 row and one FP32 log-sum-exp per node.
At the end of the step it returns the longest accepted path. It is one hard macro in
ASAP7 at 943 ps (SS, 0.63 V, 100 C): 16 hardened tiles and a top with 12 SRAM macros.

![Placed top, run top_place_14](doc/tva_top_placed.png)

The design is specified in `doc/plan.rst` (units, pipeline, budgets, floorplan, clocks,
resets, scan) and `doc/interface.rst` (ports, packets, registers and the outcome where
requests meet). `doc/design_review.rst` holds the review findings and what covers
them, `doc/model.rst` the reference model and its accuracy, and `runs/` the record of
every layout run that decided something.

## Status

The design is **not signed off**. The RTL is complete and passes every testbench run
bit-exact against the model, and both levels are synthesized and placed on the
designed floorplan. The tile meets 943 ps after placement and after its clock tree,
and the top is within the placement goal (WNS -43.2 ps against -47 ps). Clock tree at
the top, routing, GDS and the whole sign-off run have not been done yet. Open items are in `signoff/pending`.

| target (statement of work) | limit | measured | run (commit) |
|---|---|---|---|
| clk_core at SS with 5% OCV, tile | 943 ps | met: +56.1 ps placed, +22.6 ps after the clock tree | tile_cts_1 (1cb1ccb) |
| clk_core at SS with 5% OCV, top | 943 ps (goal at placement: WNS >= -47 ps) | WNS -43.2 ps, TNS -1.03 ns placed, hold -34.0 ps before the clock tree | top_place_14 (ee3f022) |
| throughput, worst 64-node depth-8 tree | at most 600 cycles a head | 525 | sign-off bench, `make test` step top-function (16a2976) |
| throughput, random depth-8 tree | (second run) | 481 | sign-off bench, `make test` step top-function (16a2976) |
| score latency, tile partial to score | at most 5 cycles | 5 | `tb/tva_latency_tb.sv`, `tb/run.sh latency` (16a2976) |
| outline | 7:1 strip | 1,262.604 x 180.372 um, exactly 7:1 | top_place_14 (ee3f022) |
| channels between tiles | at most 10 um | 8.652 um widest | top_place_14 (ee3f022) |
| tile utilization | 58% | 58% at the floorplan, 61.6% placed, 66.5% after the clock tree | tile_cts_1 (1cb1ccb) |
| layers | tiles M1-M5, top M2-M7, power M8-M9 | as set in the flow and held by `scripts/check_layout.py` (both levels) | `make test` step tile-layout (16a2976), `make top-check` on top_place_14 |
| SLVT share | at most 35% a level | tile 19.1% placed, top 9.3% placed | tile_cts_1 (1cb1ccb), top_place_14 (ee3f022) |
| static IR drop | 1.0% tile, 2.0% top | not measured yet | none |
| cells | about 24,000 a tile, 20,000 top, 404,000 placed | 29,166 a tile and 67,784 top synthesized, 544,440 in all | `make test` step tile-place (16a2976), top_place_14 (ee3f022) |
| bit-exact results | model | every egress and path bit of 12 top runs | sign-off bench, `make test` (16a2976) |

The cell count is 35% over the estimate. The two merge units of each tile (about 3,900
cells each), the center core (about 33,000 cells with its 16-entry store queues and
the log-sum-exp unit) and the top's kept prefix adders account for most of it. QN stays at 4, see `doc/plan.rst`.

## Tests

The checks of every landing run from the project's root:

```
make test
```

It runs the sign-off command's lock, design, bench and mutants checks on both levels, takes the tile through synthesis and
global placement, checks the placed tile against its floorplan and scan targets (and
sees that check fail on a planted fault), proves the placed netlist equal to the RTL,
and holds the constraints of both levels to their limits (`signoff run --early`). It
ends with a line `N passed, M failed` and takes about 31 minutes on 15 cores, most of it the top's mutants (19 minutes). CI calls
it through `.ci/run`, which installs what it needs first.

`tb/run.sh` runs the testbenches alone, `python3 model/gen_cases.py` rewrites the test
vectors in `tests/cases/`, and `make tile-place`, `make tile-cts`, `make top-place`
drive the layout stages (one database a stage under `build/`).

## Tools

The project needs the `signoff` command, which is the project's sign-off: only its
SIGNOFF PASS at every level signs the design off. Synthesis, the router, the simulator
and the equivalence checker are named, with their versions and the step each one runs,
in `tools/README.rst`. OpenROAD, Verilator, Yosys and KLayout do the rest.
