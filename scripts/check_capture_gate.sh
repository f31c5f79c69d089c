#!/usr/bin/env bash
# ==========================================================================
# check_capture_gate.sh
# Lane capture clock gate activity in the top testbench
# ==========================================================================

# Usage: scripts/check_capture_gate.sh [OVERRIDE_DIR], from anywhere. A file
# in OVERRIDE_DIR replaces the RTL file of the same name. DSK_WORK names the
# build folder.

set -u
cd "$(dirname "$0")/.."

work=${DSK_WORK:-build/checks/capture_gate/rtl}
runs="delays resets"

DSK_WORK=$work scripts/check_activity.sh capture_gate tb/checks/dsk_capture_gate.sv \
    "capture gate" "capture clock gate \(not open in reset\|open before the start\)" "$runs" "$@"
status=$?
[ $status -eq 0 ] || exit $status

# ---- Coverage --------------------------------------------------------------

# A lane whose gate no run saw in reset and before the start has not been
# checked at all
for lane in u_lane_xi u_lane_xq u_lane_yi u_lane_yq; do
    reset=0
    closed=0
    for test in $runs; do
        line=$(grep -h "^NOTE  capture gate [^ ]*\.$lane\.u_write in reset" "$work/$test.log" 2>/dev/null)
        count=$(echo "$line" | sed -n 's/.* in reset in \([0-9]*\) cycles.*/\1/p')
        reset=$((reset + ${count:-0}))
        count=$(echo "$line" | sed -n 's/.* before the start in \([0-9]*\) cycles.*/\1/p')
        closed=$((closed + ${count:-0}))
    done
    if [ "$reset" -eq 0 ] || [ "$closed" -eq 0 ]; then
        echo "FAIL  capture_gate $lane: in reset in $reset cycles and before the start in $closed cycles of $runs"
        status=1
    fi
done
exit $status
