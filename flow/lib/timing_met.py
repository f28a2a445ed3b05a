#!/usr/bin/env python3
"""Whether a timing-only sign-off run met timing, for the flow's ECO rounds.

Reads the report.json of `signoff run --only timing` and exits 0 when its
slack, clocks and electrical checks all passed, 1 when any of them did not,
and 2 when the report or one of those checks is missing or unreadable. The
flow runs a further ECO round on anything but 0, so a report that cannot be
read never skips a round.
"""
import json
import sys

CHECKS = ("slack", "clocks", "electrical")


def main(path):
    try:
        with open(path) as stream:
            report = json.load(stream)
        statuses = {name: report["checks"][name]["status"] for name in CHECKS}
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"timing met: cannot read {path}: {error!r}")
        return 2
    missed = [name for name, status in statuses.items() if status != "pass"]
    if missed:
        print(f"timing met: no, {', '.join(f'{name} {statuses[name]}' for name in missed)} in {path}")
        return 1
    print(f"timing met: slack, clocks and electrical pass in {path}")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 2:
        print("usage: timing_met.py REPORT_JSON")
        sys.exit(2)
    sys.exit(main(sys.argv[1]))
