#!/bin/sh
# ==========================================================================
# eco_round.sh
# An ECO round's OpenROAD script, run again where the router stops on a
# pin without access point
# ==========================================================================

# Usage: eco_round.sh LOG SCRIPT, from the project's root with the script's
# environment set. On a routed database the detailed router can stop with
# DRT-1231 on a pin of a net that the round did not touch (T15's repair
# round: g_out[1].u_out/data_stage[103] D), whose old wires leave the pin
# no access. The round then runs again from its start, with the wires of
# each such pin's net taken out as well (DSK_ECO_REROUTE, read by
# eco_route.tcl), up to four times. Any other failure ends it.

log=$1
script=$2
pins=
attempt=1
while :; do
    DSK_ECO_REROUTE="$pins" openroad -exit -no_init "$script" > "$log" 2>&1 && exit 0
    pin=$(sed -n 's/.*\[ERROR DRT-1231\] Pin \([^ ]*\) does not have access point.*/\1/p' "$log" | tail -n 1)
    if [ -z "$pin" ] || [ $attempt -ge 4 ]; then
        echo "eco_round: $script failed on attempt $attempt, see $log" >&2
        exit 1
    fi
    cp "$log" "$log.$attempt"
    echo "eco_round: attempt $attempt stopped on DRT-1231 at $pin; the round runs again" >&2
    pins="$pins $pin"
    attempt=$((attempt + 1))
done
