#!/usr/bin/env python3
# ==========================================================================
# handoff_collect.py
# Hand-off views of both levels with their manifest
# ==========================================================================

import argparse
import csv
import hashlib
import json
import pathlib
import re
import shutil
import struct
import subprocess
import sys
import tempfile

ROOT = pathlib.Path(__file__).resolve().parent.parent
CORNERS = (("slow", "SS"), ("typical", "TT"), ("fast", "FF"))
MODES = ("func", "shift")
RUN_ROW = re.compile(r"^([A-Z]\d+[a-z]?)\s+(dsk_\w+)\s+([0-9a-f]{7,40})\s+(\S+)")

# Sign-off notes that make a figure an estimate, by the check that writes
# them. Slack at TT is left out: the memories' own views are typical.
FIGURE_CHECKS = (
    (re.compile(r"^(setup|hold)_slack_\w+_(SS|FF)_ns$"), "slack"),
    (re.compile(r"^(power_mw|macro_power_mw|ir_drop_pct|ir_drop_mv)$"), "power"),
)
FIGURES = re.compile(r"^((setup|hold)_slack_\w+_(SS|TT|FF)_ns|clock_arrival_\w+_func_\w+_ns|"
                     r"port_skew_ns|power_mw|macro_power_mw|ir_drop_pct|ir_drop_mv|die_(area_um2|\w+_um))$")
GDS_STRUCTURE = 0x0606
GDS_REFERENCE = 0x1206
GDS_ARRAY     = 0x0B00
GDS_COLUMNS   = 0x1302

MEMORY_ESTIMATE = "timing of the regfile from its typical view only"


class HandoffError(Exception):
    pass


class Item:
    def __init__(self, level, view, setting, source, name, estimate=""):
        self.level = level
        self.view = view
        self.setting = setting
        self.source = pathlib.Path(source)
        self.name = f"{level}/{name}"
        self.estimate = estimate
        self.run = ""
        self.commit = ""
        self.checksum = ""


# ---- Inputs ----------------------------------------------------------------

def view_items(arguments):
    lane_views = pathlib.Path(arguments.lane_views)
    lane_results = pathlib.Path(arguments.lane_results)
    top_results = pathlib.Path(arguments.top_results)
    constraints = pathlib.Path(arguments.constraints)

    lane = [
        Item("dsk_lane", "LEF", "all", lane_views / "dsk_lane.lef", "dsk_lane.lef"),
        Item("dsk_lane", "netlist", "all", lane_results / "6_final.v", "dsk_lane.v"),
    ]
    for corner, tag in CORNERS:
        lane.append(Item("dsk_lane", "Liberty", tag, lane_views / f"dsk_lane_{corner}.lib",
                         f"dsk_lane_{corner}.lib", "" if tag == "TT" else MEMORY_ESTIMATE))
        # The top's converter budget reads the lane's reference clock arrival from these
        lane.append(Item("dsk_lane", "clock arrival", tag, lane_views / f"dsk_lane_{corner}_clocks.tcl",
                         f"dsk_lane_{corner}_clocks.tcl"))
    top = [
        Item("dsk_top", "GDS", "all", top_results / "6_final.gds", "dsk_top.gds"),
        Item("dsk_top", "netlist", "all", top_results / "6_final.v", "dsk_top.v"),
    ]
    for level, items, signoff in (("dsk_lane", lane, arguments.lane_signoff),
                                  ("dsk_top", top, arguments.top_signoff)):
        for mode in MODES:
            items.append(Item(level, "SDC", mode, constraints / f"{level}_{mode}.sdc", f"{level}_{mode}.sdc"))
        for _, tag in CORNERS:
            items.append(Item(level, "SPEF", tag, pathlib.Path(signoff) / "parasitics" / f"{tag}.spef",
                              f"{level}_{tag}.spef"))
    return lane + top


