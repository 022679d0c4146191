#!/usr/bin/env bash
# Runs for the close_step and tree packet faults: tb/faults/run.sh from the project root
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root" || exit 2
mkdir -p build/tb/faults
# patch writes no file through a link, and build/ may be one
out=$(cd build/tb/faults && pwd -P)
period=0.943

# The top bench is kept as it is, so these runs build a copy of it with the
# patch applied
bench=$out/tva_top_tb.sv
if ! patch -s -o "$bench" tb/tva_top_tb.sv tb/faults/tva_top_tb.patch >"$out/patch.log" 2>&1; then
  echo "FAIL  patch of tb/tva_top_tb.sv (see $out/patch.log)"
  echo "0 passed, 1 failed"
  exit 1
fi

# kit cells that the RTL instantiates and no RTL file models
cells=
for cell in ICGx2_ASAP7_75t_L AO22x1_ASAP7_75t_L; do
  if ! grep -q "module $cell" $(cat tb/rtl.f); then
    cells="$cells tb/$cell.sv"
  fi
done

if ! verilator --binary --timing --assert -j 2 -Wno-fatal --top-module tva_top_tb -f tb/rtl.f $cells "$bench" \
    -Mdir "$out" -o sim >"$out/build.log" 2>&1; then
  echo "FAIL  build (see $out/build.log)"
  grep -m 5 '%Error' "$out/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi

passed=0
failed=0

# run EXPECT PLUSARGS...; EXPECT is pass, or fail:TEXT for a run that must fail
# with TEXT in one of its BENCH FAIL lines
run() {
  local expect=$1
  shift
  local name log verdict
  name=$(echo "$*" | tr -d '+' | tr ' ' ',')
  log=$out/$name.log
  "$out/sim" "$@" +period_ns=$period >"$log" 2>&1
  if [ "$(grep -v '^- ' "$log" | grep -v '^$' | tail -n 1)" = "BENCH PASS" ] \
      && ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' "$log"; then
    verdict=pass
  elif grep '^BENCH FAIL' "$log" | grep -qF -- "${expect#fail:}"; then
    verdict=$expect
  else
    verdict=fail
  fi
  if [ "$verdict" = "$expect" ]; then
    passed=$((passed + 1))
    printf 'PASS  %-40s %s\n' "$*" "$([ "$expect" = pass ] || echo 'fails as it must')"
  else
    failed=$((failed + 1))
    printf 'FAIL  %-40s (%s)\n' "$*" "$log"
    grep -m 3 -e 'BENCH FAIL' -e '%Error' "$log" | sed 's/^/      /'
  fi
}

for test in close_early close_late tree_end order malformed; do
  run pass +test=$test
done

# each new check against a planted fault
run "fail:before the previous step's path was formed" +test=close_late +plant=path_unseen
run "fail:did not reach every place of close_step" +test=close_late +plant=close_short
run "fail:after the next tree was let in" +test=close_late +plant=close_far

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
