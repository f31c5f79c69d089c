#!/usr/bin/env bash
# ==========================================================================
# check_ram_enable.sh
# Snapshot RAM enable activity in the top testbench
# ==========================================================================

# Usage: scripts/check_ram_enable.sh [OVERRIDE_DIR], from anywhere. A file in
# OVERRIDE_DIR replaces the RTL file of the same name. DSK_WORK names the
# build folder.

set -u
cd "$(dirname "$0")/.."

flow_home=${FLOW_HOME:-/opt/orfs/flow}
work=${DSK_WORK:-build/checks/ram_enable/rtl}
override=${1:-}
checker=tb/checks/dsk_ram_enable.sv
icg=$flow_home/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

fail() {
    echo "FAIL  check_ram_enable cannot run: $1"
    exit 1
}

mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("designs/dsk_top.json"))["files"]))') \
    || fail "designs/dsk_top.json not read"
mapfile -t bench < <(python3 -c 'import json; print("\n".join(json.load(open("designs/dsk_top.json"))["bench"]["files"]))') \
    || fail "bench files not read"
if [ -n "$override" ]; then
    for index in "${!rtl[@]}"; do
        name=$(basename "${rtl[$index]}")
        [ -f "$override/$name" ] && rtl[$index]="$override/$name"
    done
fi
for file in "$icg" rtl/model/*.sv "${rtl[@]}" "${bench[@]}" "$checker"; do
    [ -f "$file" ] || fail "missing source $file"
done
command -v verilator >/dev/null || fail "no verilator"
mkdir -p "$work"

# ---- Build -----------------------------------------------------------------

verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
    --top-module dsk_top_tb -Mdir "$work/obj" -o dsk_ram_enable \
    "$icg" rtl/model/*.sv "${rtl[@]}" "${bench[@]}" "$checker" > "$work/build.log" 2>&1 \
    || fail "verilator build, see $work/build.log"

# ---- Runs ------------------------------------------------------------------

status=0
for test in edges taplink; do
    "$work/obj/dsk_ram_enable" +test=$test > "$work/$test.log" 2>&1
    code=$?
    grep -h "^NOTE  snapshot RAM" "$work/$test.log" | sed "s/^/$test: /"
    if [ $code -ne 0 ] || grep -q "snapshot RAM enabled with no beat" "$work/$test.log"; then
        echo "FAIL  ram_enable $test: $(grep -m 1 -h 'snapshot RAM enabled with no beat\|FAIL\|Error' "$work/$test.log")"
        status=1
    elif ! grep -q "^NOTE  snapshot RAM" "$work/$test.log"; then
        echo "FAIL  ram_enable $test: the checker reported nothing"
        status=1
    else
        echo "PASS  ram_enable $test"
    fi
done
exit $status
