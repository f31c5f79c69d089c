#!/usr/bin/env bash
# ==========================================================================
# check_reset_x_eco.sh
# Four-state reset simulation of the patched 1.2 top
# ==========================================================================

# Usage: scripts/check_reset_x_eco.sh [RTL files], from anywhere, once make
# eco-source has written the patched copy. The RTL and the four-state bench
# are the copy's, and each file given replaces the copy's RTL file of the
# same name. DSK_SOURCE names the copy, DSK_WORK the build folder.

set -u
cd "$(dirname "$0")/.."

flow_home=${FLOW_HOME:-/opt/orfs/flow}
source=${DSK_SOURCE:-build/eco/src}
work=${DSK_WORK:-build/checks/reset_x_eco/rtl}
bench=$source/tb/checks/dsk_reset_x_tb.sv

# The kit's clock gate model is read where it is installed
icg=$flow_home/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

fail() {
    echo "FAIL  check_reset_x_eco cannot run: $1"
    exit 1
}

design=build/eco/designs/dsk_top.json
[ -f "$design" ] || fail "no patched copy in $source, run make eco-source first"

# The sign-off JSON of the copy names its files by their path from the
# project's root
mapfile -t rtl < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' \
    "$design") || fail "$design not read"
for file in "$@"; do
    [ -f "$file" ] || fail "missing replacement $file"
    found=0
    for index in "${!rtl[@]}"; do
        if [ "$(basename "${rtl[$index]}")" = "$(basename "$file")" ]; then
            rtl[$index]=$file
            found=1
        fi
    done
    [ $found = 1 ] || fail "$file replaces no RTL file of the copy"
done
for file in "$icg" "$source"/rtl/model/*.sv "${rtl[@]}" "$bench"; do
    [ -f "$file" ] || fail "missing source $file"
done
grep -q '\bhirq\b' "$bench" || fail "$bench does not watch hirq, the bench patch is missing"
command -v iverilog >/dev/null || fail "no iverilog"
mkdir -p "$work"

# ---- Compile ---------------------------------------------------------------

# The kit's cells carry specify paths that Icarus declines with a 'sorry'.
# Those lines are left out, every other message of the kind is reported.
iverilog -g2012 -s dsk_reset_x_tb -o "$work/sim.vvp" \
    "$icg" "$source"/rtl/model/*.sv "${rtl[@]}" "$bench" > "$work/compile.log" 2>&1
status=$?
grep -v "ifnone with an edge-sensitive path" "$work/compile.log" \
    | grep -E '^[^ :]+:[0-9]+: ' | sort -u > "$work/messages.txt"
if [ $status -ne 0 ]; then
    echo "Icarus Verilog $(iverilog -V 2>&1 | head -n 1 | cut -d' ' -f4) cannot build the RTL:"
    grep -E ': (error|syntax error|sorry|assert)' "$work/messages.txt" | grep -v 'constant selects in always_' \
        | sed 's/^/    /'
    if ! grep -q -E ': (error|syntax error|assert)' "$work/messages.txt"; then
        tail -n 5 "$work/compile.log" | sed 's/^/    /'
    fi
    fail "iverilog exit status $status, see $work/compile.log"
fi
limits=$(grep -c 'sorry' "$work/messages.txt")
[ "$limits" -gt 0 ] && echo "INFO  $limits Icarus limitations noted, see $work/messages.txt"

# ---- Simulate --------------------------------------------------------------

timeout 1200 vvp -n "$work/sim.vvp" > "$work/run.log" 2>&1 || fail "vvp failed, see $work/run.log"
result=$(grep '^RESULT' "$work/run.log") || fail "no result in $work/run.log"
grep -q '^XCHECK hirq ' "$work/run.log" || fail "hirq not reported in $work/run.log"
grep '^XCHECK .* unknown' "$work/run.log" | sed 's/^XCHECK /FAIL  /'
known=$(grep -c '^XCHECK .* known$' "$work/run.log")
unknown=$(echo "$result" | sed -n 's/.*unknown=\([0-9]*\).*/\1/p')
cycles=$(echo "$result" | sed -n 's/.* cycles=\([0-9]*\).*/\1/p')
valid=$(echo "$result" | sed -n 's/.*valid_cycles=\([0-9]*\).*/\1/p')
echo "INFO  $known of $((known + unknown)) control signals known over $cycles core cycles after the release"
echo "INFO  every tributary valid in $valid of those cycles"
if [ "$unknown" != 0 ]; then
    echo "check_reset_x_eco: $unknown signals unknown after reset"
    exit 1
fi
echo "check_reset_x_eco: all passed"
