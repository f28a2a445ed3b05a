#!/usr/bin/env python3
# Faulty netlist copies for the checks' own failing cases

import argparse
import re
import sys

import netlist
import scan_map


def statement_span(text, name):
    escaped = "\\" + name + " " if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else name + " "
    start = text.find(" " + escaped + " (")
    if start < 0:
        start = text.find(" " + escaped + "(")
    if start < 0:
        raise netlist.NetlistError(f"instance {name} not found")
    return start, text.index(";", start)


def cut(text, path, models, level_name, chain, position):
    directions = netlist.cell_directions(models)
    level = scan_map.Level(level_name, path, directions, {})
    row = level.trace(chain)
    flops = [name for name, owner in level.seen.items() if owner == chain]
    if position < 1 or position > len(flops):
        raise netlist.NetlistError(f"chain {chain} has {len(flops)} flops, no position {position}")
    target = flops[position - 1]
    start, end = statement_span(text, target)
    body, count = re.subn(r"\.SI\([^)]*\)", ".SI(1'b0)", text[start:end])
    if count != 1:
        raise netlist.NetlistError(f"{target} has no SI pin")
    print(f"netlist edit: chain {chain} of {row['length']} flops cut at flop {position} ({target}), SI tied low")
    return text[:start] + body + text[end:]


def swap(text, first, second):
    for name in (first, second):
        statement_span(text, name)
    marker = "\0"
    text = text.replace(f"\\{first} ", marker)
    text = text.replace(f"\\{second} ", f"\\{first} ")
    text = text.replace(marker, f"\\{second} ")
    print(f"netlist edit: instances {first} and {second} swap names")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--case", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--models", nargs="+", default=[])
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    # Apply each line of the case to a copy of the netlist
    try:
        with open(options.netlist) as handle:
            text = handle.read()
        with open(options.case) as handle:
            lines = [line.split() for line in handle if line.strip() and not line.startswith("#")]
        if not lines:
            raise netlist.NetlistError(f"{options.case} names no edit")
        for fields in lines:
            if fields[0] == "cut" and len(fields) == 4:
                text = cut(text, options.netlist, options.models, fields[1], int(fields[2]), int(fields[3]))
            elif fields[0] == "swap" and len(fields) == 3:
                text = swap(text, fields[1], fields[2])
            else:
                raise netlist.NetlistError(f"{options.case}: unparsed line {' '.join(fields)}")
    except (netlist.NetlistError, OSError, ValueError) as error:
        print(f"netlist edit: {error}")
        return 1
    with open(options.out, "w") as handle:
        handle.write(text)
    print(f"netlist edit: wrote {options.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
