#!/usr/bin/env bash
# Checks of every landing, run from the project's root
set -u
cd "$(dirname "$0")/.." || exit 2
out=build/ci
mkdir -p "$out"
passed=0
failed=0

# step NAME EXPECT COMMAND...: EXPECT is pass, or fail for a check that must catch a planted fault
step() {
  local name=$1 expect=$2
  shift 2
  local log=$out/$name.log start=$SECONDS verdict
  if "$@" >"$log" 2>&1; then verdict=pass; else verdict=fail; fi
  if [ "$verdict" = "$expect" ]; then
    passed=$((passed + 1))
    printf 'PASS  %-22s %5d s\n' "$name" $((SECONDS - start))
  else
    failed=$((failed + 1))
    printf 'FAIL  %-22s %5d s  (%s)\n' "$name" $((SECONDS - start)) "$log"
    tail -n 5 "$log" | sed 's/^/      /'
  fi
}

# Sources, RTL, benches and their coverage
step tile-function pass signoff run signoff/tva_tile.toml --only lock,design,bench,coverage -j 8 --out $out/tile-function
step top-function pass signoff run signoff/tva_top.toml --only lock,design,bench,coverage -j 8 --out $out/top-function
step tile-mutants pass signoff run signoff/tva_tile.toml --only mutants -j 8 --out $out/tile-mutants
step top-mutants pass signoff run signoff/tva_top.toml --only mutants -j 8 --out $out/top-mutants

# Tile through global placement, its equivalence and its layout targets
step tile-place pass make tile-place
step tile-layout pass python3 scripts/check_layout.py tva_tile build/tva_tile/3_3_place.def
step tile-layout-fault fail python3 scripts/check_layout.py tva_tile build/tva_tile/3_3_place.def --fault chain
step tile-equiv pass make tile-equiv
step tile-scan pass make check-scan LEVEL=tva_tile NETLIST=build/tva_tile/3_3_place.v
step tile-scan-fault fail make check-scan LEVEL=tva_tile NETLIST=build/tva_tile/3_3_place.v SCAN_FAULT=swap

# Constraints of every level
step tile-early pass signoff run signoff/tva_tile.toml --early build/tva_tile/3_3_place.def -j 8 --out $out/tile-early
step tile-views pass make tile-views
step top-synth pass make top-synth
step top-early pass signoff run signoff/tva_top.toml --early build/tva_top/1_synth.v -j 8 --out $out/top-early

# Hold-buffer classes on a hand-counted netlist, and on netlists that it must refuse
step hold-classes pass make check-hold-classes
step hold-classes-refused pass make check-hold-classes-refused

# Pins against the committed tables of release 1.0's pins: the committed LEF views
# and the tile's placed DEF, and the check failing on one pin moved in a DEF and a LEF
step pins-placed pass make check-pins-placed
step pins-moved pass make check-pins-moved

# Four-state reset and score latency on the synthesized netlists
step reset-x-rtl pass make check-reset-x NETLIST=rtl
step reset-x-synth pass make check-reset-x NETLIST=build/tva_top/1_synth.v TILE_NETLIST=build/tva_tile/1_synth.v
step latency-synth pass make check-latency-netlist NETLIST=build/tva_top/1_synth.v TILE_NETLIST=build/tva_tile/1_synth.v

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