def check_inputs(arguments, items):
    """Every file that the hand-off copies or checks against must be there."""
    checked = {
        "lane GDS": pathlib.Path(arguments.lane_results) / "6_final.gds",
        "lane database": pathlib.Path(arguments.lane_results) / "6_final.odb",
        "top database": pathlib.Path(arguments.top_results) / "6_final.odb",
        "lane sign-off report": pathlib.Path(arguments.lane_signoff) / "report.json",
        "top sign-off report": pathlib.Path(arguments.top_signoff) / "report.json",
        "run table": pathlib.Path(arguments.runs),
    }
    missing = [(f"{item.level} {item.view} {item.setting}", item.source) for item in items]
    missing += list(checked.items())
    missing = [(what, path) for what, path in missing if not path.is_file() or path.stat().st_size == 0]
    for what, path in missing:
        print(f"handoff: missing {path} ({what})")
    if missing:
        raise HandoffError(f"{len(missing)} inputs missing")
    return checked


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


# ---- Runs and sign-off -----------------------------------------------------

def run_commit(runs_path, level, run):
    rows = []
    for line in pathlib.Path(runs_path).read_text().splitlines():
        match = RUN_ROW.match(line)
        if match and match.group(2) == level:
            rows.append(match.groups())
    if run:
        found = [row for row in rows if row[0] == run]
        if not found:
            raise HandoffError(f"run {run} of {level} is not in {runs_path}")
        return found[-1][0], found[-1][2]
    signed = [row for row in rows if row[3] == "sign-off"]
    if not signed:
        raise HandoffError(f"{runs_path} has no sign-off run of {level}")
    return signed[-1][0], signed[-1][2]


def source_commit(path):
    """Last commit of a tracked file, marked where the file has edits since."""
    def git(*words):
        return subprocess.run(["git", "-C", str(ROOT), *words], capture_output=True, text=True)

    try:
        relative = pathlib.Path(path).resolve().relative_to(ROOT)
    except ValueError:
        return "not in the checkout"
    commit = git("log", "-1", "--format=%h", "--", str(relative)).stdout.strip()
    if not commit:
        return "not committed"
    if git("diff", "--quiet", "HEAD", "--", str(relative)).returncode != 0:
        return f"{commit} with edits"
    return commit


def load_report(path, level):
    report = json.loads(pathlib.Path(path).read_text())
    if report.get("name") not in (level, level + "_eco", level + "_irq"):
        raise HandoffError(f"{path} is the report of {report.get('name')}, not of {level}")
    if report.get("verdict") in ("PARTIAL", "ERROR") or report.get("not_run"):
        raise HandoffError(f"{path}: verdict {report.get('verdict')}, a whole sign-off run is needed")
    return report


def judged(report, report_path, pattern, path, checksums):
    """The file must be the one the sign-off run read."""
    keys = [key for key in report["inputs"] if re.search(pattern, key)]
    # An ECO's run also reads its frozen start, a file of the same kind
    if len(keys) > 1:
        keys = [key for key in keys if pathlib.Path(path).absolute().as_posix().endswith("/" + key)]
    if len(keys) != 1:
        raise HandoffError(f"{report_path} lists {len(keys)} inputs like {pattern}, expected one")
    if path not in checksums:
        checksums[path] = sha256(path)
    if checksums[path] != report["inputs"][keys[0]]:
        raise HandoffError(f"{path} is not the file that the sign-off run of {report_path} judged "
                           f"as {keys[0]} (sha256 differs)")


def check_judged(items, checked, reports):
    checksums = {}
    by_name = {item.name: item.source for item in items}
    lane, top = reports["dsk_lane"], reports["dsk_top"]
    lane_report = checked["lane sign-off report"]
    top_report = checked["top sign-off report"]

    judged(lane, lane_report, r"dsk_lane/.*/6_final\.gds$", checked["lane GDS"], checksums)
    judged(lane, lane_report, r"dsk_lane/.*/6_final\.odb$", checked["lane database"], checksums)
    judged(top, top_report, r"dsk_top/.*/6_final\.gds$", by_name["dsk_top/dsk_top.gds"], checksums)
    judged(top, top_report, r"dsk_top/.*/6_final\.odb$", checked["top database"], checksums)
    judged(top, top_report, r"dsk_lane/.*/6_final\.gds$", checked["lane GDS"], checksums)
    judged(top, top_report, r"dsk_lane\.lef$", by_name["dsk_lane/dsk_lane.lef"], checksums)
    for corner, _ in CORNERS:
        judged(top, top_report, rf"dsk_lane_{corner}\.lib$", by_name[f"dsk_lane/dsk_lane_{corner}.lib"],
               checksums)
    for level, report, report_path in (("dsk_lane", lane, lane_report), ("dsk_top", top, top_report)):
        for mode in MODES:
            judged(report, report_path, rf"(^|/)constraints/{level}_{mode}\.sdc$",
                   by_name[f"{level}/{level}_{mode}.sdc"], checksums)
    return checksums


