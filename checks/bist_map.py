#!/usr/bin/env python3
# Generates doc/bist_map.csv, the BIST map by instance, from the netlists

import argparse
import csv
import hashlib
import os
import re
import sys
from collections import deque

import netlist

TOP = "elvas_rc"
PARTITIONS = ("rc_bank", "rc_front")
TRANSPARENT = ("BUF", "HB", "INV", "CKINV", "assign")
FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL|\$_[A-Z]*DFF)")
LOGIC_DEPTH = 8
CONE_DEPTH = 64


class MapError(Exception):
    pass


class Leaf:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}


def is_flop(cell):
    return bool(FLOP.match(cell))


def is_sram(cell):
    return cell.startswith("fakeram")


def base(cell):
    return cell.split("$", 1)[0] if not cell.startswith("$") else cell


def is_output(pin):
    return pin.split("[")[0] in netlist.OUTPUT_PINS


class Design:
    """Every leaf cell of the top with the partitions expanded in place."""

    def __init__(self, modules):
        self.modules = modules
        self.leaves = []
        self.drivers = {}
        self.loads = {}
        self.partitions = {}
        top = modules[TOP]
        for port in top.ports:
            for bit in top.bits(port):
                if top.direction.get(port) == "input":
                    self.drivers[bit] = ("port", bit)
        self.expand(top, "", {}, 0)

    def expand(self, module, scope, net_map, depth):
        if depth > 16:
            raise MapError(f"hierarchy deeper than 16 levels at {scope}")
        for instance in module.instances:
            if instance.cell == "assign":
                connections = {"A": [instance.pins["A"]], "Y": [instance.pins["Y"]]}
            else:
                connections = {pin: netlist.expression_bits(module, tokens) for pin, tokens in instance.pins.items()}
            flat = {pin: [self.net(bit, scope, net_map) for bit in bits] for pin, bits in connections.items()}
            child = self.modules.get(instance.cell)
            if child is not None and instance.cell != TOP:
                if scope == "" and base(instance.cell) in PARTITIONS:
                    self.partitions[instance.name] = instance.cell
                    inner = instance.name + "/"
                else:
                    inner = scope + instance.name + "."
                child_map = {}
                for port in child.ports:
                    bits = child.bits(port)
                    nets = flat.get(port, [])
                    if nets and len(nets) != len(bits):
                        raise MapError(f"{scope}{instance.name}: {len(nets)} nets on the {len(bits)}-bit port {port}")
                    for index, bit in enumerate(bits):
                        child_map[bit] = nets[index] if nets else f"{inner}{bit}"
                self.expand(child, inner, child_map, depth + 1)
                continue
            leaf = Leaf(instance.cell, scope + instance.name)
            for pin, nets in flat.items():
                names = [pin] if len(nets) == 1 else [f"{pin}[{len(nets) - 1 - i}]" for i in range(len(nets))]
                for name, net in zip(names, nets):
                    leaf.pins[name] = net
                    if net.startswith("const:"):
                        continue
                    if instance.cell == "assign" and name == "Y" or instance.cell != "assign" and is_output(name):
                        self.drivers[net] = (leaf, name)
                    else:
                        self.loads.setdefault(net, []).append((leaf, name))
            self.leaves.append(leaf)

    @staticmethod
    def net(bit, scope, net_map):
        if bit.startswith("const:"):
            return bit
        if bit in net_map:
            return net_map[bit]
        return scope + netlist.plain(bit)

    def driving_flop(self, net):
        """The flip-flop behind a net, through buffers and inverters only."""
        for _ in range(256):
            driver = self.drivers.get(net)
            if driver is None or driver[0] == "port":
                raise MapError(f"net {net} has no driving cell")
            leaf, _ = driver
            if is_flop(leaf.cell):
                return leaf
            if not leaf.cell.startswith(TRANSPARENT):
                raise MapError(f"net {net} is driven by {leaf.cell} {leaf.name}, not by a flip-flop")
            net = leaf.pins.get("A")
            if net is None:
                raise MapError(f"{leaf.name} has no input A")
        raise MapError(f"net {net}: buffer chain too long")

    def sram_fanin(self, net):
        """SRAMs whose read data reaches a net through logic alone."""
        found = set()
        seen = set()
        frontier = deque([(net, 0)])
        while frontier:
            current, depth = frontier.popleft()
            if current in seen or current.startswith("const:"):
                continue
            seen.add(current)
            driver = self.drivers.get(current)
            if driver is None or driver[0] == "port":
                continue
            leaf, _ = driver
            if is_sram(leaf.cell):
                found.add(leaf.name)
                continue
            if is_flop(leaf.cell):
                continue
            if depth >= CONE_DEPTH:
                raise MapError(f"logic deeper than {CONE_DEPTH} gates before {net}")
            for pin, source in leaf.pins.items():
                if not is_output(pin) and not (leaf.cell == "assign" and pin == "Y"):
                    frontier.append((source, depth + 1))
        return found

    def capturing_flops(self, net):
        """Flip-flops whose D input a net reaches, with at most a few gates between."""
        found = set()
        seen = set()
        frontier = deque([(net, 0)])
        while frontier:
            current, depth = frontier.popleft()
            if current in seen:
                continue
            seen.add(current)
            for leaf, pin in self.loads.get(current, []):
                if is_flop(leaf.cell):
                    if pin == "D":
                        found.add(leaf.name)
                    continue
                if is_sram(leaf.cell) or leaf.cell.startswith(("ICG", "TIE")):
                    continue
                step = 0 if leaf.cell.startswith(TRANSPARENT) else 1
                if depth + step > LOGIC_DEPTH:
                    continue
                for output, target in leaf.pins.items():
                    if (is_output(output) or leaf.cell == "assign" and output == "Y") and not target.startswith("const:"):
                        frontier.append((target, depth + step))
        return found


