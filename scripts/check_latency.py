#!/usr/bin/env python3
# ==========================================================================
# check_latency.py
# Read-to-output latency of every tributary from RTL simulation
# ==========================================================================

import argparse
import collections
import json
import os
import pathlib
import re
import subprocess
import sys

LIMIT_CYCLES = 16
SPECIFIED_CYCLES = 12
TRIBUTARIES = ("XI", "XQ", "YI", "YQ")
ROOT = pathlib.Path(__file__).resolve().parent.parent
BENCH = ROOT / "tb/checks/dsk_latency_tb.sv"
MEASURE = re.compile(r"^MEASURE (.*)$")
FIELD = re.compile(r"(\w+)=(\S+)")


class CheckError(Exception):
    pass


def sources(override):
    """RTL of the top as the design lists it, with files of a case folder in
    place of those of the same name."""
    design = json.loads((ROOT / "designs/dsk_top.json").read_text())
    files = [ROOT / name for name in design["files"]]
    if override:
        replacements = {path.name: path for path in pathlib.Path(override).glob("*.sv")}
        if not replacements:
            raise CheckError(f"{override}: no .sv file to put in place")
        unknown = set(replacements) - {path.name for path in files}
        if unknown:
            raise CheckError(f"{override}: {sorted(unknown)} replace no file of the design")
        files = [replacements.get(path.name, path) for path in files]
    icg = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / \
        "platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
    models = sorted((ROOT / "rtl/model").glob("*.sv"))
    every = [icg, *models, *files, BENCH]
    missing = [str(path) for path in every if not path.is_file()]
    if missing:
        raise CheckError(f"missing sources: {missing}")
    return every


def simulate(files, work):
    work.mkdir(parents=True, exist_ok=True)
    build = [
        "verilator", "--binary", "--timing", "-j", "2",
        "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN",
        "--top-module", "dsk_latency_tb", "-Mdir", str(work / "obj"), "-o", "dsk_latency_tb",
        *map(str, files),
    ]
    with open(work / "build.log", "w") as log:
        if subprocess.run(build, stdout=log, stderr=subprocess.STDOUT, cwd=ROOT).returncode:
            raise CheckError(f"Verilator build failed, see {work / 'build.log'}")
    result = subprocess.run([str(work / "obj/dsk_latency_tb")], capture_output=True, text=True,
                            cwd=ROOT, timeout=600)
    (work / "run.log").write_text(result.stdout + result.stderr)
    return result.stdout


def main():
    parser = argparse.ArgumentParser(description="Read-to-output latency of every tributary")
    parser.add_argument("--override", help="folder of RTL files that replace those of the same name")
    parser.add_argument("--work", default=str(ROOT / "build/checks/latency/rtl"), help="build folder")
    arguments = parser.parse_args()

    output = simulate(sources(arguments.override), pathlib.Path(arguments.work))
    problems = [line for line in output.splitlines() if line.startswith(("ERROR", "MISSING"))]
    if problems or not any(line.startswith("DONE") for line in output.splitlines()):
        for line in problems:
            print(line)
        raise CheckError(f"simulation did not complete every measurement, see {arguments.work}/run.log")

    latency = collections.defaultdict(dict)
    valid = collections.defaultdict(dict)
    slewed = set()
    for line in output.splitlines():
        found = MEASURE.match(line)
        if not found:
            continue
        fields = dict(FIELD.findall(found.group(1)))
        tributary = int(fields["tributary"])
        key = (fields["phase"], int(fields["read"]))
        latency[tributary][key] = int(fields["latency"])
        valid[tributary][key] = int(fields["valid_latency"])
        if fields["delay"] != fields["target"]:
            slewed.add(tributary)
    counts = {len(latency[tributary]) for tributary in range(len(TRIBUTARIES))}
    if len(counts) != 1 or 0 in counts:
        raise CheckError(f"unequal or no measurements per tributary: {counts}")

    # ---- Table -------------------------------------------------------------

    phases = []
    for phase, _ in sorted(latency[0], key=lambda key: key[1]):
        if phase not in phases:
            phases.append(phase)
    print("Latency in core_clk cycles, the read edge counted as cycle 1")
    print(f"{'Phase':<14}" + "".join(f"{name:>10}" for name in TRIBUTARIES))
    for phase in phases:
        cells = []
        for tributary in range(len(TRIBUTARIES)):
            values = sorted({value for (name, _), value in latency[tributary].items() if name == phase})
            cells.append("/".join(map(str, values)))
        print(f"{phase:<14}" + "".join(f"{cell:>10}" for cell in cells))
    print()

    # ---- Verdicts ----------------------------------------------------------

    failures = 0

    def verdict(name, ok, detail):
        nonlocal failures
        failures += not ok
        print(f"{'PASS' if ok else 'FAIL'}  {name}  {detail}")

    every = set()
    for tributary, name in enumerate(TRIBUTARIES):
        values = set(latency[tributary].values())
        every |= values
        verdict(f"latency {name}", max(values) <= LIMIT_CYCLES and len(values) == 1,
                f"{'/'.join(map(str, sorted(values)))} cycles over {len(latency[tributary])} words, "
                f"at most {LIMIT_CYCLES}, one value for every delay")
        mismatched = [key for key in latency[tributary] if latency[tributary][key] != valid[tributary][key]]
        verdict(f"valid mark {name}", not mismatched,
                f"out_valid marks the same word as the data ({len(mismatched)} differ)")
    verdict("equal on all tributaries", len(every) == 1, f"{'/'.join(map(str, sorted(every)))} cycles")
    verdict("slewing delay measured", len(slewed) == len(TRIBUTARIES),
            f"{len(slewed)} tributaries measured while slewing")
    if every != {SPECIFIED_CYCLES}:
        print(f"NOTE  the interface specifies {SPECIFIED_CYCLES} cycles")

    if failures:
        print(f"check_latency: {failures} failed")
        return 1
    print("check_latency: all passed")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError, KeyError, ValueError, subprocess.TimeoutExpired) as error:
        print(f"FAIL  check_latency cannot run: {error}")
        sys.exit(1)
