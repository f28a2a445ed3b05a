#!/usr/bin/env python3
# Scan map from the netlists

import argparse
import hashlib
import sys

import netlist

MAX_LENGTH = 300
TRANSPARENT = ("BUF", "HB", "INV", "CKINV", "assign")
INVERTING = ("INV", "CKINV", "NAND", "NOR", "AOI", "OAI")
POSITIVE = ("BUF", "HB", "AND", "OR", "AO", "OA", "MAJ", "assign")
WIDE_DEPTH = 6


def is_scan_flop(cell):
    return cell.startswith("SDF")


def is_plain_flop(cell):
    return cell.startswith(("DFF", "ASYNC_DFF"))


def inverts(cell):
    if cell.startswith(("AOI", "OAI")) or cell.startswith(INVERTING):
        return 1
    if cell.startswith(POSITIVE):
        return 0
    raise netlist.NetlistError(f"{cell} on a chain has no fixed polarity")


class Level:
    def __init__(self, name, path, directions, partitions):
        self.name = name
        self.path = path
        modules = netlist.read(path)
        if name not in modules:
            raise netlist.NetlistError(f"{path} holds no module {name}")
        self.module = modules[name]
        self.partitions = partitions
        self.conn = netlist.Connectivity(self.module, directions)
        self.chains = {}
        self.seen = {}

    def endpoints(self, net, wide):
        """Chain steps reachable from a net: scan inputs, plain flop inputs, partition pins, ports."""
        found = []
        frontier = [(net, 0, 0)]
        visited = set()
        while frontier:
            current, parity, depth = frontier.pop()
            if current in visited:
                continue
            visited.add(current)
            for instance, pin in self.conn.loads.get(current, []):
                if instance == "port":
                    found.append(("port", pin, parity))
                    continue
                cell = instance.cell
                if is_scan_flop(cell) and pin == "SI":
                    found.append(("flop", instance, parity))
                elif is_plain_flop(cell) and pin == "D":
                    found.append(("flop", instance, parity))
                elif cell in self.partitions and pin.startswith("scan_in["):
                    found.append(("partition", (instance, int(pin[8:-1])), parity))
                elif cell.startswith(TRANSPARENT) or (wide and depth < WIDE_DEPTH and self.combinational(cell)):
                    output = self.conn.pin_net.get((instance.name, "Y"))
                    if output is not None and not output.startswith("const:"):
                        frontier.append((output, parity ^ inverts(cell), depth + 1))
        return found

    def combinational(self, cell):
        return not (is_scan_flop(cell) or is_plain_flop(cell) or cell in self.partitions
                    or cell.startswith(("fakeram", "ICG", "TIE", "DHL", "DLL")))

    def clock_root(self, net):
        for _ in range(64):
            driver = self.conn.drivers.get(net)
            if driver is None:
                return "?"
            instance, pin = driver
            if instance == "port":
                return pin
            source = "CLK" if instance.cell.startswith("ICG") else "A"
            net = self.conn.pin_net.get((instance.name, source))
            if net is None:
                return "?"
        return "?"

    def trace(self, chain):
        start = f"scan_in[{chain}]"
        target = f"scan_out[{chain}]"
        net = start
        parity = 0
        length = 0
        members = []
        clocks = set()
        first = None
        last = None
        while True:
            found = self.endpoints(net, False)
            steps = [item for item in found if item[0] != "port" or item[1] == target]
            # Search through any logic where buffers lead nowhere, as behind the
            # reset synchronizers' scan multiplexers
            if not steps:
                steps = [item for item in self.endpoints(net, True) if item[0] != "port" or item[1] == target]
            if len(steps) != 1:
                names = ", ".join(describe(item) for item in steps) or "nothing"
                raise netlist.NetlistError(f"{self.name} chain {chain}: after {length} flops, net {net} reaches {names}")
            kind, item, step_parity = steps[0]
            parity ^= step_parity
            if kind == "port":
                break
            if kind == "partition":
                instance, inner = item
                row = self.partitions[instance.cell].chains[inner]
                length += row["length"]
                parity ^= row["inverting"]
                first = first or f"{instance.name}/{row['first']}"
                last = f"{instance.name}/{row['last']}"
                clocks.add(self.clock_root(self.conn.pin_net[(instance.name, "clk")]))
                members.append(f"{instance.name}:{inner}")
                net = self.conn.pin_net.get((instance.name, f"scan_out[{inner}]"))
            else:
                if item.name in self.seen:
                    raise netlist.NetlistError(f"{self.name}: {item.name} is on chains {self.seen[item.name]} and {chain}")
                self.seen[item.name] = chain
                length += 1
                first = first or item.name
                last = item.name
                clocks.add(self.clock_root(self.conn.pin_net[(item.name, "CLK")]))
                output = "QN" if (item.name, "QN") in self.conn.pin_net else "Q"
                parity ^= 1 if output == "QN" else 0
                net = self.conn.pin_net.get((item.name, output))
                if len(members) == 0 or members[-1] != "own":
                    members.append("own")
            if net is None or length > 100000:
                raise netlist.NetlistError(f"{self.name} chain {chain}: open output after {last}")
        instances = sorted({member.split(":")[0] for member in members})
        return {"length": length, "inverting": parity, "first": first, "last": last,
                "clock": "+".join(sorted(clocks)), "instance": "+".join(instances) if instances else "-",
                "members": members}

    def trace_all(self):
        count = len(self.module.bits("scan_in"))
        for chain in range(count):
            self.chains[chain] = self.trace(chain)
        flops = [instance.name for instance in self.module.instances
                 if is_scan_flop(instance.cell) or is_plain_flop(instance.cell)]
        missing = [name for name in flops if name not in self.seen]
        if missing:
            raise netlist.NetlistError(f"{self.name}: {len(missing)} of {len(flops)} flops are on no chain, "
                                       f"such as {', '.join(missing[:3])}")
        return count, len(flops)


