#!/usr/bin/env python3
# Hand-off views and their manifest

import argparse
import hashlib
import os
import re
import shutil
import subprocess
import sys

CORNERS = ("SS", "TT", "FF")
MODES = ("func", "bist", "shift")


def expected_views(level):
    return ([f"{level}.gds", f"{level}.lef"] + [f"{level}_{corner}.lib" for corner in CORNERS] + [f"{level}.v"]
            + [f"{level}_{corner}.spef" for corner in CORNERS] + [f"{level}_{mode}.sdc" for mode in MODES]
            + [f"{level}_port_insertion.txt"])


def head(path, size=65536):
    with open(path, "rb") as handle:
        return handle.read(size)


def text_of(path):
    with open(path, "r", errors="replace") as handle:
        return handle.read()


def format_fault(name, path, level):
    """What is wrong with the file's content for its kind, or None."""
    kind = name.rsplit(".", 1)[1]
    if kind == "gds":
        start = head(path, 4)
        return None if len(start) == 4 and start[2:4] == b"\x00\x02" else "no GDSII header record"
    if kind == "spef":
        start = head(path).decode(errors="replace")
        if not start.startswith("*SPEF"):
            return "no *SPEF header"
        if not re.search(r'^\*DESIGN\s+"?' + re.escape(level) + r'"?\s*$', start, re.M):
            return f"*DESIGN is not {level}"
        return None
    text = text_of(path)
    if kind == "lef" and not re.search(r"^\s*MACRO\s+" + re.escape(level) + r"\s*$", text, re.M):
        return f"no MACRO {level}"
    if kind == "lib":
        if not re.match(r"\s*library\s*\(", text):
            return "no library group"
        if not re.search(r'\bcell\s*\(\s*"?' + re.escape(level) + r'"?\s*\)', text):
            return f"no cell ({level})"
        if text.rstrip()[-1:] != "}":
            return "library group not closed"
    if kind == "v" and not re.search(r"^\s*module\s+\\?" + re.escape(level) + r"\b", text, re.M):
        return f"no module {level}"
    if kind == "sdc" and not re.search(r"^\s*create_clock\b", text, re.M):
        return "no create_clock"
    if kind == "txt" and not re.fullmatch(r"\s*\d+\.\d+\s*", text):
        return "not one figure in ns"
    return None


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def commit():
    root = os.path.dirname(os.path.dirname(os.path.realpath(__file__)))
    try:
        sha = subprocess.run(["git", "-C", root, "rev-parse", "HEAD"], check=True, capture_output=True,
                             text=True).stdout.strip()
        changed = subprocess.run(["git", "-C", root, "status", "--porcelain", "--untracked-files=no"], check=True,
                                 capture_output=True, text=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError) as error:
        raise RuntimeError(f"no git commit: {error}")
    return sha + ("-dirty" if changed else "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--database", required=True, help="the final database the views come from")
    parser.add_argument("--signoff", required=True, help="the sign-off run of that database")
    parser.add_argument("--view", nargs=3, action="append", default=[], metavar=("NAME", "SOURCE", "RUN"))
    options = parser.parse_args()
    level = options.level

    # Match the given views to the list
    expected = expected_views(level)
    given = {name: (source, run) for name, source, run in options.view}
    faults = [f"{name}: not a view of the hand-off" for name in given if name not in expected]
    bad = {name: "no source given" for name in expected if name not in given}

    # Check each source before anything is copied
    try:
        database_time = os.path.getmtime(options.database)
    except OSError:
        database_time = None
        faults.append(f"database {options.database} is missing")
    signoff = os.path.abspath(options.signoff)
    for name in expected:
        if name in bad:
            continue
        source, run = given[name]
        if not os.path.isfile(source):
            bad[name] = f"missing {source}"
            continue
        if os.path.getsize(source) == 0:
            bad[name] = f"{source} is empty"
            continue
        fault = format_fault(name, source, level)
        if fault:
            bad[name] = f"{source}: {fault}"
            continue
        # A sign-off run older than the database describes an earlier layout,
        # such as the base variant of a level that later got its ECO.
        if database_time is not None and os.path.abspath(source).startswith(signoff + os.sep) \
                and os.path.getmtime(source) < database_time:
            bad[name] = f"{source} is older than {options.database}; sign off that database first"
            continue
        print(f"handoff: {level} {name} from {source}", flush=True)
    for fault in faults:
        print(f"handoff: {level} {fault}")
    for name in expected:
        if name in bad:
            print(f"handoff: {level} {name}: {bad[name]}")
    if faults or bad:
        print(f"HANDOFF FAIL {level}: {len(bad)} of {len(expected)} views missing or bad")
        return 1

    # Copy the views and write the manifest
    try:
        version = commit()
    except RuntimeError as error:
        print(f"handoff: {error}")
        print(f"HANDOFF FAIL {level}: no commit for the manifest")
        return 1
    os.makedirs(options.out, exist_ok=True)
    rows = ["file,size,sha256,source,commit"]
    for name in expected:
        source, run = given[name]
        target = os.path.join(options.out, name)
        shutil.copyfile(source, target)
        size = os.path.getsize(target)
        rows.append(f"{name},{size},{digest(target)},{run},{version}")
        print(f"handoff: {level} {name} {size} bytes", flush=True)
    manifest = os.path.join(options.out, "manifest.csv")
    with open(manifest, "w") as handle:
        handle.write("\n".join(rows) + "\n")
    print(f"handoff: wrote {manifest}")
    print(f"HANDOFF PASS {level}: {len(expected)} views in {options.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
