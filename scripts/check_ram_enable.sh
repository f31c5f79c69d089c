#!/usr/bin/env bash
# ==========================================================================
# check_ram_enable.sh
# Snapshot RAM enable activity in the top testbench
# ==========================================================================

# Usage: scripts/check_ram_enable.sh [OVERRIDE_DIR], from anywhere. A file in
# OVERRIDE_DIR replaces the RTL file of the same name. DSK_WORK names the
# build folder.

exec "$(dirname "$0")/check_activity.sh" ram_enable tb/checks/dsk_ram_enable.sv \
    "snapshot RAM" "snapshot RAM enabled with no beat" "edges taplink" "$@"
