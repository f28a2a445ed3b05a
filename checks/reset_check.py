#!/usr/bin/env python3
# Four-state reset check in Icarus

import argparse
import json
import os
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def fail(name, text):
    print(f"reset: {text}")
    print(f"RESET {name} FAIL")
    return 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True, help="rtl or netlist")
    parser.add_argument("--netlists", nargs="*", default=[], help="netlists in place of the RTL")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--extra", nargs="*", default=[], help="further top modules, such as a failing case")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    options = parser.parse_args()

    # Take the netlists, or else the RTL of the design
    started = time.time()
    if options.netlists:
        design = options.netlists
    else:
        with open(os.path.join(ROOT, "design.json")) as handle:
            design = [os.path.join(ROOT, path) for path in json.load(handle)["files"]]
    sources = [os.path.join(ROOT, "checks/reset_tb.sv")] + design + options.models + options.extra
    for path in sources:
        if not os.path.isfile(path):
            return fail(options.name, f"{path} is missing")
    os.makedirs(options.work, exist_ok=True)
    binary = os.path.join(options.work, "reset.vvp")
    tops = ["-s", "reset_tb"]
    for path in options.extra:
        tops += ["-s", os.path.splitext(os.path.basename(path))[0]]
    # Compile and run, then read the verdict
    print(f"reset: {options.name}, {len(sources)} files, four-state, SRAMs and flops start unknown", flush=True)
    try:
        with open(os.path.join(options.work, "compile.log"), "w") as log:
            # SYNTHESIS leaves out the RTL's simulation-only blocks, the
            # partitions' collar select assertions, whose concurrent
            # assertions Icarus does not parse; every bench run checks them
            result = subprocess.run(["iverilog", "-g2012", "-DSYNTHESIS", "-o", binary] + tops + sources, stdout=log,
                                    stderr=subprocess.STDOUT, timeout=options.timeout)
        if result.returncode != 0:
            return fail(options.name, f"compile failed, see {options.work}/compile.log")
        print(f"reset: compiled in {time.time() - started:.0f} s", flush=True)
        with open(os.path.join(options.work, "sim.log"), "w") as log:
            result = subprocess.run(["vvp", "-n", binary], stdout=log, stderr=subprocess.STDOUT,
                                    timeout=options.timeout)
    except (subprocess.TimeoutExpired, FileNotFoundError):
        return fail(options.name, "time-out, or iverilog or vvp is missing")
    with open(os.path.join(options.work, "sim.log")) as log:
        lines = [line.rstrip() for line in log]
    for line in lines:
        if line.startswith("reset:"):
            print(line)
    verdicts = [line for line in lines if line.startswith("RESET ")]
    print(f"reset: {options.name} took {time.time() - started:.0f} s")
    if result.returncode != 0 or verdicts != ["RESET PASS"]:
        print(f"RESET {options.name} FAIL")
        return 1
    print(f"RESET {options.name} PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
