#!/usr/bin/env python3
# ==========================================================================
# check_slvt.py
# SLVT share of standard cells per level and overall
# ==========================================================================

import argparse
import collections
import os
import re
import subprocess
import sys

LIMIT_PERCENT = 28.0
LANE_COPIES = 4

STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}

KEYWORDS = {
    "module", "endmodule", "input", "output", "inout", "wire", "reg", "assign",
    "parameter", "localparam", "defparam", "supply0", "supply1", "tri", "wand", "wor",
}
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(
    r"^\s*(" + IDENTIFIER + r")\s*(?:#\s*\(.*?\)\s*)?(" + IDENTIFIER + r")\s*(?:\[[^\]]*\]\s*)?\(",
    re.S,
)
MODULE = re.compile(r"\bmodule\s+(" + IDENTIFIER + r")(.*?)\bendmodule\b", re.S)


class CheckError(Exception):
    pass


# ---- Netlists --------------------------------------------------------------

def netlist_masters(path):
    """Leaf masters of a Verilog netlist, counted through its hierarchy."""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)

    modules = {}
    for match in MODULE.finditer(text):
        name = match.group(1).lstrip("\\")
        body = match.group(2)
        header_end = body.find(";")
        instances = collections.Counter()
        for statement in body[header_end + 1:].split(";"):
            found = INSTANCE.match(statement)
            if not found or found.group(1) in KEYWORDS:
                continue
            instances[found.group(1).lstrip("\\")] += 1
        modules[name] = instances
    if not modules:
        raise CheckError(f"{path}: no module found")

    used = {child for instances in modules.values() for child in instances}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise CheckError(f"{path}: expected one top module, found {sorted(tops)}")

    cache = {}

    def expand(name, depth=0):
        if depth > 64:
            raise CheckError(f"{path}: module {name} instantiates itself")
        if name not in cache:
            total = collections.Counter()
            for child, count in modules[name].items():
                if child in modules:
                    for master, inner in expand(child, depth + 1).items():
                        total[master] += count * inner
                else:
                    total[child] += count
            cache[name] = total
        return cache[name]

    return tops[0], expand(tops[0])


# ---- Databases -------------------------------------------------------------

def database_masters(path):
    """Masters of a database's instances, listed by openroad's Python."""
    command = ["openroad", "-python", "-exit", "-no_init", os.path.abspath(__file__), "--list", path]
    result = subprocess.run(command, capture_output=True, text=True)
    counts = collections.Counter()
    top = None
    for line in result.stdout.splitlines():
        fields = line.split()
        if len(fields) == 3 and fields[0] == "MASTER":
            counts[fields[1]] = int(fields[2])
        elif len(fields) == 2 and fields[0] == "BLOCK":
            top = fields[1]
    if result.returncode != 0 or top is None:
        raise CheckError(f"{path}: database not read ({result.stderr.strip()[-300:]})")
    return top, counts


def list_database(path):
    import odb

    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    counts = collections.Counter(inst.getMaster().getName() for inst in block.getInsts())
    print("BLOCK", block.getName())
    for master, count in sorted(counts.items()):
        print("MASTER", master, count)


# ---- Shares ----------------------------------------------------------------

def level_counts(path):
    if not os.path.isfile(path):
        raise CheckError(f"{path}: no such file")
    if path.endswith(".odb"):
        top, masters = database_masters(path)
    else:
        top, masters = netlist_masters(path)
    flavours = collections.Counter()
    skipped = collections.Counter()
    for master, count in masters.items():
        found = STANDARD_CELL.search(master)
        if not found:
            skipped["block or macro instances"] += count
        elif PHYSICAL_ONLY.match(master):
            skipped["tap, fill or decap cells"] += count
        else:
            flavours[FLAVOURS[found.group(1)]] += count
    return top, flavours, skipped


def share(flavours):
    total = sum(flavours.values())
    return (100.0 * flavours["SLVT"] / total) if total else None


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the standard cells")
    parser.add_argument("--top", required=True, help="top database (.odb) or netlist (.v)")
    parser.add_argument("--lane", required=True, help="lane database (.odb) or netlist (.v)")
    parser.add_argument("--list", help=argparse.SUPPRESS)
    arguments = parser.parse_args()

    levels = {}
    for level, path, copies in (("dsk_top", arguments.top, 1), ("dsk_lane", arguments.lane, LANE_COPIES)):
        top, flavours, skipped = level_counts(path)
        if top != level:
            raise CheckError(f"{path}: top module is {top}, expected {level}")
        levels[level] = (path, copies, flavours, skipped)

    whole = collections.Counter()
    failures = 0
    print(f"{'Level':<16} {'Copies':>6} {'LVT':>8} {'RVT':>8} {'SLVT':>8} {'Cells':>8} {'SLVT %':>8}  Source")
    for level, (path, copies, flavours, skipped) in levels.items():
        for flavour, count in flavours.items():
            whole[flavour] += copies * count
        percent = share(flavours)
        shown = "-" if percent is None else f"{percent:.1f}"
        print(f"{level:<16} {copies:>6} {flavours['LVT']:>8} {flavours['RVT']:>8} {flavours['SLVT']:>8} "
              f"{sum(flavours.values()):>8} {shown:>8}  {path}")
    percent = share(whole)
    print(f"{'whole design':<16} {'':>6} {whole['LVT']:>8} {whole['RVT']:>8} {whole['SLVT']:>8} "
          f"{sum(whole.values()):>8} {percent if percent is None else format(percent, '.1f'):>8}")
    for level, (path, copies, flavours, skipped) in levels.items():
        for kind, count in sorted(skipped.items()):
            print(f"INFO  {level}: {count} {kind} not counted")

    print()
    for name, flavours in [(level, value[2]) for level, value in levels.items()] + [("whole design", whole)]:
        percent = share(flavours)
        ok = percent is not None and percent <= LIMIT_PERCENT
        failures += not ok
        figure = "no standard cells" if percent is None else f"{percent:.1f}%"
        print(f"{'PASS' if ok else 'FAIL'}  SLVT share {name}  {figure}, at most {LIMIT_PERCENT:.0f}%")
    if failures:
        print(f"check_slvt: {failures} failed")
        return 1
    print("check_slvt: all passed")
    return 0


if __name__ == "__main__":
    if "--list" in sys.argv:
        list_database(sys.argv[sys.argv.index("--list") + 1])
        sys.exit(0)
    try:
        sys.exit(main())
    except (CheckError, OSError, ValueError) as error:
        print(f"FAIL  check_slvt cannot run: {error}")
        sys.exit(1)
