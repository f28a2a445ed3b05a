#!/usr/bin/env python3
"""Stitch the partitions' port wires into the top's parasitics for flat timing.

The top's SPEF ends each net that crosses a partition's edge at the
partition's pin, and each partition's SPEF starts the same wire at its port.
Read flat, the timer keys a crossing net's parasitics on the top's net, whose
RC network then has no node for the driver inside the partition: the net is
only partially annotated, its driver sees the pin loads alone and no wire.
In the second rebuild this left 4,214 drivers partially annotated, and a
bank's response output drove 25 fF of the top's wire in the top's own
timing but 1 fF flat, which read as -60.7 ps of hold at FF.

This script writes a copy of the top's SPEF in which every net that meets a
partition's pin also carries the partition's own net of that port: the
port's node becomes the partition pin's node of the top's net, the
partition's internal nodes are renumbered under the top's net, its cell pins
take the instance's path, and its coupling capacitance to other nets is
kept as capacitance to ground at its own node. The partitions' SPEFs are
still read under their instances for their inner nets.

Usage: stitch_spef.py --top TOP.spef --partition INSTANCE=PART.spef ... --out OUT.spef

It fails when an input is missing or empty, when a partition named on the
command line has no pin in the top's SPEF, or when no net was stitched.
"""

import argparse
import re
import sys


def fail(message):
    print(f"FAIL stitch_spef: {message}")
    sys.exit(1)


def read_name_map(lines, start):
    """Return the name map that starts at lines[start] and the index after it."""
    names = {}
    index = start + 1
    while index < len(lines):
        line = lines[index]
        if line.startswith("*") and not line.startswith("*NAME_MAP"):
            parts = line.split(None, 1)
            if len(parts) == 2 and parts[0][1:].isdigit():
                names[parts[0]] = parts[1].strip()
                index += 1
                continue
        if line.strip() == "":
            index += 1
            continue
        break
    return names, index


def read_partition(path):
    """Return the partition's port nets: port name -> (net id, conn, cap, res, total)."""
    try:
        with open(path) as stream:
            lines = stream.read().split("\n")
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not lines or not lines[0].startswith("*SPEF"):
        fail(f"{path} is not a SPEF file")
    names = {}
    ports = {}
    index = 0
    while index < len(lines):
        line = lines[index]
        if line.startswith("*NAME_MAP"):
            names, index = read_name_map(lines, index)
            continue
        if line.startswith("*D_NET"):
            parts = line.split()
            net_id, total = parts[1], float(parts[2])
            block = {"conn": [], "cap": [], "res": []}
            section = None
            index += 1
            while index < len(lines) and not lines[index].startswith("*END"):
                text = lines[index].strip()
                if text in ("*CONN", "*CAP", "*RES"):
                    section = text[1:].lower()
                elif text and section:
                    block[section].append(text)
                index += 1
            port_names = [c.split()[1] for c in block["conn"] if c.startswith("*P ")]
            for port in port_names:
                ports.setdefault(port, []).append((net_id, block, total))
        index += 1
    if not ports:
        fail(f"{path} has no net that reaches a port")
    return names, ports


def node_name(token, net_id, port, junction, instance, names, offset, top_net, pins):
    """Return the node's name in the top's net, or None for another net's node."""
    if token == port:
        return junction
    if ":" in token:
        head, tail = token.rsplit(":", 1)
        if head == net_id and tail.isdigit():
            return f"{top_net}:{offset + int(tail)}"
        if token in pins:
            name = names.get(head, head)
            return f"{instance}/{name}:{tail}"
    return None


