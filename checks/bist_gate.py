#!/usr/bin/env python3
# At-speed BIST runs of the testbench on the netlists

import argparse
import json
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def fail(text):
    print(f"bist: {text}")
    print("BIST FAIL")
    return 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlists", nargs="+", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--run", action="append", required=True, help="plusargs of one run")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600)
    options = parser.parse_args()

    started = time.time()
    for path in options.netlists + options.models:
        if not os.path.isfile(path):
            return fail(f"{path} is missing")

    # Build the RTL's bench around the netlists and the kit's cells
    with open(os.path.join(ROOT, "design.json")) as handle:
        design = json.load(handle)
    bench = design["bench"]
    sources = ([os.path.join(ROOT, "rtl/rc_pkg.sv")] + [os.path.join(ROOT, path) for path in bench["files"]]
               + options.netlists + options.models)
    for path in sources:
        if not os.path.isfile(path):
            return fail(f"{path} is missing")
    os.makedirs(options.work, exist_ok=True)
    binary = os.path.join(options.work, "obj", "bench")
    command = ["verilator", "--binary", "--timing", "-j", str(options.jobs), "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", bench["top"], "--timescale", bench.get("timescale", "1ns/1ps"),
               "-Mdir", os.path.join(options.work, "obj"), "-o", "bench"] + sources

    # Reuse a build of the same command that is newer than every source
    record = os.path.join(options.work, "command.txt")
    line = " ".join(command)
    fresh = (os.path.isfile(binary) and os.path.isfile(record) and open(record).read() == line
             and all(os.path.getmtime(path) < os.path.getmtime(binary) for path in sources))
    if fresh:
        print(f"bist: reusing the build in {options.work}/obj", flush=True)
    else:
        print(f"bist: building the bench with {len(options.netlists)} netlists (limit {options.timeout} s)",
              flush=True)
        build_started = time.time()
        if os.path.isfile(record):
            os.remove(record)
        try:
            with open(os.path.join(options.work, "build.log"), "w") as log:
                result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=options.timeout)
        except (subprocess.TimeoutExpired, FileNotFoundError):
            return fail("the build timed out or verilator is missing")
        if result.returncode != 0 or not os.path.isfile(binary):
            return fail(f"the build failed, see {options.work}/build.log")
        with open(record, "w") as handle:
            handle.write(line)
        print(f"bist: built in {time.time() - build_started:.0f} s", flush=True)

    # Run each case and read its log
    failures = 0
    for number, plusargs in enumerate(options.run):
        arguments = plusargs.split() + ["+period_ns=1.0"]
        log_path = os.path.join(options.work, f"run{number}.log")
        print(f"bist: run {number}: {' '.join(arguments)}", flush=True)
        run_started = time.time()
        try:
            with open(log_path, "w") as log:
                result = subprocess.run([binary] + arguments, stdout=log, stderr=subprocess.STDOUT,
                                        timeout=options.timeout, cwd=ROOT)
        except (subprocess.TimeoutExpired, FileNotFoundError):
            print(f"bist: run {number} timed out")
            failures += 1
            continue
        with open(log_path) as log:
            lines = [line.rstrip() for line in log]
        for line in lines:
            if re.match(r"(progress: (BIST|expecting|second)|fault: |FIGURE (bist_cycles|cycles))", line):
                print(f"bist:   {line}")
        named = [entry for entry in re.findall(r"\+fault=(\S+)", plusargs)]
        injected = sum(1 for line in lines if line.startswith("fault: "))
        expected = len(named[0].split(",")) if named else 0
        last = lines[-1] if lines else ""
        verdict = [line for line in lines if line.startswith("BENCH ")]
        if injected < expected:
            print(f"bist: run {number} placed {injected} faults where {expected} were named")
            failures += 1
        elif result.returncode != 0 or not verdict or verdict[-1] != "BENCH PASS":
            print(f"bist: run {number} FAIL: {verdict[-1] if verdict else last or 'no output'}")
            failures += 1
        else:
            print(f"bist: run {number} passes in {time.time() - run_started:.0f} s")
    print(f"bist: {len(options.run)} runs, {failures} failed, {time.time() - started:.0f} s in all")
    print("BIST FAIL" if failures else "BIST PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
