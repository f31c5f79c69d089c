#!/usr/bin/env bash
# ==========================================================================
# check_farrow_gate.sh
# Lane Farrow clock gate activity in the top testbench
# ==========================================================================

# Usage: scripts/check_farrow_gate.sh [OVERRIDE_DIR], from anywhere. A file in
# OVERRIDE_DIR replaces the RTL file of the same name. DSK_WORK names the
# build folder.

set -u
cd "$(dirname "$0")/.."

work=${DSK_WORK:-build/checks/farrow_gate/rtl}
runs="delays resets"

DSK_WORK=$work scripts/check_activity.sh farrow_gate tb/checks/dsk_farrow_gate.sv \
    "Farrow gate" "Farrow clock gate enabled while the lane does not run" "$runs" "$@"
status=$?
[ $status -eq 0 ] || exit $status

# ---- Coverage --------------------------------------------------------------

# A lane that no run stopped outside reset has not been checked at all
for lane in u_lane_xi u_lane_xq u_lane_yi u_lane_yq; do
    closed=0
    for test in $runs; do
        count=$(sed -n "s/^NOTE  Farrow gate $lane closed in \([0-9]*\) cycles.*/\1/p" "$work/$test.log" 2>/dev/null)
        closed=$((closed + ${count:-0}))
    done
    if [ "$closed" -eq 0 ]; then
        echo "FAIL  farrow_gate $lane: closed in no cycle of $runs"
        status=1
    fi
done
exit $status