def describe(item):
    kind, value, _ = item
    if kind == "port":
        return value
    if kind == "partition":
        return f"{value[0].name}.scan_in[{value[1]}]"
    return value.name


def digest(path):
    with open(path, "rb") as handle:
        return hashlib.sha1(handle.read()).hexdigest()[:12]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bank", required=True)
    parser.add_argument("--front", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--against", help="a map that must hold the same chains")
    options = parser.parse_args()

    # Trace the partitions, then the top through them
    try:
        directions = netlist.cell_directions(options.models)
        levels = []
        for name, path, partitions in (("rc_bank", options.bank, {}), ("rc_front", options.front, {})):
            print(f"scan map: tracing {name} in {path}", flush=True)
            level = Level(name, path, directions, partitions)
            chains, flops = level.trace_all()
            print(f"scan map: {name} has {chains} chains over {flops} flops", flush=True)
            directions[name] = dict(level.module.direction)
            levels.append(level)
        print(f"scan map: tracing elvas_rc in {options.top}", flush=True)
        top = Level("elvas_rc", options.top, directions, {"rc_bank": levels[0], "rc_front": levels[1]})
        chains, flops = top.trace_all()
        print(f"scan map: elvas_rc has {chains} chains over {flops} of its own flops", flush=True)
        levels.append(top)
    except (netlist.NetlistError, OSError, KeyError, ValueError) as error:
        print(f"scan map: {error}")
        print("SCAN MAP FAIL")
        return 1

    # Write the map and check lengths and clocks
    failures = 0
    lines = ["# Scan chains of every level by instance, generated by checks/scan_map.py (make check-scan-map).",
             "# Do not edit: the map is traced from these netlists.",
             "# inverting = yes where scan_out carries the complement of the bit shifted in."]
    for level in levels:
        lines.append(f"# {level.name}: {level.path} (sha1 {digest(level.path)})")
    lines.append("level,chain,instance,instance_chain,clock,length,inverting,first_flop,last_flop")
    for level in levels:
        for chain, row in level.chains.items():
            inner = ";".join(member.split(":")[1] for member in row["members"] if ":" in member) or "-"
            lines.append(",".join([level.name, str(chain), row["instance"].replace("own", level.name), inner, row["clock"],
                                   str(row["length"]), "yes" if row["inverting"] else "no", row["first"] or "-",
                                   row["last"] or "-"]))
            if row["length"] > MAX_LENGTH or row["length"] == 0:
                print(f"scan map: {level.name} chain {chain} has {row['length']} flops")
                failures += 1
            if "+" in row["clock"] or "?" in row["clock"]:
                print(f"scan map: {level.name} chain {chain} is clocked from {row['clock']}")
                failures += 1
        lengths = [row["length"] for row in level.chains.values()]
        print(f"scan map: {level.name} chains {min(lengths)} to {max(lengths)} flops long")
    with open(options.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"scan map: wrote {options.out}")

    # Hold the kept map to these netlists
    if options.against:
        try:
            with open(options.against) as handle:
                kept = [line.rstrip("\n") for line in handle if not line.startswith("#")]
        except OSError as error:
            kept = []
            print(f"scan map: {error}")
        traced = [line for line in lines if not line.startswith("#")]
        if kept != traced:
            changed = [line for line in traced if line not in kept]
            print(f"scan map: {options.against} differs from these netlists in {len(changed) or 'its'} rows"
                  f"{', such as ' + changed[0] if changed else ''}; rerun make check-scan-map")
            failures += 1
        else:
            print(f"scan map: {options.against} matches these netlists")
    print("SCAN MAP FAIL" if failures else "SCAN MAP PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