def read_netlists(paths):
    modules = {}
    for path in paths:
        print(f"bist map: reading {path}", flush=True)
        for name, module in netlist.read(path).items():
            kept = modules.get(name)
            if kept is None or not kept.instances:
                modules[name] = module
            elif module.instances:
                raise MapError(f"module {name} is defined in full twice (again in {path})")
    for name in (TOP,) + PARTITIONS:
        if not any(base(module) == name and modules[module].instances for module in modules):
            raise MapError(f"the netlists hold no module {name} with cells")
    return modules


def rtl_text(directory, name):
    path = os.path.join(directory, name)
    try:
        with open(path) as handle:
            return re.sub(r"//[^\n]*", "", handle.read())
    except OSError as error:
        raise MapError(f"cannot read {path}: {error}")


def rtl_number(text, name, source):
    match = re.search(r"\blocalparam\s+(?:int\s+)?" + name + r"\s*=\s*(\d+)\s*;", text)
    if not match:
        raise MapError(f"{source} has no localparam {name}")
    return int(match.group(1))


def rtl_facts(directory):
    """Instance numbering, register addresses and march length as the RTL defines them."""
    facts = {}

    # Instance numbering
    package = rtl_text(directory, "rc_pkg.sv")
    for name in ("BANKS", "BANK_SRAMS", "FRONT_SRAMS"):
        facts[name] = rtl_number(package, name, "rc_pkg.sv")
    facts["SRAM_COUNT"] = facts["BANKS"] * facts["BANK_SRAMS"] + facts["FRONT_SRAMS"]

    # Broadcast copy of each partition
    top = rtl_text(directory, "elvas_rc.sv")
    groups = {}
    for cell, name, body in re.findall(r"\b(rc_bank|rc_front)\s+(u_\w+)\s*\((.*?)\);", top, re.S):
        match = re.search(r"\.bist_mode\s*\(\s*bist_copy\s*\[\s*(\w+)\s*\]", body)
        if not match:
            raise MapError(f"elvas_rc.sv: {name} takes bist_mode from no broadcast copy")
        index = match.group(1)
        groups[name] = int(index) if index.isdigit() else facts[index]
    if sorted(groups) != sorted([f"u_bank{b}" for b in range(facts["BANKS"])] + ["u_front"]):
        raise MapError(f"elvas_rc.sv: partitions {sorted(groups)}")
    facts["groups"] = groups

    # Result registers
    core = rtl_text(directory, "rc_reg_core.sv")
    for name in ("STATUS_WORD", "FAIL_LO_WORD", "FAIL_HI_WORD"):
        match = re.search(r"\b" + name + r"\s*=\s*\d+'h([0-9a-fA-F]+)\s*;", core)
        if not match:
            raise MapError(f"rc_reg_core.sv has no {name}")
        facts[name] = int(match.group(1), 16) * 4
    match = re.search(r"assign\s+status\s*=\s*\{(.*?)\};", core, re.S)
    if not match:
        raise MapError("rc_reg_core.sv: no STATUS assignment")
    fields = [field.strip() for field in match.group(1).split(",")]
    if "bist_failed" not in fields:
        raise MapError("rc_reg_core.sv: STATUS has no bist_failed")
    facts["status_bit"] = len(fields) - 1 - fields.index("bist_failed")

    # March length
    control = rtl_text(directory, "rc_bist_ctrl.sv")
    last = rtl_number(control, "LAST_ELEMENT", "rc_bist_ctrl.sv")
    match = re.search(r"output\s+logic\s+\[(\d+):0\]\s+bist_addr\b", control)
    if not match:
        raise MapError("rc_bist_ctrl.sv: no bist_addr output")
    facts["steps"] = 1 << (int(match.group(1)) + 1)
    # Elements 0 and LAST_ELEMENT take one operation per address, the
    # others a read and a write.
    facts["operations_per_word"] = 2 + 2 * (last - 1)
    facts["march_cycles"] = facts["steps"] * facts["operations_per_word"]

    # Collar and macro inside each SRAM wrapper
    wrapper = rtl_text(directory, "rc_sram_256x128.sv")
    collar = re.search(r"\brc_bist_collar\b.*?\)\s*(\w+)\s*\(", wrapper, re.S)
    macro = re.search(r"\bfakeram\w*\s+(\w+)\s*\(", wrapper)
    if not collar or not macro:
        raise MapError("rc_sram_256x128.sv: no collar or macro instance")
    facts["collar"] = collar.group(1)
    facts["macro"] = macro.group(1)
    return facts