def figure_rows(level, report, run):
    rows = []
    for name, value in report["figures"].items():
        if not FIGURES.match(name):
            continue
        estimate = ""
        for pattern, check in FIGURE_CHECKS:
            if pattern.match(name):
                notes = report["checks"].get(check, {}).get("notes", [])
                estimate = "; ".join(note for note in notes if "estimate" in note)
        rows.append([level, name, f"{value:.6g}", run, estimate])
    return rows


def gds_undefined(path):
    """Cells that a GDS places but does not define, with their counts in the
    flattened layout of its top structure."""
    children, structure = {}, None
    array = False
    with open(path, "rb") as handle:
        data = handle.read()
    position = 0
    while position + 4 <= len(data):
        length, record = struct.unpack(">HH", data[position:position + 4])
        if length < 4:
            break
        body = data[position + 4:position + length]
        if record == GDS_STRUCTURE:
            structure = body.rstrip(b"\0").decode()
            children[structure] = {}
        elif record == GDS_ARRAY:
            array = True
        elif record == GDS_REFERENCE:
            name = body.rstrip(b"\0").decode()
            children[structure][name] = children[structure].get(name, 0) + 1
            placed = name
        elif record == GDS_COLUMNS and array:
            columns, rows = struct.unpack(">hh", body[:4])
            children[structure][placed] += columns * rows - 1
            array = False
        position += length

    # The top is the one structure that no other places
    referenced = {name for placed in children.values() for name in placed}
    tops = [name for name in children if name not in referenced]
    if len(tops) != 1:
        raise HandoffError(f"{path}: {len(tops)} top structures ({', '.join(tops)})")

    counts = {}

    def visit(name, multiple):
        for child, count in children[name].items():
            if child in children:
                visit(child, multiple * count)
            else:
                counts[child] = counts.get(child, 0) + multiple * count

    visit(tops[0], 1)
    return dict(sorted(counts.items()))


# ---- Output ----------------------------------------------------------------

def shown(path):
    try:
        return str(pathlib.Path(path).absolute().relative_to(pathlib.Path.cwd()))
    except ValueError:
        return str(path)


