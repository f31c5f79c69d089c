#!/usr/bin/env python3
# ==========================================================================
# check_top_ir.py
# Top static drop with distributed lane currents
# ==========================================================================

import argparse
import csv
import json
import os
import re
import subprocess
import sys
import tomllib

SUPPLY_VOLTS = 0.7
SOURCE_HALF_UM = 0.8

# Sheet (ohm per square) and cut (ohm per cut) resistances that sign-off
# applies on this kit, whatever the database carries
OHMS = {
    "V0": 0.0, "M1": 1.268, "V1": 17.2, "M2": 0.832, "V2": 17.2, "M3": 0.654,
    "V3": 17.2, "M4": 0.487, "V4": 11.8, "M5": 0.463, "V5": 11.8, "M6": 0.38,
    "V6": 8.2, "M7": 0.401, "V7": 8.2, "M8": 0.401, "V8": 6.3, "M9": 0.401,
    "V9": 6.3, "Pad": 0.401,
}
NETS = ("VDD", "VSS")
TCL_SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_top_ir.tcl")


class CheckError(Exception):
    pass


def read_toml(path):
    try:
        with open(path, "rb") as handle:
            return tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise CheckError(f"cannot read {path}: {error}")


def instance_watts(path, macro_mw):
    """Power of every instance from sign-off's table, macro shares added."""
    watts = {}
    try:
        with open(path) as handle:
            rows = csv.DictReader(handle, delimiter="\t")
            for row in rows:
                total = float(row["total_w"])
                total += macro_mw.get(row["cell"], 0.0) * 1e-3
                watts[row["instance"]] = total
    except (OSError, KeyError, ValueError) as error:
        raise CheckError(f"cannot read {path}: {error}")
    if not watts:
        raise CheckError(f"{path} lists no instance")
    return watts


def lane_power_w(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
        return float(report["figures"]["power_mw"]) * 1e-3
    except (OSError, KeyError, ValueError, TypeError) as error:
        raise CheckError(f"no lane power in {path}: {error}")


def tcl_list(items):
    return "{" + " ".join(items) + "}"


def write_data(path, odb, net, out, sources, watts, lane_watts):
    dbu = 1000
    boxes = []
    for layer, x, y in sources:
        box = [round((x - SOURCE_HALF_UM) * dbu), round((y - SOURCE_HALF_UM) * dbu),
               round((x + SOURCE_HALF_UM) * dbu), round((y + SOURCE_HALF_UM) * dbu)]
        boxes.append(tcl_list([layer] + [str(value) for value in box]))
    with open(path, "w") as handle:
        handle.write(f"set odb {{{odb}}}\nset net {net}\nset out {{{out}}}\nset volts {SUPPLY_VOLTS}\n")
        handle.write("set ohms " + tcl_list(f"{k} {v}" for k, v in OHMS.items()) + "\n")
        handle.write("set sources " + tcl_list(boxes) + "\n")
        handle.write("set watts [dict create]\n")
        for name, value in watts.items():
            handle.write(f"dict set watts {tcl_list([name])} {value!r}\n")
        handle.write("set lane_watts " + tcl_list(f"{k} {v!r}" for k, v in lane_watts.items()) + "\n")


def worst_drops(path, net):
    """Worst drop (percent) at the lanes' sinks and at the top's own cells."""
    lanes, cells = (0.0, ""), (0.0, "")
    try:
        with open(path) as handle:
            rows = csv.reader(handle)
            next(rows)
            for row in rows:
                volts = float(row[5])
                drop = (SUPPLY_VOLTS - volts if net == "VDD" else volts) / SUPPLY_VOLTS * 100
                place = f"{row[0]} ({row[3]}, {row[4]})"
                if row[0].startswith("dsk_ir_sink_"):
                    lanes = max(lanes, (drop, place))
                else:
                    cells = max(cells, (drop, place))
    except (OSError, StopIteration, IndexError, ValueError) as error:
        raise CheckError(f"cannot read {path}: {error}")
    if not lanes[1] or not cells[1]:
        raise CheckError(f"{path} has no lane sink or no cell")
    return lanes, cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--instances", required=True, help="sign-off's power/instances.tsv of the top")
    parser.add_argument("--lane-report", required=True, help="the lane's sign-off report.json")
    parser.add_argument("--config", default="signoff/dsk_top.common.toml")
    parser.add_argument("--limits", default="signoff/dsk_top.limits.toml")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        config = read_toml(args.config)
        limits = read_toml(args.limits)
        limit = float(limits["limits"]["ir_drop_pct"])
        macro_mw = limits.get("power", {}).get("macro_mw", {})
        power = config.get("power", {})
        for net in NETS:
            if not power.get("sources", {}).get(net):
                raise CheckError(f"{args.config} gives no sources for {net}")
        for path in (args.odb, args.instances, args.lane_report):
            if not os.path.isfile(path):
                raise CheckError(f"missing {path}")
        watts = instance_watts(args.instances, macro_mw)
        lane_w = lane_power_w(args.lane_report)
        lanes = [name for name, value in watts.items() if name.startswith("u_lane_") and "/" not in name
                 and re.fullmatch(r"u_lane_(xi|xq|yi|yq)", name)]
        if len(lanes) != 4:
            raise CheckError(f"found lanes {lanes} in {args.instances}, expected four")
        lane_watts = {name: lane_w for name in lanes}
        os.makedirs(args.out, exist_ok=True)

        failed = False
        for net in NETS:
            data = os.path.join(args.out, f"{net}.data.tcl")
            write_data(data, os.path.abspath(args.odb), net, os.path.abspath(args.out),
                       power["sources"][net], watts, lane_watts)
            for phase, mark in (("sinks", "DSK_IR_SINKS"), ("solve", "DSK_IR_DONE")):
                log = os.path.join(args.out, f"{net}.{phase}.log")
                with open(log, "w") as handle:
                    result = subprocess.run(
                        ["openroad", "-no_splash", "-no_init", "-threads", "1", "-exit", TCL_SCRIPT],
                        env=dict(os.environ, DSK_IR_DATA=data, DSK_IR_PHASE=phase),
                        stdout=handle, stderr=subprocess.STDOUT)
                with open(log) as handle:
                    text = handle.read()
                if result.returncode or f"{mark} {net}" not in text:
                    raise CheckError(f"the {phase} step did not finish for {net}, see {log}")
            (lane_drop, lane_place), (cell_drop, cell_place) = worst_drops(
                os.path.join(args.out, f"{net}.voltage.csv"), net)
            worst = max(lane_drop, cell_drop)
            verdict = "PASS" if worst <= limit else "FAIL"
            failed |= worst > limit
            print(f"{verdict}  ir {net} {worst:.2f}% (at most {limit}%), lane pins {lane_drop:.2f}% "
                  f"at {lane_place}, top cells {cell_drop:.2f}% at {cell_place}, lanes at {lane_w * 1e3:.2f} mW each")
    except CheckError as error:
        print(f"FAIL  ir cannot run: {error}")
        return 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