def bench_cycles(path):
    try:
        with open(path) as handle:
            for row in csv.DictReader(handle):
                if row.get("name") == TOP and row.get("figure") == "bench_bist_cycles":
                    return int(float(row["value"]))
    except (OSError, ValueError, KeyError) as error:
        raise MapError(f"cannot read {path}: {error}")
    raise MapError(f"{path} has no {TOP} bench_bist_cycles")


def sram_size(cell):
    match = re.search(r"_(\d+)x(\d+)$", cell)
    if not match:
        raise MapError(f"SRAM cell {cell} does not name its size")
    return int(match.group(1)), int(match.group(2))


def trace(design, facts):
    """One row per SRAM, from its fail bit at the partition edge to the capture register."""
    srams = sorted(leaf.name for leaf in design.leaves if is_sram(leaf.cell))
    cells = {leaf.name: leaf.cell for leaf in design.leaves}
    if len(srams) != facts["SRAM_COUNT"]:
        raise MapError(f"{len(srams)} SRAMs, expected {facts['SRAM_COUNT']}", len(srams))
    print(f"bist map: {len(srams)} SRAMs in {len(design.partitions)} partitions", flush=True)

    # Each partition's fail bits back to their collars and SRAMs
    top = design.modules[TOP]
    connection = {instance.name: instance for instance in top.instances}
    rows = []
    mapped = set()
    for partition, cell in sorted(design.partitions.items()):
        module = base(cell)
        ports = design.modules[cell].bits("bist_fail")
        pins = netlist.expression_bits(top, connection[partition].pins.get("bist_fail", []))
        if len(pins) != len(ports):
            raise MapError(f"{partition}: bist_fail has {len(pins)} nets for {len(ports)} bits")
        for port, pin_net in zip(ports, pins):
            index = int(port[port.index("[") + 1:-1]) if "[" in port else 0
            net = design.net(pin_net, "", {})
            flop = design.driving_flop(net)
            marker = f".{facts['collar']}."
            if not flop.name.startswith(partition + "/") or marker not in flop.name:
                raise MapError(f"{partition}/{port} comes from {flop.name}, which is in no collar")
            collar = flop.name[:flop.name.index(marker) + len(marker) - 1]
            fanin = design.sram_fanin(flop.pins.get("D", ""))
            if len(fanin) != 1:
                raise MapError(f"{flop.name} compares the read data of {len(fanin)} SRAMs: {', '.join(sorted(fanin))}")
            sram = fanin.pop()
            if sram.rsplit(".", 1)[0] != collar.rsplit(".", 1)[0]:
                raise MapError(f"collar {collar} compares the read data of {sram}")
            if sram in mapped:
                raise MapError(f"{sram} is behind two fail bits")
            mapped.add(sram)

            # Fail capture at the top
            captured = {}
            for name in design.capturing_flops(net):
                match = re.search(r"(?:^|\.)u_bist_ctrl\.fail\[(\d+)\]", name)
                if match:
                    captured[name] = int(match.group(1))
            if len(captured) != 1:
                raise MapError(f"{partition}/{port} reaches {len(captured)} fail capture registers "
                               f"{', '.join(sorted(captured))}")
            number = captured.popitem()[1]
            group = facts["groups"][partition]
            expected = group * facts["BANK_SRAMS"] + index if module == "rc_bank" \
                else facts["BANKS"] * facts["BANK_SRAMS"] + index
            if number != expected:
                raise MapError(f"{sram} is captured as instance {number}, where the instance order gives {expected}")
            words, bits = sram_size(cells[sram])
            register = "BIST_FAIL_LO" if number < 32 else "BIST_FAIL_HI"
            rows.append({
                "instance": number,
                "path": f"{TOP}/{sram}",
                "sram_type": cells[sram],
                "words": words,
                "bits": bits,
                "partition": partition,
                "partition_module": module,
                "collar": f"{TOP}/{collar}",
                "bist_group": f"g_bist[{group}]",
                "fail_register": register,
                "fail_bit": number % 32,
                "fail_address": f"0x{facts['FAIL_LO_WORD'] if number < 32 else facts['FAIL_HI_WORD']:04X}",
                "march_operations": words * facts["operations_per_word"],
                "march_cycles": facts["march_cycles"],
            })
            print(f"bist map: instance {number:2d} {TOP}/{sram} ({cells[sram]}), {register} bit {number % 32}",
                  flush=True)
    missing = [name for name in srams if name not in mapped]
    if missing:
        raise MapError(f"{len(missing)} SRAMs behind no fail bit, such as {missing[0]}")
    numbers = sorted(row["instance"] for row in rows)
    if numbers != list(range(facts["SRAM_COUNT"])):
        raise MapError(f"instance numbers {numbers[:3]}... are not 0 to {facts['SRAM_COUNT'] - 1} once each")
    return sorted(rows, key=lambda row: row["instance"])