def stitch_block(top_net, junction, instance, pin, partition, offset):
    """Return the partition's conn, cap and res lines renamed into the top's net."""
    names, ports = partition
    entries = ports.get(pin)
    if not entries:
        return None
    net_id, block, total = entries[0]
    pins = set()
    conn = []
    for line in block["conn"]:
        parts = line.split()
        if parts[0] == "*I":
            pins.add(parts[1])
            head, tail = parts[1].rsplit(":", 1)
            parts[1] = f"{instance}/{names.get(head, head)}:{tail}"
            conn.append(" ".join(parts))
    cap = []
    for line in block["cap"]:
        parts = line.split()
        if len(parts) == 3:
            node = node_name(parts[1], net_id, pin, junction, instance, names, offset, top_net, pins)
            if node is None:
                fail(f"unknown node {parts[1]} in {instance}'s net of {pin}")
            cap.append((node, parts[2]))
        elif len(parts) == 4:
            first = node_name(parts[1], net_id, pin, junction, instance, names, offset, top_net, pins)
            second = node_name(parts[2], net_id, pin, junction, instance, names, offset, top_net, pins)
            node = first if first is not None else second
            if node is None:
                fail(f"coupling {line} in {instance}'s net of {pin} touches none of its nodes")
            cap.append((node, parts[3]))
    res = []
    for line in block["res"]:
        parts = line.split()
        if len(parts) != 4:
            fail(f"cannot read resistor {line} in {instance}'s net of {pin}")
        first = node_name(parts[1], net_id, pin, junction, instance, names, offset, top_net, pins)
        second = node_name(parts[2], net_id, pin, junction, instance, names, offset, top_net, pins)
        if first is None or second is None:
            fail(f"resistor {line} in {instance}'s net of {pin} leaves the net")
        res.append((first, second, parts[3]))
    return conn, cap, res, total


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--top", required=True)
    parser.add_argument("--partition", action="append", default=[], required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    partitions = {}
    by_file = {}
    for entry in args.partition:
        if "=" not in entry:
            fail(f"--partition {entry} is not INSTANCE=FILE")
        instance, path = entry.split("=", 1)
        if path not in by_file:
            by_file[path] = read_partition(path)
        partitions[instance] = by_file[path]

    try:
        with open(args.top) as stream:
            lines = stream.read().split("\n")
    except OSError as error:
        fail(f"cannot read {args.top}: {error}")
    if not lines or not lines[0].startswith("*SPEF"):
        fail(f"{args.top} is not a SPEF file")

    top_names = {}
    instance_ids = {}
    out = []
    stitched = 0
    missing = 0
    seen = set()
    index = 0
    while index < len(lines):
        line = lines[index]
        if line.startswith("*NAME_MAP"):
            top_names, after = read_name_map(lines, index)
            for key, value in top_names.items():
                if value in partitions:
                    instance_ids[key] = value
            out.extend(lines[index:after])
            index = after
            continue
        if not line.startswith("*D_NET"):
            out.append(line)
            index += 1
            continue
        # Read the whole net
        header = line.split()
        top_net, total = header[1], float(header[2])
        block = {"conn": [], "cap": [], "res": []}
        section = None
        index += 1
        while index < len(lines) and not lines[index].startswith("*END"):
            text = lines[index].strip()
            if text in ("*CONN", "*CAP", "*RES"):
                section = text[1:].lower()
            elif text and section:
                block[section].append(text)
            index += 1
        index += 1
        # Stitch each partition pin of the net
        extra_conn, extra_cap, extra_res = [], [], []
        merged = 0
        for conn in block["conn"]:
            parts = conn.split()
            if parts[0] != "*I":
                continue
            head, pin = parts[1].rsplit(":", 1)
            instance = instance_ids.get(head) or (head if head in partitions else None)
            if instance is None:
                continue
            seen.add(instance)
            merged += 1
            result = stitch_block(top_net, parts[1], instance, pin, partitions[instance], 1000000 * merged)
            if result is None:
                missing += 1
                continue
            conn_lines, cap_lines, res_lines, part_total = result
            extra_conn += conn_lines
            extra_cap += cap_lines
            extra_res += res_lines
            total += part_total
            stitched += 1
        out.append(f"*D_NET {top_net} {total:.6g}")
        out.append("*CONN")
        out.extend(block["conn"] + extra_conn)
        out.append("*CAP")
        count = 0
        for text in block["cap"]:
            count += 1
            out.append(f"{count} " + text.split(None, 1)[1])
        for node, value in extra_cap:
            count += 1
            out.append(f"{count} {node} {value}")
        out.append("*RES")
        count = 0
        for text in block["res"]:
            count += 1
            out.append(f"{count} " + text.split(None, 1)[1])
        for first, second, value in extra_res:
            count += 1
            out.append(f"{count} {first} {second} {value}")
        out.append("*END")

    for instance in partitions:
        if instance not in seen:
            fail(f"no net of the top's SPEF reaches a pin of {instance}")
    if stitched == 0:
        fail("no net was stitched")
    with open(args.out, "w") as stream:
        stream.write("\n".join(out))
        if not out[-1] == "":
            stream.write("\n")
    print(f"stitch_spef: {stitched} partition port nets stitched into the top's nets, "
          f"{missing} partition pins without a port net of their own, written to {args.out}")


if __name__ == "__main__":
    main()
