#!/usr/bin/env bash
# ==========================================================================
# check_settings_cdc.sh
# Settings crossing under skew at the AHB reset
# ==========================================================================

# Usage: scripts/check_settings_cdc.sh [OVERRIDE_DIR], from anywhere. A file
# in OVERRIDE_DIR replaces the RTL file of the same name. DSK_WORK names the
# build folder.

set -u
cd "$(dirname "$0")/.."

override=${1:-}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
work=${DSK_WORK:-build/checks/settings_cdc/rtl}
bench=tb/checks/dsk_settings_cdc_tb.sv
icg=$flow_home/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

fail() {
    echo "FAIL  check_settings_cdc cannot run: $1"
    exit 1
}

mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("designs/dsk_top.json"))["files"]))') \
    || fail "designs/dsk_top.json not read"
[ ${#rtl[@]} -gt 0 ] || fail "designs/dsk_top.json names no RTL"
if [ -n "$override" ]; then
    [ -d "$override" ] || fail "no folder $override"
    for index in "${!rtl[@]}"; do
        file=$(basename "${rtl[$index]}")
        [ -f "$override/$file" ] && rtl[$index]="$override/$file"
    done
fi
for file in "$icg" rtl/model/*.sv "${rtl[@]}" tb/dsk_tb_pkg.sv tb/dsk_tb_ahb.sv "$bench"; do
    [ -f "$file" ] || fail "missing source $file"
done
command -v verilator >/dev/null || fail "no verilator"
mkdir -p "$work"

# ---- Build -----------------------------------------------------------------

verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN --timescale 1ns/1ps \
    --top-module dsk_settings_cdc_tb -Mdir "$work/obj" -o dsk_settings_cdc \
    "$icg" rtl/model/*.sv "${rtl[@]}" tb/dsk_tb_pkg.sv tb/dsk_tb_ahb.sv "$bench" > "$work/build.log" 2>&1 \
    || fail "verilator build, see $work/build.log"

# ---- Run -------------------------------------------------------------------

"$work/obj/dsk_settings_cdc" > "$work/run.log" 2>&1
code=$?
grep -h '^NOTE ' "$work/run.log" | sed 's/^NOTE  *[0-9.]* ns run=settings_cdc cycle=[0-9]*: /INFO  settings_cdc: /'
last=$(grep -v -E '^- |^$' "$work/run.log" | tail -n 1)
if [ $code -ne 0 ] || [ "$last" != "BENCH PASS" ]; then
    case $last in
        "BENCH FAIL "*) echo "FAIL  settings_cdc: ${last#BENCH FAIL }" ;;
        *)              echo "FAIL  settings_cdc: the bench ended without a verdict (exit $code), see $work/run.log" ;;
    esac
    exit 1
fi
echo "PASS  settings_cdc"
