# Structural netlist reader

import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")
KEYWORDS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"}
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rd_out"}


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.width = {}
        self.instances = []

    def bits(self, name):
        low, high = self.width.get(name, (None, None))
        if low is None:
            return [name]
        step = 1 if high >= low else -1
        return [f"{name}[{i}]" for i in range(high, low - step, -step)]


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}


def plain(name):
    return name[1:] if name.startswith("\\") else name


def read(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise NetlistError(f"cannot read {path}: {error}")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = TOKEN.findall(text)
    modules = {}
    position = 0
    while position < len(tokens):
        if tokens[position] != "module":
            raise NetlistError(f"{path}: expected module, found {tokens[position]}")
        end = tokens.index("endmodule", position)
        module = parse_module(path, tokens[position + 1:end])
        modules[module.name] = module
        position = end + 1
    if not modules:
        raise NetlistError(f"{path}: no module")
    return modules


def split_statements(tokens):
    statement = []
    for token in tokens:
        if token == ";":
            yield statement
            statement = []
        else:
            statement.append(token)
    if statement:
        raise NetlistError(f"statement without a semicolon: {' '.join(statement[:8])}")


def parse_module(path, tokens):
    statements = split_statements(tokens)
    header = next(statements)
    module = Module(plain(header[0]))
    module.ports = [plain(token) for token in header[1:] if token not in "(),"]
    for statement in statements:
        if not statement:
            continue
        head = statement[0]
        if head in KEYWORDS:
            parse_declaration(module, statement)
        elif head == "assign":
            parse_assign(module, statement)
        elif len(statement) > 2 and statement[2] == "(":
            parse_instance(module, statement)
        elif len(statement) > 2 and statement[1] == "#":
            raise NetlistError(f"{path}: parameterized instance {statement[2]} is not supported")
        else:
            raise NetlistError(f"{path}: unparsed statement in {module.name}: {' '.join(statement[:8])}")
    return module


def parse_declaration(module, statement):
    kind = statement[0]
    rest = statement[1:]
    width = (None, None)
    if rest and rest[0] == "[":
        width = (int(rest[3]), int(rest[1]))
        rest = rest[5:]
    for token in rest:
        if token == ",":
            continue
        name = plain(token)
        if kind in ("input", "output", "inout"):
            module.direction[name] = kind
        if width[0] is not None:
            module.width[name] = width


def parse_assign(module, statement):
    equal = statement.index("=")
    target = expression_bits(module, statement[1:equal])
    source = expression_bits(module, statement[equal + 1:])
    if len(target) != len(source):
        raise NetlistError(f"assign of {len(source)} bits to {len(target)}: {' '.join(statement[:8])}")
    for left, right in zip(target, source):
        instance = Instance("assign", f"assign:{left}")
        instance.pins["A"] = right
        instance.pins["Y"] = left
        module.instances.append(instance)


def parse_instance(module, statement):
    instance = Instance(plain(statement[0]), plain(statement[1]))
    position = 3
    while statement[position] != ")":
        if statement[position] == ",":
            position += 1
            continue
        if statement[position] != ".":
            raise NetlistError(f"positional connection on {instance.name}")
        pin = plain(statement[position + 1])
        depth = 0
        start = position + 3
        position = start
        while depth > 0 or statement[position] != ")":
            if statement[position] in "({":
                depth += 1
            elif statement[position] in ")}":
                depth -= 1
            position += 1
        instance.pins[pin] = statement[start:position]
        position += 1
    module.instances.append(instance)


def expression_bits(module, tokens):
    if not tokens:
        return []
    if tokens[0] == "{":
        bits = []
        depth = 0
        item = []
        for token in tokens[1:-1]:
            if token == "," and depth == 0:
                bits += expression_bits(module, item)
                item = []
                continue
            if token == "{":
                depth += 1
            elif token == "}":
                depth -= 1
            item.append(token)
        return bits + expression_bits(module, item)
    head = tokens[0]
    if "'" in head:
        size, value = head.split("'")
        base = value[0].lower()
        digits = value[1:].replace("_", "")
        if base == "b" and len(digits) == int(size):
            return [f"const:{digit}" for digit in digits]
        number = int(digits, {"h": 16, "d": 10, "o": 8}.get(base, 2))
        return [f"const:{(number >> i) & 1}" for i in range(int(size) - 1, -1, -1)]
    name = plain(head)
    if head.startswith("\\"):
        key = head
    else:
        key = name
    if len(tokens) == 1:
        if head.startswith("\\"):
            return [key]
        return module.bits(name)
    if tokens[1] == "[" and tokens[3] == "]":
        return [f"{name}[{tokens[2]}]"]
    if tokens[1] == "[" and tokens[3] == ":":
        high, low = int(tokens[2]), int(tokens[4])
        step = 1 if high >= low else -1
        return [f"{name}[{i}]" for i in range(high, low - step, -step)]
    raise NetlistError(f"unparsed expression {' '.join(tokens)}")


class Connectivity:
    """Drivers and loads of every bit net of one module."""

    def __init__(self, module, directions):
        self.module = module
        self.drivers = {}
        self.loads = {}
        self.pin_net = {}
        for port in module.ports:
            for bit in module.bits(port):
                if module.direction.get(port) == "input":
                    self.drivers[bit] = ("port", bit)
                else:
                    self.loads.setdefault(bit, []).append(("port", bit))
        for instance in module.instances:
            cell_directions = directions.get(instance.cell, {})
            for pin, expression in instance.pins.items():
                if instance.cell == "assign":
                    bits = [expression]
                else:
                    bits = expression_bits(module, expression)
                if not bits:
                    continue
                names = [pin] if len(bits) == 1 else [f"{pin}[{len(bits) - 1 - i}]" for i in range(len(bits))]
                if instance.cell == "assign":
                    direction = "output" if pin == "Y" else "input"
                else:
                    direction = cell_directions.get(pin, "output" if pin in OUTPUT_PINS else "input")
                for name, bit in zip(names, bits):
                    self.pin_net[(instance.name, name)] = bit
                    if bit.startswith("const:"):
                        continue
                    if direction == "output":
                        self.drivers[bit] = (instance, name)
                    else:
                        self.loads.setdefault(bit, []).append((instance, name))


def cell_directions(paths):
    directions = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"//[^\n]*", " ", text)
        for match in re.finditer(r"\bmodule\s+(\S+?)\s*\((.*?)\bendmodule", text, re.S):
            pins = {}
            kind = None
            depth = 0
            for token in re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[\[\];]", match.group(2)):
                if token == "[":
                    depth += 1
                elif token == "]":
                    depth -= 1
                elif token == ";":
                    kind = None
                elif token in ("input", "output", "inout"):
                    kind = token
                elif kind and depth == 0 and token not in ("logic", "wire", "reg", "signed"):
                    pins[token] = kind
            directions[match.group(1)] = pins
    return directions


if __name__ == "__main__":
    for name, module in read(sys.argv[1]).items():
        print(name, len(module.ports), "ports", len(module.instances), "instances")
