#!/usr/bin/env python3
# ==========================================================================
# content_stamp.py
# Runs a build step when its input contents change
# ==========================================================================

import argparse
import glob
import hashlib
import json
import os
import shutil
import subprocess
import sys

HERE = os.getcwd() + os.sep


class StampError(Exception):
    pass


def parse(argv):
    split = argv.index("--") if "--" in argv else len(argv)

    parser = argparse.ArgumentParser(
        prog="content_stamp",
        usage="%(prog)s --stamp FILE --inputs PATTERN... --outputs FILE... [options] -- COMMAND...")
    parser.add_argument("--stamp", required=True)
    parser.add_argument("--inputs", nargs="+", required=True, metavar="PATTERN")
    parser.add_argument("--outputs", nargs="+", required=True, metavar="FILE")
    parser.add_argument("--variable", action="append", default=[], metavar="NAME=VALUE",
                        help="a setting that the command reads, kept in the stamp")
    parser.add_argument("--ignore", action="append", default=[], metavar="WORD",
                        help="a command word that does not change the outputs (thread count)")
    parser.add_argument("--clean", nargs="+", default=[], metavar="PATH",
                        help="removed before the command runs")
    parser.add_argument("--adopt", action="store_true",
                        help="stamp the outputs on disk as they are, without running the command")
    options = parser.parse_args(argv[:split])
    options.command = argv[split + 1:]
    if not options.command:
        raise StampError("no command: give it after --")
    return options


# The stamp keeps paths below the working folder relative to it, so that a
# checkout laid at another path still matches its build folder.
def portable(text):
    return text.replace(HERE, "")


def input_files(patterns):
    files = []
    for pattern in patterns:
        if any(sign in pattern for sign in "*?["):
            matches = sorted(path for path in glob.glob(pattern) if os.path.isfile(path))
            if not matches:
                raise StampError(f"missing input: nothing matches {pattern}")
        elif os.path.isfile(pattern):
            matches = [pattern]
        else:
            raise StampError(f"missing input: {pattern}")
        files.extend(portable(os.path.abspath(path)) for path in matches)
    return sorted(set(files))


def file_digest(path):
    with open(path, "rb") as handle:
        return hashlib.file_digest(handle, "sha256").hexdigest()


# The program is known by its name, so make and /usr/bin/make agree
def record(options):
    words = [os.path.basename(options.command[0])] + options.command[1:]
    command = [portable(word) for word in words if word not in options.ignore]
    variables = dict(sorted(portable(item).partition("=")[::2] for item in options.variable))
    inputs = {path: file_digest(path) for path in input_files(options.inputs)}

    digest = hashlib.sha256()
    for part in (command, variables, inputs):
        digest.update(json.dumps(part, sort_keys=True).encode())
    return {"digest": digest.hexdigest(), "command": command, "variables": variables,
            "inputs": inputs}


def read_stamp(path):
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, ValueError):
        return None


def reasons(old, new, missing):
    if old is None:
        return ["no stamp"]
    found = [f"missing output {path}" for path in missing]
    for key in ("command", "variables"):
        if old.get(key) != new[key]:
            found.append(f"{key} changed")
    before = old.get("inputs", {})
    found += [f"changed {path}" for path, digest in new["inputs"].items()
              if path in before and before[path] != digest]
    found += [f"new input {path}" for path in new["inputs"] if path not in before]
    found += [f"input gone {path}" for path in before if path not in new["inputs"]]
    return found or ["stamp differs"]


def write_stamp(path, stamp):
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(path + ".tmp", "w") as handle:
        json.dump(stamp, handle, indent=1)
        handle.write("\n")
    os.replace(path + ".tmp", path)


def remove(path):
    if os.path.isdir(path) and not os.path.islink(path):
        shutil.rmtree(path)
    elif os.path.lexists(path):
        os.remove(path)


def run(options):
    stamp = record(options)
    old = read_stamp(options.stamp)
    missing = [path for path in options.outputs if not os.path.isfile(path)]

    if old is not None and old.get("digest") == stamp["digest"] and not missing:
        print(f"content_stamp: up to date: {options.stamp}")
        return 0

    if options.adopt:
        if missing:
            raise StampError(f"cannot adopt, missing output {missing[0]}")
        write_stamp(options.stamp, stamp)
        print(f"content_stamp: adopted the outputs on disk without running: {options.stamp}")
        return 0

    # Rebuild
    found = reasons(old, stamp, missing)
    shown = "; ".join(found[:5]) + (f"; {len(found) - 5} more" if len(found) > 5 else "")
    print(f"content_stamp: rebuild ({shown})", flush=True)

    # Old outputs go first, so that a step which fails to write one
    # cannot pass on a stale copy
    for path in [options.stamp] + options.outputs + options.clean:
        remove(path)

    try:
        status = subprocess.run(options.command).returncode
    except OSError as error:
        raise StampError(f"cannot run {options.command[0]}: {error.strerror}")
    if status != 0:
        raise StampError(f"command failed with exit status {status}, no stamp written")

    # Outputs and stamp
    missing = [path for path in options.outputs if not os.path.isfile(path)]
    if missing:
        raise StampError(f"command left no {missing[0]}, no stamp written")

    # An input edited while the command ran leaves no stamp, so the next
    # call rebuilds
    if record(options)["digest"] != stamp["digest"]:
        raise StampError("inputs changed while the command ran, no stamp written")

    write_stamp(options.stamp, stamp)
    print(f"content_stamp: stamped {options.stamp}")
    return 0


def main():
    try:
        return run(parse(sys.argv[1:]))
    except StampError as error:
        print(f"content_stamp: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