def describe(path):
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    absolute = os.path.abspath(path)
    with open(absolute, "rb") as handle:
        sha = hashlib.sha1(handle.read()).hexdigest()[:12]
    shown = os.path.relpath(absolute, root) if absolute.startswith(root + os.sep) else os.path.basename(path)
    return f"{shown} (sha1 {sha})"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlists", nargs="+", required=True)
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--record", required=True, help="run record with the bench's bench_bist_cycles")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    # Read the RTL's definitions and the netlists, then trace every fail bit
    try:
        facts = rtl_facts(options.rtl)
        cycles = bench_cycles(options.record)
        design = Design(read_netlists(options.netlists))
        print(f"bist map: {len(design.leaves)} leaf cells", flush=True)
        rows = trace(design, facts)
    except (MapError, netlist.NetlistError, OSError) as error:
        print(f"bist map: {error.args[0]}")
        count = error.args[1] if isinstance(error, MapError) and len(error.args) > 1 else None
        print(f"BIST MAP FAIL: {count} SRAMs" if count is not None else "BIST MAP FAIL")
        return 1

    # Write the map
    status = f"0x{facts['STATUS_WORD']:04X} bit {facts['status_bit']}"
    lines = [
        "# SRAM BIST map by instance, generated by checks/bist_map.py (make bist-map). Do not edit: it is traced",
        "# from the netlists below, and the numbering, registers and march length are read from rtl/.",
        *[f"# netlist: {describe(path)}" for path in options.netlists],
        "# Every instance runs March C- at once from u_bist_ctrl, in the broadcast group of its partition.",
        f"# STATUS.BIST_FAIL ({status}) and the bist_fail pin report the OR of all {facts['SRAM_COUNT']} fail bits.",
        "# march_operations: the instance's own operations; march_cycles: the controller's march.",
        f"# run_cycles: bench_bist_cycles of {TOP} in {options.record}, from req_ready falling to bist_done.",
    ]
    columns = ["instance", "path", "sram_type", "words", "bits", "partition", "partition_module", "collar",
               "bist_group", "fail_register", "fail_bit", "fail_address", "march_operations", "march_cycles",
               "run_cycles"]
    lines.append(",".join(columns))
    for row in rows:
        row["run_cycles"] = cycles
        lines.append(",".join(str(row[column]) for column in columns))
    with open(options.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"bist map: wrote {options.out}")
    print(f"BIST MAP PASS: {len(rows)} SRAMs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
