#!/bin/sh
# Builds the vectors and runs the benches of tva_merge_dim, tva_prob and tva_lse.
set -e
cd "$(dirname "$0")/../../.."
out=build/unit_math
mkdir -p "$out"
python3 tests/unit/math/gen_vectors.py "$out"

status=0
for unit in merge_dim prob lse; do
  rm -rf "$out/$unit"
  verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal --quiet \
    --top-module "tb_tva_$unit" -Mdir "$out/$unit" -o bench \
    rtl/tva_pkg.sv rtl/tva_tables_pkg.sv rtl/tva_math_pkg.sv rtl/tva_prefix_add.sv "rtl/tva_$unit.sv" \
    "tests/unit/math/tb_tva_$unit.sv" > "$out/$unit.build.log" 2>&1
  "$out/$unit/bench" "+vectors=$out/$unit.hex" > "$out/$unit.log"
  grep "^tva_" "$out/$unit.log"
  if [ "$(grep -c '^PASS$' "$out/$unit.log")" -ne 1 ]; then
    echo "FAIL tva_$unit"
    status=1
  fi
done
exit $status
