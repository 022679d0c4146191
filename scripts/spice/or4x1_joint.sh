#!/usr/bin/env bash
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
deck=$here/or4x1_joint.sp
work=${1:-build/spice/or4x1_joint}

# Kit
if [ -n "${PDK_ROOT:-}" ] && [ -d "$PDK_ROOT/asap7/netlist" ]; then
    kit=$PDK_ROOT/asap7
elif [ -n "${PDK_ROOT:-}" ] && [ -d "$PDK_ROOT/netlist" ]; then
    kit=$PDK_ROOT
else
    kit=/opt/pdk/asap7
fi
netlist=$kit/netlist/asap7sc7p5t_28_L.sp
osdi=$kit/models/osdi/bsimcmg.osdi
for file in "$netlist" "$osdi" "$kit/models/ngspice/7nm_FF.pm" "$kit/models/ngspice/7nm_SS.pm"; do
    [ -r "$file" ] || { echo "missing kit file: $file" >&2; exit 2; }
done
command -v ngspice >/dev/null || { echo "ngspice not on PATH" >&2; exit 2; }

mkdir -p "$work"
work=$(cd "$work" && pwd)

# Cell subcircuit
# The OSDI BSIM-CMG model only binds to instances named N..., and it has no W
# parameter (the fin count sets the width), so both are fixed on the way out.
awk '
/^\* Design:[ \t]+OR4x1_ASAP7_75t_L[ \t]*$/ { keep = 1 }
keep && /^\.subckt OR4x1_ASAP7_75t_L / { top = 1 }
keep {
    sub(/[ \t]+\$.*/, "")
    if ($0 ~ /^\+[ \t]*$/) next
    if ($0 ~ /^M[0-9]/) { $0 = "N" $0; gsub(/ W=[^ ]*/, "") }
    print
}
keep && top && /^\.ends/ { exit }
' "$netlist" > "$work/or4x1_L.sp"
grep -q '^\.subckt OR4x1_ASAP7_75t_L ' "$work/or4x1_L.sp" || { echo "OR4x1_ASAP7_75t_L not found in $netlist" >&2; exit 2; }
[ "$(grep -c '^NM' "$work/or4x1_L.sp")" -eq 10 ] || { echo "expected 10 transistors in OR4x1_ASAP7_75t_L" >&2; exit 2; }

# Corners
# Supply and temperature are those of the FF and SS Liberty headers.
write_corner() {
    local name=$1 models=$2 temperature=$3 supply=$4
    mkdir -p "$work/$name"
    cp "$work/or4x1_L.sp" "$work/$name/or4x1_L.sp"
    printf 'osdi %s\n' "$osdi" > "$work/$name/.spiceinit"
    cat > "$work/$name/corner.sp" <<EOF
.include $kit/models/ngspice/$models
.temp $temperature
.param supply = $supply
EOF
}
write_corner ff 7nm_FF.pm 0 0.77
write_corner ss 7nm_SS.pm 100 0.63

# Simulation
# Two threads per corner, the two corners side by side.
declare -A job
for corner in ff ss; do
    ( cd "$work/$corner" && OMP_NUM_THREADS=2 ngspice -b "$deck" > ngspice.log 2>&1 ) &
    job[$corner]=$!
done
failed=0
for corner in ff ss; do
    if ! wait "${job[$corner]}"; then
        echo "ngspice failed for $corner, see $work/$corner/ngspice.log" >&2
        failed=1
    fi
done
[ $failed -eq 0 ] || exit 1

# Results
status=0
for corner in ff ss; do
    log=$work/$corner/ngspice.log
    if grep -qi 'timestep too small\|simulation(s) aborted' "$log"; then
        echo "$corner: transient aborted, see $log" >&2
        status=1
    fi
    count=$(grep '^RESULT ' "$log" | awk '
        function number(text) { return text ~ /^-?[0-9.]+([Ee][-+]?[0-9]+)?$/ }
        NF == 7 && number($5) && number($6) && number($7)' | wc -l)
    if [ "$count" -ne 16 ]; then
        echo "$corner: $count of 16 measurements complete, see $log" >&2
        status=1
    fi
done
[ $status -eq 0 ] || exit 1

{
    printf '%-6s %-8s %-28s %9s %11s %11s %8s\n' corner load case "delay_B" "delay_first" "slew_Y" "vs_case1"
    for corner in ff ss; do
        grep '^RESULT ' "$work/$corner/ngspice.log" | awk -v corner="$corner" '
        {
            load = ($2 == 0) ? "6.75fF" : "pi7.6fF"
            skew = $4 * 1e12
            delay = $5 * 1e12
            slew = $6 * 1e12
            if ($3 == 0) {
                single[load] = delay
                name = "1 B alone"
                first = delay
            } else if (skew == 0) {
                name = "2 A,B,C,D together"
                first = delay
            } else {
                name = sprintf("3 A,C,D %+g ps from B", skew)
                first = (skew < 0) ? delay - skew : delay
            }
            printf "%-6s %-8s %-28s %9.2f %11.2f %11.2f %+8.2f\n", toupper(corner), load, name, delay, first, slew, delay - single[load]
        }'
    done
} | tee "$work/results.txt"

echo
echo "delays and slews in ps; delay 50%-50%, slew 10-90%; input slew 16.6 ps 10-90%"
echo "delay_B from B's 50% crossing, delay_first from the earliest input's"