def write_folder(staging, items, figures, levels, checksums):
    # The live flow may rewrite a source meanwhile, so each copy is held to
    # the checksum that sign-off judged, or to its source after the copy
    for item in items:
        target = staging / item.name
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(item.source, target)
        item.checksum = sha256(target)
        if item.checksum != checksums.get(item.source) and item.checksum != sha256(item.source):
            raise HandoffError(f"{item.source} changed while it was copied")

    with open(staging / "manifest.csv", "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["file", "level", "view", "corner_or_mode", "sha256", "run", "commit",
                         "estimate", "source"])
        for item in items:
            writer.writerow([item.name, item.level, item.view, item.setting, item.checksum, item.run,
                             item.commit, item.estimate, shown(item.source)])
    with open(staging / "figures.csv", "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["level", "figure", "value", "run", "estimate"])
        writer.writerows(figures)
    with open(staging / "SHA256SUMS", "w") as handle:
        for item in items:
            handle.write(f"{item.checksum}  {item.name}\n")

    lines = [f"{level}: run {run}, commit {commit}, sign-off {verdict} in {shown(folder)}"
             for level, (run, commit, verdict, folder) in levels.items()]
    lines += [
        "",
        "SPEF: sign-off's own extraction of the final database (parasitics/ of the",
        "sign-off run), which its timing, electrical, power and IR checks read and",
        "whose database its report names by checksum. The flow's 6_final.spef is not",
        "tied to a verdict, so it is not handed off.",
    ]
    for level in levels:
        spef = {item.checksum for item in items if item.level == level and item.view == "SPEF"}
        if len(spef) == 1:
            lines.append(f"{level}: one set of RC rules serves SS, TT and FF, so its three SPEF files are equal.")
    lines += [
        "",
        "Rows marked estimate rest on the memories' typical-only views. The regfile",
        "and the 128 x 64 RAM have no SS or FF view, and their power is what their",
        "Liberty and sign-off's fixed macro figures state.",
        "The SDC files source /opt/signoff/sdc.tcl for at_mean_arrival.",
    ]
    for item in items:
        if item.view == "GDS":
            for name, count in gds_undefined(staging / item.name).items():
                lines.append(f"{item.name} places {count} x {name} without its layout.")
    (staging / "notes.txt").write_text("\n".join(lines) + "\n")


def install(out, write):
    """Write into a hidden folder beside the target and move it into place
    only when it is complete."""
    out = pathlib.Path(out)
    out.parent.mkdir(parents=True, exist_ok=True)
    staging = pathlib.Path(tempfile.mkdtemp(prefix=f".{out.name}.", dir=out.parent))
    staging.chmod(0o755)
    try:
        write(staging)
        if out.exists():
            previous = staging.with_name(staging.name + ".previous")
            out.rename(previous)
            staging.rename(out)
            shutil.rmtree(previous)
        else:
            staging.rename(out)
    finally:
        if staging.exists():
            shutil.rmtree(staging)


def main():
    parser = argparse.ArgumentParser(description="Hand-off views of dsk_lane and dsk_top")
    parser.add_argument("--out", required=True)
    parser.add_argument("--lane-results", required=True)
    parser.add_argument("--lane-views", required=True)
    parser.add_argument("--lane-signoff", required=True)
    parser.add_argument("--top-results", required=True)
    parser.add_argument("--top-signoff", required=True)
    parser.add_argument("--constraints", default=str(ROOT / "constraints"))
    parser.add_argument("--runs", default=str(ROOT / "runs/runs.rst"))
    parser.add_argument("--lane-run", default="")
    parser.add_argument("--top-run", default="")
    arguments = parser.parse_args()

    try:
        items = view_items(arguments)
        checked = check_inputs(arguments, items)
        reports = {"dsk_lane": load_report(checked["lane sign-off report"], "dsk_lane"),
                   "dsk_top": load_report(checked["top sign-off report"], "dsk_top")}
        runs = {"dsk_lane": run_commit(arguments.runs, "dsk_lane", arguments.lane_run),
                "dsk_top": run_commit(arguments.runs, "dsk_top", arguments.top_run)}
        checksums = check_judged(items, checked, reports)

        for item in items:
            item.run, item.commit = runs[item.level]
            if item.view == "SDC":
                item.commit = source_commit(item.source)
        figures = []
        for level, report in reports.items():
            figures += figure_rows(level, report, runs[level][0])
        levels = {level: (*runs[level], reports[level]["verdict"], folder)
                  for level, folder in (("dsk_lane", arguments.lane_signoff), ("dsk_top", arguments.top_signoff))}

        install(arguments.out, lambda staging: write_folder(staging, items, figures, levels, checksums))
    except (HandoffError, OSError, ValueError, KeyError) as error:
        print(f"handoff: {error}")
        print(f"handoff: FAIL, nothing written to {arguments.out}")
        return 1

    print(f"{'File':<30} {'Level':<9} {'View':<8} {'Setting':<7} {'Run':<4} {'Commit':<16} Estimate")
    for item in items:
        print(f"{item.name:<30} {item.level:<9} {item.view:<8} {item.setting:<7} {item.run:<4} "
              f"{item.commit:<16} {'yes' if item.estimate else ''}")
    for level, report in reports.items():
        print(f"INFO  {level}: sign-off verdict {report['verdict']} (run {runs[level][0]})")
    print(f"handoff: PASS, {len(items)} files and their manifest in {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
