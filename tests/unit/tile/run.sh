#!/bin/bash
# Tile smoke testbench: vectors from the model, then the bench in Verilator
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${OUT:-$root/build/unit/tile}
seed=${SEED:-1}
here=$root/tests/unit/tile

python3 "$here/tile_vectors.py" --out "$out/vectors" --seed "$seed"

verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-UNUSEDPARAM --assert \
  --top-module tile_smoke_tb --Mdir "$out/obj" -o tile_smoke_tb \
  "$root/rtl/tva_pkg.sv" \
  "$here/ICGx2_ASAP7_75t_L.sv" \
  "$root/rtl/tva_icg.sv" \
  "$root/rtl/tva_tile_product.sv" \
  "$root/rtl/tva_tile_align.sv" \
  "$root/rtl/tva_merge_dim.sv" \
  "$root/rtl/tva_tile_merge.sv" \
  "$root/rtl/tva_tile.sv" \
  "$here/tile_smoke_tb.sv" > "$out/build.log" 2>&1 || { tail -40 "$out/build.log"; exit 1; }

"$out/obj/tile_smoke_tb" +dir="$out/vectors" "+verilator+seed+$seed" ${PLUSARGS:-} | tee "$out/run.log"
grep -q "^BENCH PASS" "$out/run.log"
