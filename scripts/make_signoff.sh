#!/bin/sh
# ==========================================================================
# make_signoff.sh
# Both levels from their sources to sign-off, with the project's checks
# ==========================================================================

# Called by make signoff from the project's root, with MAKE, BUILD,
# LANE_SIGNOFF_JOBS, TOP_SIGNOFF_JOBS and SIGNOFF_FLAGS in the environment.
# The lane is built from the shared RTL, the top from the patched copy of
# make eco-source, which adds the slip interrupt. Independent steps run
# side by side:
#
#   lane-flow, lane-hold, lane-views
#   lane-signoff                 | top-flow, top-eco
#   top-signoff, top-ir          | checks | scan-sims
#
# The checks and scan simulations run inside the patched copy. Each step
# writes its log, exit status and wall time under $BUILD/steps; the summary
# lists every step with its verdict, and the script fails if any step
# failed or could not run.

steps=$BUILD/steps
rm -rf "$steps"
mkdir -p "$steps"

# step NAME COMMAND...: runs the command with its output in NAME.log
step() {
    name=$1
    shift
    start=$(date +%s)
    echo "make signoff: $name started $(date -u +%H:%M:%S)"
    "$@" > "$steps/$name.log" 2>&1
    status=$?
    echo $status > "$steps/$name.rc"
    echo $(($(date +%s) - start)) > "$steps/$name.seconds"
    echo "make signoff: $name ended with status $status after $(cat "$steps/$name.seconds") s"
    return $status
}

# A step that never ran counts as failed
skipped() {
    echo "skipped: $2" > "$steps/$1.log"
    echo 1 > "$steps/$1.rc"
    echo 0 > "$steps/$1.seconds"
}

lane_signoff() {
    signoff run signoff/dsk_lane.toml -j "$LANE_SIGNOFF_JOBS" $SIGNOFF_FLAGS
}

top_signoff() {
    signoff run signoff/dsk_top_irq.toml -j "$TOP_SIGNOFF_JOBS" $SIGNOFF_FLAGS
}

top_branch() {
    if step top-flow $MAKE --no-print-directory top-final; then
        step top-eco $MAKE --no-print-directory top-eco
    else
        skipped top-eco "the top's flow failed"
    fi
}

# The drop check reads the top's sign-off run for the cells' power
top_signoff_branch() {
    step top-signoff top_signoff
    step top-ir $MAKE --no-print-directory eco-check-top-ir
}

STEPS="lane-flow lane-hold lane-views lane-signoff top-flow top-eco top-signoff top-ir checks scan-sims"

begin=$(date +%s)
if step lane-flow $MAKE --no-print-directory lane-final &&
   step lane-hold $MAKE --no-print-directory lane-hold &&
   step lane-views $MAKE --no-print-directory lane-views; then
    step lane-signoff lane_signoff &
    lane=$!
    top_branch
    wait $lane
    if [ "$(cat "$steps/top-eco.rc")" = 0 ]; then
        top_signoff_branch &
        top=$!
        step checks $MAKE --no-print-directory eco-checks &
        checks=$!
        step scan-sims $MAKE --no-print-directory eco-scan-sims
        wait $top
        wait $checks
    else
        for name in top-signoff top-ir checks scan-sims; do
            skipped $name "the top's flow or repair round failed"
        done
    fi
else
    [ -f "$steps/lane-hold.rc" ] || skipped lane-hold "the lane's flow failed"
    [ -f "$steps/lane-views.rc" ] || skipped lane-views "the lane's flow or hold round failed"
    for name in lane-signoff top-flow top-eco top-signoff top-ir checks scan-sims; do
        skipped $name "the lane's flow, hold round or views failed"
    done
fi

# ---- Summary -------------------------------------------------------------

status=0
{
    echo "make signoff: $(git rev-parse --short HEAD), flow threads $FLOW_THREADS," \
         "sign-off jobs $LANE_SIGNOFF_JOBS (lane) and $TOP_SIGNOFF_JOBS (top)"
    for name in $STEPS; do
        rc=$(cat "$steps/$name.rc" 2> /dev/null || echo missing)
        seconds=$(cat "$steps/$name.seconds" 2> /dev/null || echo 0)
        verdict=$(grep -h -m 1 '^SIGNOFF ' "$steps/$name.log" 2> /dev/null)
        [ -n "$verdict" ] || verdict=$([ "$rc" = 0 ] && echo pass || echo "FAIL (status $rc)")
        grep -q '^skipped: ' "$steps/$name.log" 2> /dev/null && verdict="FAIL, not run: $(sed 's/^skipped: //' "$steps/$name.log")"
        printf '%-13s %3d:%02d  %s\n' "$name" $((seconds / 3600)) $((seconds % 3600 / 60)) "$verdict"
    done
    elapsed=$(($(date +%s) - begin))
    printf '%-13s %3d:%02d\n' total $((elapsed / 3600)) $((elapsed % 3600 / 60))
} | tee "$steps/summary.txt"
for name in $STEPS; do
    [ "$(cat "$steps/$name.rc" 2> /dev/null)" = 0 ] || status=1
done
# A sign-off run passes this target with PASS or OPEN (an item that the
# project lists as open, named in the summary); FAIL, ERROR or no verdict
# at all fails it whatever its exit status
for name in lane-signoff top-signoff; do
    grep -q -E '^SIGNOFF (PASS|OPEN) ' "$steps/$name.log" 2> /dev/null || status=1
done
exit $status
