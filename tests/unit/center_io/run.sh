#!/bin/sh
# Builds and runs the stream-control smoke bench in Verilator.
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
work=$root/build/unit/center_io
mkdir -p "$work"
cd "$root"

verilator --binary --timing -j 4 -Wno-fatal -Wno-UNUSEDPARAM -Wno-TIMESCALEMOD --assert \
  --top-module tb_center_io --Mdir "$work" -o tb_center_io \
  rtl/tva_pkg.sv rtl/tva_io_heads.sv rtl/tva_io_ingress.sv rtl/tva_io_prefix.sv \
  rtl/tva_io_egress.sv rtl/tva_io_status.sv rtl/tva_center_io.sv \
  tests/unit/center_io/center_core_standin.sv tests/unit/center_io/tb_center_io.sv > "$work/build.log"

status=0
for args in "+rate=1" "+gaps=30 +stall=40 +seed=2" "+stall=70 +merge_gap=9 +qk_lag=40 +seed=3" \
            "+gaps=60 +stall=20 +seed=4" "+reset_at=700 +gaps=20 +stall=30 +seed=5" \
            "+reset_at=2500 +seed=6"; do
  # shellcheck disable=SC2086
  if "$work/tb_center_io" $args > "$work/run.log" 2>&1 && grep -q "^BENCH PASS" "$work/run.log" \
     && ! grep -q -E "BENCH FAIL|%Error" "$work/run.log"; then
    echo "pass: $args ($(grep -m 1 "^heads" "$work/run.log"))"
  else
    echo "FAIL: $args"
    grep -m 10 -E "Error|FAIL" "$work/run.log" || tail -n 5 "$work/run.log"
    status=1
  fi
done
exit $status
