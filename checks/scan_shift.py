#!/usr/bin/env python3
# Scan shift simulation of one level

import argparse
import os
import random
import subprocess
import sys
import time

MAX_LENGTH = 300
MARGIN = 100


def read_map(path, level):
    rows = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or line.startswith("level,") or not line.strip():
                continue
            fields = line.strip().split(",")
            if len(fields) != 9:
                raise ValueError(f"{path}: unparsed line {line.strip()}")
            if fields[0] == level:
                rows[int(fields[1])] = {"length": int(fields[5]), "inverting": fields[6] == "yes",
                                        "instance": fields[2]}
    if not rows:
        raise ValueError(f"{path}: no chain of {level}")
    return rows


def run(command, limit, log):
    print(f"scan: {' '.join(command[:3])} ... (limit {limit} s)", flush=True)
    started = time.time()
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=limit)
    print(f"scan: took {time.time() - started:.0f} s", flush=True)
    return result.returncode


def measure(sent, seen, chain, cycles):
    """Length and polarity under which every known output repeats the input."""
    outputs = [line[chain] for line in seen]
    inputs = [line[chain] for line in sent]
    matches = []
    for delay in range(0, cycles - MARGIN // 2):
        for polarity in (0, 1):
            good = True
            for index in range(delay, cycles):
                bit = outputs[index]
                if bit not in "01" or int(bit) != int(inputs[index - delay]) ^ polarity:
                    good = False
                    break
            if good:
                matches.append((delay + 1, polarity))
    return matches


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlists", nargs="+", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--map", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    options = parser.parse_args()

    started = time.time()
    for path in options.netlists + options.models + [options.map]:
        if not os.path.isfile(path):
            print(f"scan: {path} is missing")
            print(f"SCAN {options.level} FAIL")
            return 1
    try:
        expected = read_map(options.map, options.level)
    except (OSError, ValueError) as error:
        print(f"scan: {error}")
        print(f"SCAN {options.level} FAIL")
        return 1
    chains = len(expected)
    cycles = max(row["length"] for row in expected.values()) + MARGIN
    print(f"scan: {options.level}, {chains} chains in the map, up to {cycles - MARGIN} flops", flush=True)

    # Write a random pattern, chain 0 in the rightmost column
    os.makedirs(options.work, exist_ok=True)
    generator = random.Random(f"{options.level}-scan")
    sent = [[str(generator.randint(0, 1)) for _ in range(chains)] for _ in range(cycles)]
    pattern = os.path.join(options.work, "pattern.txt")
    with open(pattern, "w") as handle:
        for word in sent:
            handle.write("".join(reversed(word)) + "\n")

    # Build and run
    binary = os.path.join(options.work, "scan.vvp")
    define = ["-DSCAN_TOP"] if options.level == "elvas_rc" else [f"-DSCAN_DUT={options.level}"]
    compile_command = (["iverilog", "-g2012", "-o", binary, "-s", "scan_tb", f"-Pscan_tb.CHAINS={chains}",
                        f"-Pscan_tb.CYCLES={cycles}"] + define + [os.path.join(os.path.dirname(__file__), "scan_tb.v")]
                       + options.netlists + options.models)
    output = os.path.join(options.work, "scan_out.txt")
    try:
        if run(compile_command, options.timeout, os.path.join(options.work, "compile.log")) != 0:
            print(f"scan: compile failed, see {options.work}/compile.log")
            print(f"SCAN {options.level} FAIL")
            return 1
        if os.path.exists(output):
            os.remove(output)
        code = run(["vvp", "-n", binary, f"+pattern={pattern}", f"+out={output}"], options.timeout,
                   os.path.join(options.work, "sim.log"))
    except (subprocess.TimeoutExpired, FileNotFoundError):
        print("scan: time-out, or iverilog or vvp is missing")
        print(f"SCAN {options.level} FAIL")
        return 1
    with open(os.path.join(options.work, "sim.log")) as handle:
        for line in handle:
            if line.startswith("scan:"):
                print(line.rstrip())
    if code != 0 or not os.path.exists(output):
        print(f"scan: simulation failed, see {options.work}/sim.log")
        print(f"SCAN {options.level} FAIL")
        return 1
    with open(output) as handle:
        seen = [list(reversed(line.strip())) for line in handle if line.strip()]
    if len(seen) != cycles or any(len(line) != chains for line in seen):
        print(f"scan: {output} holds {len(seen)} lines, expected {cycles} of {chains} bits")
        print(f"SCAN {options.level} FAIL")
        return 1

    # Compare each chain with the map
    failures = 0
    lengths = []
    for chain in range(chains):
        row = expected[chain]
        matches = measure(sent, seen, chain, cycles)
        if len(matches) != 1:
            known = sum(1 for line in seen if line[chain] in "01")
            print(f"scan: chain {chain} ({row['instance']}) FAIL: the pattern does not come out "
                  f"({len(matches)} alignments, {known} of {cycles} outputs known)")
            failures += 1
            continue
        length, polarity = matches[0]
        lengths.append(length)
        status = "ok"
        if length != row["length"] or bool(polarity) != row["inverting"] or length > MAX_LENGTH:
            status = "FAIL"
            failures += 1
        print(f"scan: chain {chain} ({row['instance']}) {length} flops, {'inverting' if polarity else 'not inverting'}; "
              f"map {row['length']}, {'inverting' if row['inverting'] else 'not inverting'}: {status}")
    elapsed = time.time() - started
    if lengths:
        print(f"scan: {options.level} {len(lengths)} of {chains} chains shift, {min(lengths)} to {max(lengths)} flops, "
              f"{elapsed:.0f} s")
    print(f"SCAN {options.level} {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
