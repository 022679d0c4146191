#!/bin/bash
# Smoke benches of the hub, the tree unit, the configuration block and the sampler link
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${OUT:-$root/build/unit/integ}
seed=${SEED:-1}
here=$root/tests/unit/integ
rtl=$root/rtl

declare -A files
files[tva_hub_tb]="$rtl/tva_pkg.sv $rtl/tva_prefix_add.sv $rtl/tva_add4.sv $rtl/tva_hub.sv $rtl/tva_sram_64x256.sv $rtl/models/fakeram7_64x256.sv"
files[tva_tree_tb]="$rtl/tva_pkg.sv $rtl/tva_tree.sv $rtl/tva_sram_64x28.sv $rtl/tva_rf_64x64.sv $rtl/models/fakeram7_64x28.sv $rtl/models/fakeregfile_64x64.sv"
files[tva_cfg_tb]="$rtl/tva_pkg.sv $rtl/tva_cfg.sv"
files[tva_link_tb]="$rtl/tva_skid.sv $rtl/tva_rst_sync.sv $root/tb/AO22x1_ASAP7_75t_L.sv"

status=0
for bench in tva_hub_tb tva_tree_tb tva_cfg_tb tva_link_tb; do
  mkdir -p "$out/$bench"
  if ! verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal --assert \
      --top-module "$bench" --Mdir "$out/$bench" -o "$bench" \
      ${files[$bench]} "$here/$bench.sv" > "$out/$bench/build.log" 2>&1; then
    tail -20 "$out/$bench/build.log"
    echo "FAIL $bench (build)"
    status=1
    continue
  fi
  "$out/$bench/$bench" "+verilator+seed+$seed" > "$out/$bench/run.log" 2>&1 || true
  if grep -q "^BENCH PASS" "$out/$bench/run.log"; then
    echo "PASS $bench"
  else
    tail -5 "$out/$bench/run.log"
    echo "FAIL $bench"
    status=1
  fi
done
exit $status
