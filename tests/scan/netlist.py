# Structural netlist reader and scan chain tracer

import re
from dataclasses import dataclass, field

TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<directive>`\w+[^\n]*)
  | (?P<symbol>[()\[\]{},;:.#=])
  | (?P<other>\S)
""", re.VERBOSE)

COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.DOTALL)

GATES = {"and", "or", "nand", "nor", "xor", "xnor", "buf", "not",
         "bufif0", "bufif1", "notif0", "notif1"}


class NetlistError(Exception):
    pass


@dataclass
class Instance:
    cell: str
    name: str
    pins: dict = field(default_factory=dict)


@dataclass
class Module:
    name: str
    ports: list = field(default_factory=list)
    directions: dict = field(default_factory=dict)
    ranges: dict = field(default_factory=dict)
    instances: list = field(default_factory=list)
    assigns: list = field(default_factory=list)

    def port_bits(self, port):
        bounds = self.ranges.get(port)
        if bounds is None:
            return [port]
        high, low = bounds
        step = -1 if high >= low else 1
        return [f"{port}[{index}]" for index in range(high, low + step, step)]


# tokens

def tokenize(text):
    text = COMMENT.sub(" ", text)
    tokens = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        value = match.group()
        if kind == "directive":
            continue
        if kind == "escaped":
            kind, value = "name", value[1:]
        tokens.append((kind, value))
    return tokens


class Reader:
    def __init__(self, tokens, source):
        self.tokens = tokens
        self.position = 0
        self.source = source

    def peek(self):
        if self.position < len(self.tokens):
            return self.tokens[self.position][1]
        return None

    def take(self, expected=None):
        if self.position >= len(self.tokens):
            raise NetlistError(f"{self.source}: unexpected end of file")
        value = self.tokens[self.position][1]
        if expected is not None and value != expected:
            raise NetlistError(f"{self.source}: expected '{expected}', found '{value}' "
                               f"(token {self.position})")
        self.position += 1
        return value

    def skip_to(self, symbol):
        while self.take() != symbol:
            pass


def constant_bits(text):
    size, _, value = text.partition("'")
    base = value.lstrip("sS")[0].lower()
    digits = value.lstrip("sS")[1:].replace("_", "")
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(format(int(digit, 16), "04b") if digit not in "xXzZ?" else digit * 4
                       for digit in digits)
    elif base == "o":
        bits = "".join(format(int(digit, 8), "03b") if digit not in "xXzZ?" else digit * 3
                       for digit in digits)
    else:
        bits = format(int(digits), "b")
    width = int(size) if size else len(bits)
    bits = bits.rjust(width, "0")[-width:]
    return [f"1'b{bit.lower()}" for bit in bits]


def read_range(reader):
    reader.take("[")
    high = int(reader.take())
    reader.take(":")
    low = int(reader.take())
    reader.take("]")
    return high, low


# connection bits, most significant first
def read_expression(reader, module):
    token = reader.peek()
    if token == "{":
        reader.take("{")
        bits = []
        while True:
            bits += read_expression(reader, module)
            if reader.take() == "}":
                return bits
    if token == ")":
        return []
    kind = reader.tokens[reader.position][0]
    reader.take()
    if kind == "constant":
        return constant_bits(token)
    if kind == "number":
        return constant_bits(f"32'd{token}")
    if reader.peek() == "[":
        reader.take("[")
        high = int(reader.take())
        if reader.peek() == ":":
            reader.take(":")
            low = int(reader.take())
            reader.take("]")
            step = -1 if high >= low else 1
            return [f"{token}[{index}]" for index in range(high, low + step, step)]
        reader.take("]")
        return [f"{token}[{high}]"]
    return module.port_bits(token)


def read_module(reader):
    reader.take("module")
    module = Module(reader.take())
    if reader.peek() == "(":
        reader.take("(")
        while reader.peek() != ")":
            token = reader.take()
            if token != ",":
                module.ports.append(token)
        reader.take(")")
    reader.take(";")

    while True:
        keyword = reader.take()
        if keyword == "endmodule":
            return module
        if keyword in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
            bounds = read_range(reader) if reader.peek() == "[" else None
            while True:
                name = reader.take()
                if keyword in ("input", "output", "inout"):
                    module.directions[name] = keyword
                if bounds is not None:
                    module.ranges[name] = bounds
                if reader.take() == ";":
                    break
        elif keyword == "assign":
            target = read_expression(reader, module)
            reader.take("=")
            value = read_expression(reader, module)
            reader.take(";")
            if len(target) != len(value):
                raise NetlistError(f"{reader.source}: assign widths differ at {target[:1]}")
            module.assigns += list(zip(target, value))
        else:
            if reader.peek() == "#":
                reader.take("#")
                depth = 0
                while True:
                    token = reader.take()
                    depth += token == "("
                    depth -= token == ")"
                    if depth == 0:
                        break
            instance = Instance(keyword, reader.take())
            reader.take("(")
            while reader.peek() != ")":
                if reader.peek() == ",":
                    reader.take(",")
                    continue
                if reader.take() != ".":
                    raise NetlistError(f"{reader.source}: {instance.name} connects by position")
                pin = reader.take()
                reader.take("(")
                instance.pins[pin] = read_expression(reader, module)
                reader.take(")")
            reader.take(")")
            reader.take(";")
            module.instances.append(instance)


def read_netlist(path):
    with open(path) as handle:
        reader = Reader(tokenize(handle.read()), path)
    modules = {}
    while reader.peek() is not None:
        if reader.peek() == "module":
            module = read_module(reader)
            modules[module.name] = module
        else:
            reader.take()
    if not modules:
        raise NetlistError(f"{path}: no module")
    return modules


# cell models

@dataclass
class Cell:
    name: str
    inputs: list
    outputs: list
    primitives: list
    stateful: bool

    # (input, output, inverts) of a buffer or inverter
    @property
    def follower(self):
        if (len(self.inputs) == 1 and len(self.outputs) == 1
                and len(self.primitives) == 1 and self.primitives[0] in ("buf", "not")):
            return self.inputs[0], self.outputs[0], self.primitives[0] == "not"
        return None

    @property
    def scan_flop(self):
        return "SCD" in self.inputs and "SCE" in self.inputs and "CLK" in self.inputs


MODULE_TEXT = re.compile(r"\bmodule\s+(\w+)\s*\((.*?)\)\s*;(.*?)\bendmodule", re.DOTALL)
PRIMITIVE_TEXT = re.compile(r"\bprimitive\s+(\w+)\s*\(.*?\)\s*;(.*?)\bendprimitive", re.DOTALL)
DECLARATION = re.compile(r"^\s*(input|output)\s+(?:\[[^\]]*\]\s*)?([^;]*);", re.MULTILINE)
STATEMENT = re.compile(r"^\s*(\w+)\s*(?:#\s*\([^)]*\)\s*)?(?:\w+\s*)?\(", re.MULTILINE)


def read_cells(paths):
    texts = []
    for path in paths:
        with open(path) as handle:
            text = COMMENT.sub(" ", handle.read())
        texts.append(re.sub(r"\bspecify\b.*?\bendspecify\b", " ", text, flags=re.DOTALL))

    # user primitives, sequential where their output is a reg
    sequential = {}
    for text in texts:
        for name, body in PRIMITIVE_TEXT.findall(text):
            sequential[name] = re.search(r"\breg\b", body) is not None

    cells = {}
    for text in texts:
        for name, _, body in MODULE_TEXT.findall(text):
            inputs, outputs = [], []
            for direction, names in DECLARATION.findall(body):
                target = inputs if direction == "input" else outputs
                target += [item.strip() for item in names.split(",") if item.strip()]
            primitives = [word for word in STATEMENT.findall(body) if word in GATES or word in sequential]
            stateful = any(sequential.get(word, False) for word in primitives)
            cells[name] = Cell(name, inputs, outputs, primitives, stateful)
    return cells


# scan chains

@dataclass
class Chain:
    index: int
    input_port: str
    output_port: str = ""
    flops: list = field(default_factory=list)
    inverted: bool = False

    @property
    def length(self):
        return len(self.flops)


SCAN_IN = re.compile(r"^scan_in\[(\d+)\]$")


class Tracer:

    def __init__(self, module, cells, blocks):
        self.module = module
        self.cells = cells
        self.blocks = blocks
        self.loads = {}
        self.drivers = {}
        for instance in module.instances:
            cell = cells.get(instance.cell)
            block = blocks.get(instance.cell)
            if cell is None and block is None:
                continue
            for pin, bits in instance.pins.items():
                if cell is not None:
                    output = pin in cell.outputs
                    bit_names = [pin] * len(bits)
                else:
                    output = block.module.directions.get(pin) == "output"
                    bit_names = block.module.port_bits(pin)
                    if len(bit_names) != len(bits):
                        raise NetlistError(f"{instance.name}.{pin}: {len(bits)} bits for "
                                           f"{len(bit_names)}")
                for bit_name, net in zip(bit_names, bits):
                    if output:
                        self.drivers.setdefault(net, (instance, bit_name))
                    else:
                        self.loads.setdefault(net, []).append((instance, bit_name))
        self.aliases = {}
        for target, value in module.assigns:
            self.aliases.setdefault(value, []).append(target)
        self.outputs = {bit for port in module.ports if module.directions.get(port) == "output"
                        for bit in module.port_bits(port)}

    # nets behind buffers, inverters and assigns
    def followers(self, net, inverted=False):
        seen = {}
        pending = [(net, inverted)]
        while pending:
            current, parity = pending.pop()
            if current in seen:
                if seen[current] != parity:
                    raise NetlistError(f"{current} is reached with both polarities")
                continue
            seen[current] = parity
            for target in self.aliases.get(current, []):
                pending.append((target, parity))
            for instance, pin in self.loads.get(current, []):
                cell = self.cells.get(instance.cell)
                if cell is None or cell.follower is None or pin != cell.follower[0]:
                    continue
                _, output, inverts = cell.follower
                for target in instance.pins.get(output, []):
                    pending.append((target, parity ^ inverts))
        return seen

    def scan_sinks(self, net):
        sinks = []
        for current, parity in self.followers(net).items():
            if current in self.outputs and current.startswith("scan_out["):
                sinks.append(("port", current, None, parity))
            for instance, pin in self.loads.get(current, []):
                cell = self.cells.get(instance.cell)
                if cell is not None and cell.scan_flop and pin == "SCD":
                    sinks.append(("flop", instance.name, instance, parity))
                block = self.blocks.get(instance.cell)
                if block is not None and pin in block.segments:
                    sinks.append(("block", f"{instance.name}/{pin}", (instance, pin), parity))
        return sinks

    def trace(self):
        module = self.module
        starts = sorted((int(SCAN_IN.match(bit).group(1)), bit)
                        for port in module.ports if module.directions.get(port) == "input"
                        for bit in module.port_bits(port) if SCAN_IN.match(bit))
        if not starts:
            raise NetlistError(f"{module.name} has no scan_in port")
        chains = []
        placed = {}
        for index, port in starts:
            chain = Chain(index, port)
            net = port
            parity = False
            last = port
            while True:
                sinks = self.scan_sinks(net)
                if not sinks:
                    raise NetlistError(f"{module.name} chain {index} breaks after {last}: "
                                       f"its output reaches no scan input or scan output")
                if len(sinks) > 1:
                    names = ", ".join(sink[1] for sink in sinks[:4])
                    raise NetlistError(f"{module.name} chain {index} forks after {last}: {names}")
                kind, name, item, inverts = sinks[0]
                parity ^= inverts
                if kind == "port":
                    chain.output_port = name
                    break
                if kind == "flop":
                    if name in placed:
                        raise NetlistError(f"{module.name} chain {index} meets {name} again "
                                           f"(first in chain {placed[name]})")
                    placed[name] = index
                    chain.flops.append(name)
                    cell = self.cells[item.cell]
                    pin = "Q" if "Q" in cell.outputs else "Q_N"
                    parity ^= pin == "Q_N"
                    net = item.pins.get(pin, [None])[0]
                    if net is None:
                        raise NetlistError(f"{name} has no {pin} connection")
                else:
                    instance, pin = item
                    segment = self.blocks[instance.cell].segments[pin]
                    key = f"{instance.name}/{pin}"
                    if key in placed:
                        raise NetlistError(f"{module.name} chain {index} enters {key} again")
                    placed[key] = index
                    chain.flops += [f"{instance.name}/{flop}" for flop in segment.flops]
                    parity ^= segment.inverted
                    bits = self.blocks[instance.cell].module.port_bits(
                        segment.output_port.split("[")[0])
                    connection = instance.pins.get(segment.output_port.split("[")[0], [])
                    if len(connection) != len(bits):
                        raise NetlistError(f"{instance.name} leaves {segment.output_port} open")
                    net = connection[bits.index(segment.output_port)]
                last = name
            chain.inverted = parity
            expected = f"scan_out[{index}]"
            if chain.output_port != expected:
                raise NetlistError(f"{module.name} chain {index} ends on {chain.output_port}, "
                                   f"not on {expected}")
            chains.append(chain)

        # every scan flop and block segment belongs to a chain
        missing = []
        for instance in module.instances:
            cell = self.cells.get(instance.cell)
            if cell is not None and cell.scan_flop and instance.name not in placed:
                missing.append(instance.name)
            block = self.blocks.get(instance.cell)
            if block is not None:
                for pin in block.segments:
                    if f"{instance.name}/{pin}" not in placed:
                        missing.append(f"{instance.name}/{pin}")
        if missing:
            raise NetlistError(f"{module.name}: {len(missing)} scan flops or block chains "
                               f"are in no chain, such as {', '.join(missing[:3])}")
        return chains

    # scan flops and clock gates whose SCE is off scan_en
    def check_enables(self, enable="scan_en"):
        reached = {net for net, parity in self.followers(enable).items() if not parity}
        wrong = []
        for instance in self.module.instances:
            cell = self.cells.get(instance.cell)
            if cell is not None and "SCE" in cell.inputs:
                if instance.pins.get("SCE", [None])[0] not in reached:
                    wrong.append(instance.name)
            if instance.cell in self.blocks:
                if instance.pins.get(enable, [None])[0] not in reached:
                    wrong.append(instance.name)
        return wrong


# hardened block, by its chain segments
@dataclass
class Block:
    module: Module
    segments: dict


# state elements without scan
def sequential_cells(module, cells):
    return [instance.name for instance in module.instances
            if instance.cell in cells and cells[instance.cell].stateful
            and not cells[instance.cell].scan_flop]
