#!/usr/bin/env bash
# ==========================================================================
# check_activity.sh
# Activity checker runs in the top testbench
# ==========================================================================

# Usage: scripts/check_activity.sh NAME CHECKER NOTE ERROR RUNS [OVERRIDE_DIR]
# from anywhere. CHECKER is bound into the top testbench. NOTE and ERROR are
# patterns for the checker's summary and failure lines, and RUNS lists the
# bench runs. A file in OVERRIDE_DIR replaces the RTL file of the same name.
# DSK_WORK names the build folder.

set -u
cd "$(dirname "$0")/.."

name=$1
checker=$2
note=$3
error=$4
runs=$5
override=${6:-}

flow_home=${FLOW_HOME:-/opt/orfs/flow}
work=${DSK_WORK:-build/checks/$name/rtl}
icg=$flow_home/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

fail() {
    echo "FAIL  check_$name cannot run: $1"
    exit 1
}

mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("designs/dsk_top.json"))["files"]))') \
    || fail "designs/dsk_top.json not read"
mapfile -t bench < <(python3 -c 'import json; print("\n".join(json.load(open("designs/dsk_top.json"))["bench"]["files"]))') \
    || fail "bench files not read"
mapfile -t includes < <(python3 -c 'import json; [print("-I" + folder) for folder in json.load(open("designs/dsk_top.json"))["bench"]["inc"]]') \
    || fail "bench include folders not read"
if [ -n "$override" ]; then
    for index in "${!rtl[@]}"; do
        file=$(basename "${rtl[$index]}")
        [ -f "$override/$file" ] && rtl[$index]="$override/$file"
    done
fi
for file in "$icg" rtl/model/*.sv "${rtl[@]}" "${bench[@]}" "$checker"; do
    [ -f "$file" ] || fail "missing source $file"
done
command -v verilator >/dev/null || fail "no verilator"
mkdir -p "$work"

# ---- Build -----------------------------------------------------------------

verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
    --top-module dsk_top_tb -Mdir "$work/obj" -o "dsk_$name" "${includes[@]}" \
    "$icg" rtl/model/*.sv "${rtl[@]}" "${bench[@]}" "$checker" > "$work/build.log" 2>&1 \
    || fail "verilator build, see $work/build.log"

# ---- Runs ------------------------------------------------------------------

status=0
for test in $runs; do
    "$work/obj/dsk_$name" +test=$test > "$work/$test.log" 2>&1
    code=$?
    grep -h "^NOTE  $note" "$work/$test.log" | sed "s/^/$test: /"
    if [ $code -ne 0 ] || grep -q "$error" "$work/$test.log"; then
        echo "FAIL  $name $test: $(grep -m 1 -h "$error\|FAIL\|Error" "$work/$test.log")"
        status=1
    elif ! grep -q "^NOTE  $note" "$work/$test.log"; then
        echo "FAIL  $name $test: the checker reported nothing"
        status=1
    else
        echo "PASS  $name $test"
    fi
done
exit $status
