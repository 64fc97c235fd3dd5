#!/usr/bin/env python3
# Functional patch of the late change

import argparse
import hashlib
import json
import os
import random
import re
import shutil
import subprocess
import sys
import tempfile
import time

START = time.time()


def say(message):
    print(f"eco-patch: [{time.time() - START:6.1f} s] {message}", flush=True)


class PatchError(Exception):
    pass


class Refuted(Exception):
    """The solver refuted a patch; build it again with the counterexamples among the vectors."""


# Cell functions

OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "H", "L", "GCLK"}
VT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
DRIVE_SUFFIX = re.compile(r"x(\d+p\d+|p\d+|\d+)(DC)?f?$")
AO_OA = re.compile(r"^(AO|OA)(I?)(\d+)$")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC_DFF)")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP|FILL)")


def family(master):
    name = VT_SUFFIX.sub("", master)
    return DRIVE_SUFFIX.sub("", name)


def letter_pin(pins, letter):
    if letter in pins:
        return pins[letter]
    return pins[letter + "1"]


def cell_outputs(cell_family, pins, ops):
    """Give the outputs of a logic cell, or None for a cell without a function."""
    AND, OR, XOR, INV, MAJ = ops.AND, ops.OR, ops.XOR, ops.INV, ops.MAJ

    # Buffers and inverters
    if cell_family in ("BUF", "HB1", "HB2", "HB3", "HB4"):
        return {"Y": pins["A"]}
    if cell_family in ("INV", "CKINVDC"):
        return {"Y": INV(pins["A"])}

    # Simple gates
    match = re.match(r"^(AND|OR|NAND|NOR)(\d)$", cell_family)
    if match:
        inputs = [pins[chr(ord("A") + i)] for i in range(int(match.group(2)))]
        kind = match.group(1)
        if kind in ("AND", "NAND"):
            value = AND(*inputs)
        else:
            value = OR(*inputs)
        return {"Y": INV(value) if kind.startswith("N") else value}
    if cell_family == "XOR2":
        return {"Y": XOR(pins["A"], pins["B"])}
    if cell_family == "XNOR2":
        return {"Y": INV(XOR(pins["A"], pins["B"]))}
    if cell_family == "MAJ":
        return {"Y": MAJ(pins["A"], pins["B"], pins["C"])}
    if cell_family == "MAJI":
        return {"Y": INV(MAJ(pins["A"], pins["B"], pins["C"]))}

    # AND-OR and OR-AND groups, one digit a group
    match = AO_OA.match(cell_family)
    if match:
        groups = []
        for index, size in enumerate(match.group(3)):
            letter = chr(ord("A") + index)
            if size == "1":
                groups.append([letter_pin(pins, letter)])
            else:
                groups.append([pins[f"{letter}{i + 1}"] for i in range(int(size))])
        if match.group(1) == "AO":
            value = OR(*[AND(*group) for group in groups])
        else:
            value = AND(*[OR(*group) for group in groups])
        return {"Y": INV(value) if match.group(2) else value}
    if cell_family == "A2O1A1I":
        return {"Y": INV(AND(OR(AND(pins["A1"], pins["A2"]), pins["B"]), pins["C"]))}
    if cell_family == "O2A1O1I":
        return {"Y": INV(OR(AND(OR(pins["A1"], pins["A2"]), pins["B"]), pins["C"]))}

    # Adders and ties
    if cell_family == "FA":
        carry_in = pins["CI"]
        return {"CON": INV(MAJ(pins["A"], pins["B"], carry_in)),
                "SN": INV(XOR(pins["A"], pins["B"], carry_in))}
    if cell_family == "HA":
        return {"CON": INV(AND(pins["A"], pins["B"])), "SN": INV(XOR(pins["A"], pins["B"]))}
    if cell_family == "TIEHI":
        return {"H": ops.ONE}
    if cell_family == "TIELO":
        return {"L": ops.ZERO}
    return None


def is_output_pin(pin):
    base = pin.split("[")[0]
    return base in OUTPUT_PINS or base.endswith("_out")


# Structural signatures
# Every distinct structure gets one number. Inverting cells are split into a positive
# function and an inverter, so a double inversion cancels, and buffers vanish.

class Signatures:
    def __init__(self):
        self.ids = {}
        self.nodes = []
        self.ZERO = self.node(("CONST", 0))
        self.ONE = self.node(("CONST", 1))

    def node(self, key):
        found = self.ids.get(key)
        if found is None:
            found = len(self.nodes)
            self.ids[key] = found
            self.nodes.append(key)
        return found

    def leaf(self, *key):
        return self.node(key)

    def INV(self, child):
        key = self.nodes[child]
        if key[0] == "INV":
            return key[1]
        if child == self.ZERO:
            return self.ONE
        if child == self.ONE:
            return self.ZERO
        return self.node(("INV", child))

    def _associative(self, kind, children, absorbing, neutral):
        kept = []
        for child in children:
            if child == absorbing:
                return absorbing
            if child != neutral:
                kept.append(child)
        kept = sorted(set(kept))
        if not kept:
            return neutral
        if len(kept) == 1:
            return kept[0]
        return self.node((kind, tuple(kept)))

    def AND(self, *children):
        return self._associative("AND", children, self.ZERO, self.ONE)

    def OR(self, *children):
        return self._associative("OR", children, self.ONE, self.ZERO)

    def XOR(self, *children):
        invert = False
        kept = []
        for child in children:
            if child == self.ONE:
                invert = not invert
            elif child != self.ZERO:
                kept.append(child)
        kept.sort()
        if not kept:
            value = self.ZERO
        elif len(kept) == 1:
            value = kept[0]
        else:
            value = self.node(("XOR", tuple(kept)))
        return self.INV(value) if invert else value

    def MAJ(self, a, b, c):
        children = [a, b, c]
        if self.ZERO in children:
            children.remove(self.ZERO)
            return self.AND(*children)
        if self.ONE in children:
            children.remove(self.ONE)
            return self.OR(*children)
        return self.node(("MAJ", tuple(sorted(children))))


class Values:

    def __init__(self, width):
        self.mask = (1 << width) - 1
        self.ZERO = 0
        self.ONE = self.mask

    def INV(self, a):
        return a ^ self.mask

    def AND(self, *xs):
        value = self.mask
        for x in xs:
            value &= x
        return value

    def OR(self, *xs):
        value = 0
        for x in xs:
            value |= x
        return value

    def XOR(self, *xs):
        value = 0
        for x in xs:
            value ^= x
        return value

    def MAJ(self, a, b, c):
        return (a & b) | (a & c) | (b & c)


class Support:
    """Sets of leaves as bits of an integer."""

    ZERO = ONE = 0

    def INV(self, a):
        return a

    def AND(self, *xs):
        value = 0
        for x in xs:
            value |= x
        return value

    OR = XOR = AND

    def MAJ(self, a, b, c):
        return a | b | c


def support_key(key):
    return key[:2]


class Supports:
    """Give the leaves that nets read, as bits that mean the same leaf in every netlist.

    A match by simulation can join two nets that differ only in a rare case; a net that reads
    a leaf which its counterpart does not read is never taken for it."""

    def __init__(self, *kept):
        self.bits = {}
        self.kept = [Evaluator(netlist, Support(), self.bit) for netlist in kept]
        self.latest = None

    def bit(self, key):
        key = support_key(key)
        found = self.bits.get(key)
        if found is None:
            found = self.bits[key] = 1 << len(self.bits)
        return found

    def of(self, netlist):
        """Give the evaluator of a netlist; of the patched copies only the latest is kept."""
        for evaluator in self.kept:
            if evaluator.netlist is netlist:
                return evaluator
        if self.latest is None or self.latest.netlist is not netlist:
            self.latest = Evaluator(netlist, Support(), self.bit)
        return self.latest

    def within(self, netlist, net, other_netlist, other_net):
        """Tell whether a net reads only leaves that another net reads."""
        return self.of(netlist).value(net) & ~self.of(other_netlist).value(other_net) == 0


class Taint:

    ZERO = ONE = False

    def INV(self, a):
        return a

    def AND(self, *xs):
        return any(xs)

    OR = XOR = AND

    def MAJ(self, a, b, c):
        return a or b or c


# Netlist reading

class Cell:
    __slots__ = ("name", "master", "family", "pins", "kind")

    def __init__(self, name, master, pins):
        self.name = name
        self.master = master
        self.family = family(master)
        self.pins = pins
        if PHYSICAL.match(self.family):
            self.kind = "physical"
        elif SEQUENTIAL.match(self.family):
            self.kind = "register"
        elif cell_outputs(self.family, _ANY_PINS, _PROBE) is not None:
            self.kind = "logic"
        else:
            self.kind = "box"

    def outputs(self):
        return [(pin, net) for pin, net in self.pins.items() if is_output_pin(pin)]

    def inputs(self):
        return [(pin, net) for pin, net in self.pins.items() if not is_output_pin(pin)]


class _AnyPins(dict):
    def __missing__(self, key):
        return 0


class _Probe:
    ZERO = ONE = 0

    def INV(self, *xs):
        return 0

    AND = OR = XOR = MAJ = INV


_ANY_PINS = _AnyPins()
_PROBE = _Probe()

CONSTANT_NETS = {"1'b0": 0, "1'b1": 1}
NAME = r"\\\S+|[A-Za-z_][\w$]*"
EXPRESSION_TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBhHdDoO][0-9a-fA-F_xXzZ]+|\d+|[{}\[\]:,]")
DECLARATION = re.compile(r"^(input|output|inout|wire)\s*(\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\])?\s*(.*)$", re.S)
INSTANCE = re.compile(rf"^({NAME})\s+({NAME})\s*\((.*)\)$", re.S)
PIN = re.compile(rf"\.\s*({NAME})\s*\(")
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")


def plain(name):
    return name[1:] if name.startswith("\\") else name


def database_name(name, escaped):
    """Spell a name as the layout database does, which escapes / [ ] in names that were
    escaped identifiers in Verilog."""
    if name in escaped:
        return re.sub(r"([/\[\]])", r"\\\1", name)
    return name


def netlist_name(name):
    return re.sub(r"\\([/\[\]])", r"\1", name)


def stem(name):
    return REGISTER_SUFFIX.sub("", name)


class Netlist:
    def __init__(self, path, label):
        self.path = path
        self.label = label
        self.ports = {}
        self.vectors = {}
        self.cells = {}
        self.escaped = set()
        self._endpoints = None
        self.parse(path)
        self.index()

    def parse(self, path):
        if not os.path.isfile(path):
            raise PatchError(f"{self.label} netlist {path} is missing")
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"(^|\s)//[^\n]*", " ", text)
        modules = re.findall(r"(?:^|\s)module\s", text)
        if len(modules) != 1:
            raise PatchError(f"{path} holds {len(modules)} modules, a flat netlist has one")
        body = text[text.index("module"):]
        body = body[:body.rindex("endmodule")]
        statements = body.split(";")
        header = re.match(rf"\s*module\s+({NAME})", statements[0])
        self.module = plain(header.group(1))

        for statement in statements[1:]:
            statement = statement.strip()
            if not statement:
                continue
            declaration = DECLARATION.match(statement)
            if declaration:
                self.declare(declaration)
                continue
            if statement.startswith("assign"):
                self.assign(statement)
                continue
            instance = INSTANCE.match(statement)
            if not instance:
                raise PatchError(f"{path}: cannot read the statement '{statement[:80]}'")
            if instance.group(2).startswith("\\"):
                self.escaped.add(plain(instance.group(2)))
            self.instance(plain(instance.group(1)), plain(instance.group(2)), instance.group(3))

    def declare(self, match):
        kind, msb, lsb, names = match.group(1), match.group(3), match.group(4), match.group(5)
        for name in re.findall(NAME, names):
            if name.startswith("\\"):
                self.escaped.add(plain(name))
            name = plain(name)
            if msb is not None:
                first, last = int(msb), int(lsb)
                step = -1 if first >= last else 1
                bits = [f"{name}[{i}]" for i in range(first, last + step, step)]
                self.vectors[name] = bits
            else:
                bits = [name]
            if kind != "wire":
                for bit in bits:
                    self.ports[bit] = kind

    def bits(self, expression):
        tokens = EXPRESSION_TOKEN.findall(expression)
        position = 0

        def item():
            nonlocal position
            token = tokens[position]
            position += 1
            if token == "{":
                if tokens[position].isdigit() and tokens[position + 1] == "{":
                    count = int(tokens[position])
                    position += 1
                    inner = item()
                    position += 1
                    return inner * count
                result = []
                while True:
                    result += item()
                    token = tokens[position]
                    position += 1
                    if token == "}":
                        return result
            if "'" in token:
                width, value = token.split("'")
                value = value.lstrip("sS")
                digits = value[1:].replace("_", "")
                number = int(digits, {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()])
                return [f"1'b{(number >> i) & 1}" for i in reversed(range(int(width)))]
            name = plain(token)
            if position < len(tokens) and tokens[position] == "[":
                first = int(tokens[position + 1])
                if tokens[position + 2] == ":":
                    last = int(tokens[position + 3])
                    position += 5
                    step = -1 if first >= last else 1
                    return [f"{name}[{i}]" for i in range(first, last + step, step)]
                position += 3
                return [f"{name}[{first}]"]
            return list(self.vectors.get(name, [name]))

        result = []
        while position < len(tokens):
            if tokens[position] == ",":
                position += 1
                continue
            result += item()
        return result

    def assign(self, statement):
        left, right = statement[len("assign"):].split("=", 1)
        left_bits, right_bits = self.bits(left), self.bits(right)
        if len(left_bits) != len(right_bits):
            raise PatchError(f"{self.path}: widths differ in '{statement[:80]}'")
        for target, source in zip(left_bits, right_bits):
            name = f"assign:{target}"
            self.cells[name] = Cell(name, "BUFx2_ASAP7_75t_R", {"A": source, "Y": target})

    def instance(self, master, name, connections):
        pins = {}
        starts = list(PIN.finditer(connections))
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(connections)
            expression = connections[match.end():end].rstrip().rstrip(",").rstrip()
            if not expression.endswith(")"):
                raise PatchError(f"{self.path}: cannot read the pins of {name}")
            expression = expression[:-1].strip()
            if not expression:
                continue
            pin = plain(match.group(1))
            bits = self.bits(expression)
            if len(bits) == 1 and "{" not in expression:
                pins[pin] = bits[0]
            else:
                for offset, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - offset}]"] = bit
        if name in self.cells:
            raise PatchError(f"{self.path}: instance {name} appears twice")
        self.cells[name] = Cell(name, master, pins)

    def index(self):
        self.driver = {}
        self.loads = {}
        for cell in self.cells.values():
            self.connect_cell(cell)
        self.by_stem = {}
        for cell in self.cells.values():
            if cell.kind == "register":
                key = stem(cell.name)
                if key in self.by_stem:
                    raise PatchError(f"{self.label}: registers {self.by_stem[key]} and {cell.name} share a name")
                self.by_stem[key] = cell.name

    def copy(self):
        other = Netlist.__new__(Netlist)
        other.path, other.label, other.module = self.path, self.label, self.module
        other.ports, other.vectors, other.escaped = self.ports, self.vectors, self.escaped
        other.cells = dict(self.cells)
        other.driver = dict(self.driver)
        other.loads = {net: list(pins) for net, pins in self.loads.items()}
        other.by_stem = dict(self.by_stem)
        other._endpoints = None
        return other

    def connect_cell(self, cell):
        for pin, net in cell.pins.items():
            if is_output_pin(pin):
                if net in self.driver:
                    other = self.driver[net]
                    raise PatchError(f"{self.label}: net {net} is driven by {other[0]}/{other[1]} and {cell.name}/{pin}")
                self.driver[net] = (cell.name, pin)
            else:
                self.loads.setdefault(net, []).append((cell.name, pin))

    def disconnect_cell(self, cell):
        for pin, net in cell.pins.items():
            if is_output_pin(pin):
                if self.driver.get(net) == (cell.name, pin):
                    del self.driver[net]
            else:
                loads = self.loads.get(net, [])
                if (cell.name, pin) in loads:
                    loads.remove((cell.name, pin))

    def registers(self):
        return {stem(name): cell for name, cell in self.cells.items() if cell.kind == "register"}

    def endpoints(self):
        """Give the register data pins, other input pins of boxes and the output ports."""
        if self._endpoints is not None:
            return self._endpoints
        points = self._endpoints = {}
        for cell in self.cells.values():
            if cell.kind == "register":
                if "D" in cell.pins:
                    points[("D", stem(cell.name))] = cell.pins["D"]
            elif cell.kind == "box":
                for pin, net in cell.inputs():
                    points[("PIN", cell.name, pin)] = net
        for port, direction in self.ports.items():
            if direction == "output":
                points[("PORT", port)] = port
        return points

    def count(self, kind):
        return sum(1 for cell in self.cells.values() if cell.kind == kind)


# Cone evaluation
# Nets are evaluated on demand, leaves first. A leaf is a port, a constant, a register
# output by register name or an output of another box cell (macro, clock gate).

class Evaluator:
    def __init__(self, netlist, ops, leaf_value):
        self.netlist = netlist
        self.ops = ops
        self.leaf_value = leaf_value
        self.values = {}
        self.undriven = set()

    def leaf_key(self, net):
        if net in CONSTANT_NETS:
            return ("CONST", CONSTANT_NETS[net])
        driver = self.netlist.driver.get(net)
        if driver is None:
            if self.netlist.ports.get(net) == "input":
                return ("PORT", net)
            return ("UNDRIVEN", net)
        cell = self.netlist.cells[driver[0]]
        if cell.kind == "register":
            return ("REG", stem(cell.name), driver[1])
        if cell.kind == "box":
            return ("BOX", cell.name, driver[1])
        return None

    def value(self, net):
        values = self.values
        if net in values:
            return values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            key = self.leaf_key(current)
            if key is not None:
                if key[0] == "CONST":
                    values[current] = self.ops.ONE if key[1] else self.ops.ZERO
                else:
                    if key[0] == "UNDRIVEN":
                        self.undriven.add(current)
                    values[current] = self.leaf_value(key)
                stack.pop()
                continue
            cell = self.netlist.cells[self.netlist.driver[current][0]]
            pending = [n for _, n in cell.inputs() if n not in values]
            if pending:
                if len(stack) > 500000:
                    raise PatchError(f"{self.netlist.label}: combinational loop through {current}")
                stack.extend(pending)
                continue
            results = cell_outputs(cell.family, {pin: values[n] for pin, n in cell.inputs()}, self.ops)
            for pin, out_net in cell.outputs():
                values[out_net] = results[pin]
            stack.pop()
        return values[net]


COUNTEREXAMPLES = []


def leaf_values(seed, width, shape):
    """Give each leaf a fixed word of random vectors.

    Uniform vectors almost never make two 41-bit lines equal, and the late change acts
    only when they are. A quarter of the vectors are uniform. In the others each bus (the
    bits of one name) follows a pattern of the vector, takes a constant, or draws bits of
    its own at a density of its own. In half of them bit i of the pattern repeats with a
    period drawn from the common bus widths, so that a 41-bit field of an 82-bit bus can
    equal a 41-bit bus. In the other half a leaf that an equality compare joins to other
    leaves takes the bit of their group, so that fields at any offset can be equal. A
    following bit is flipped at random one time in 64, so that two compares of the same
    pattern come out differently in some vectors. The first vectors are the solver's
    counterexamples to earlier patches, where they give the leaf a value."""
    periods, groups = shape
    quarter = width // 4
    full = (1 << width) - 1
    uniform = (1 << quarter) - 1
    cache = {}

    def bits(*key):
        return random.Random(hashlib.sha256(repr((seed,) + key).encode()).digest()).getrandbits

    # Give each structured vector a period and a pattern
    draw = bits("period")
    choice = [draw(width) for _ in range(len(periods))]
    left = full ^ uniform
    period_mask = {}
    for index, period in enumerate(periods):
        mask = left if index == len(periods) - 1 else left & choice[index]
        period_mask[period] = mask
        left &= ~mask
    pattern = {period: [bits("pattern", period, i)(width) for i in range(period)] for period in periods}
    grouped = (full ^ uniform) & bits("grouped")(width)
    group_bits = {}

    def value(key):
        if key[0] == "PORT" and key[1] in ("scan_en", "test_mode"):
            return 0
        found = cache.get(key)
        if found is not None:
            return found
        match = re.match(r"^(.*)\[(\d+)\]$", str(key[1]))
        bus, index = (match.group(1), int(match.group(2))) if match else (str(key[1]), 0)
        if key[0] == "REG" and key[2] in ("QN",):
            pin = "Q"
        else:
            pin = key[2] if len(key) > 2 else ""
        group = bits(key[0], bus, pin)
        one, two, three = group(width), group(width), group(width)
        own = bits(*key)
        own_first, own_second = own(width), own(width)
        flip = own(width) & own(width) & own(width) & own(width) & own(width) & own(width)

        # Follow the pattern in half the vectors, hold a constant in an eighth
        follow = one
        constant = ~one & two & ~three
        density = (own_first | own_second, own_first, own_first & own_second)
        drawn = ~one & ~(two & ~three)
        dense = drawn & two & three
        sparse = drawn & ~two & ~three
        middle = drawn & ~dense & ~sparse
        patterned = 0
        for period, mask in period_mask.items():
            patterned |= mask & pattern[period][index % period]
        group = groups.get(key[:2])
        if group is not None:
            if group not in group_bits:
                group_bits[group] = bits("group", group)(width)
            patterned = (patterned & ~grouped) | (group_bits[group] & grouped)
        chosen = (follow & (patterned ^ flip)) | (constant & three) \
            | (dense & density[0]) | (middle & density[1]) | (sparse & density[2])
        found = (own_first & uniform) | (chosen & full & ~uniform)
        example_key = ("REG", key[1]) if key[0] == "REG" else key
        for position, example in enumerate(COUNTEREXAMPLES[:quarter]):
            if example_key in example:
                found = (found & ~(1 << position)) | (example[example_key] << position)

        # A register's QN is the complement of its Q
        if key[0] == "REG" and key[2] == "QN":
            found ^= full
        cache[key] = found
        return found

    return value


def example_values(examples):
    """Give each leaf a word with one vector a counterexample, 0 where it gives no value."""

    def value(key):
        if key[0] == "PORT" and key[1] in ("scan_en", "test_mode"):
            return 0
        found = 0
        example_key = ("REG", key[1]) if key[0] == "REG" else key
        for position, example in enumerate(examples):
            found |= example.get(example_key, 0) << position
        if key[0] == "REG" and key[2] == "QN":
            found ^= (1 << len(examples)) - 1
        return found

    return value


# Patch building

def equality_groups(netlist, depth=3):
    """Group the leaves that an equality compare joins: a gate whose fanin, a few levels
    deep, reads exactly two leaves and gives their XOR or XNOR puts both in one group."""
    reader = Evaluator(netlist, None, None)
    parent = {}

    def root(key):
        while parent.get(key, key) != key:
            key = parent[key]
        return key

    def cone_leaves(net):
        leaves, stack, seen = {}, [(net, 0)], set()
        while stack:
            current, level = stack.pop()
            if current in seen or current in CONSTANT_NETS:
                continue
            seen.add(current)
            key = reader.leaf_key(current)
            if key is not None:
                if key[0] in ("REG", "PORT"):
                    leaves[current] = key
                    if len(set(k[:2] for k in leaves.values())) > 2:
                        return None
                    continue
                return None
            if level >= depth:
                return None
            cell = netlist.cells[netlist.driver[current][0]]
            stack += [(n, level + 1) for _, n in cell.inputs()]
        return leaves

    for cell in netlist.cells.values():
        if cell.kind != "logic" or cell.family in BUFFERS + ("INV", "CKINVDC"):
            continue
        for _, out in cell.outputs():
            leaves = cone_leaves(out)
            if not leaves:
                continue
            names = sorted(set(key[:2] for key in leaves.values()))
            if len(names) != 2:
                continue

            # Give the two leaves the four pairs of values, with a register's QN as the complement
            def value(key):
                bit = 0b1010 if key[:2] == names[0] else 0b1100
                return bit ^ 0b1111 if key[0] == "REG" and key[2] == "QN" else bit

            result = Evaluator(netlist, Values(4), value).value(out)
            if result in (0b0110, 0b1001):
                parent[root(names[0])] = root(names[1])
    return {key: root(key) for key in set(parent) | set(parent.values())}


SHAPES = {}


def vector_shape(netlist):
    """Give the periods and equality groups of the structured vectors, found once a netlist."""
    if id(netlist) not in SHAPES:
        SHAPES[id(netlist)] = (bus_periods(netlist), equality_groups(netlist))
    return SHAPES[id(netlist)]


def bus_periods(netlist, count=3):
    """Give the periods of the structured vectors: 1, and the commonest widths of register
    buses of 8 bits or more."""
    widths = {}
    for name in netlist.registers():
        match = re.match(r"^(.*)\[(\d+)\]$", name)
        if match:
            widths[match.group(1)] = max(widths.get(match.group(1), 0), int(match.group(2)) + 1)
    counts = {}
    for width in widths.values():
        if width >= 8:
            counts[width] = counts.get(width, 0) + 1
    common = sorted(counts, key=lambda width: (-counts[width], width))[:count]
    return (1,) + tuple(common)


def vt_of(master):
    match = VT_SUFFIX.search(master)
    return match.group(1) if match else "R"


def patch_master(master):
    vt = "L" if vt_of(master) == "SL" else vt_of(master)
    return f"{VT_SUFFIX.sub('', master)}_ASAP7_75t_{vt}"


def tcl_word(text):
    if re.fullmatch(r"[A-Za-z0-9_./:-]+", text):
        return text
    if re.search(r"[{}\s]", text) or text.endswith("\\"):
        raise PatchError(f"cannot quote the name '{text}' for Tcl")
    return "{" + text + "}"


def endpoint_text(point):
    if point[0] == "D":
        return f"{point[1]}/D"
    if point[0] == "PIN":
        return f"{point[1]}/{point[2]}"
    return f"port {point[1]}"


BUFFERS = ("BUF", "HB1", "HB2", "HB3", "HB4")
INVERTER = "INVx1_ASAP7_75t_R"


class Levels:

    ZERO = ONE = 0

    def INV(self, a):
        return a + 1

    def AND(self, *xs):
        return max(xs) + 1

    OR = XOR = AND

    def MAJ(self, a, b, c):
        return max(a, b, c) + 1


def all_nets(netlist):
    return list(netlist.driver) + [p for p, d in netlist.ports.items() if d == "input"]


def lively(value, width):
    ones = bin(value).count("1")
    return 8 <= ones <= width - 8


class Builder:
    """Build eco logic on a netlist, reusing every net whose target function it needs.

    A net may only be read by the logic that replaces the driver of a net at a greater
    depth of the original netlist, so that the patch can never close a loop."""

    def __init__(self, eco, eco_values, netlist, targets, levels, patch, width, signatures, supports):
        self.eco, self.eco_values = eco, eco_values
        self.netlist, self.targets, self.levels = netlist, targets, levels
        self.patch, self.width = patch, width
        self.signatures = signatures
        self.index = {}
        for net, value in targets.items():
            if lively(value, width):
                self.index.setdefault(value, []).append(net)

        # Index every gate by its function of its input nets, seen through buffers and inverters
        self.representation = {}
        self.gates = {}
        for cell in netlist.cells.values():
            if cell.kind != "logic" or cell.family in BUFFERS:
                continue
            inputs = {pin: self.represent(net) for pin, net in cell.inputs()}
            for pin, out in cell_outputs(cell.family, inputs, signatures).items():
                if pin in cell.pins:
                    self.gates.setdefault(out, []).append(cell.pins[pin])
        self.realized = {}
        self.inverted = {}
        self.mask = (1 << width) - 1
        self.reused = 0
        self.matches_by_gate = 0
        self.forbidden = set()
        self.second = None
        self.barred, self.barred_eco = set(), set()
        self.supports = supports
        self.eco_support = supports.of(eco)
        self.leaf_nets = None
        self.tried = set()
        self.resubstituted = 0

    def represent(self, net):
        found = self.representation.get(net)
        if found is not None:
            return found
        chain = []
        current = net
        while True:
            driver = self.netlist.driver.get(current)
            cell = self.netlist.cells[driver[0]] if driver else None
            if cell is None or cell.kind != "logic" or cell.family not in BUFFERS + ("INV", "CKINVDC"):
                break
            chain.append(cell.family in BUFFERS)
            current = cell.pins["A"]
            if current in self.representation:
                break
        found = self.representation.get(current)
        if found is None:
            found = self.signatures.leaf("NET", current)
        for buffered in reversed(chain):
            found = found if buffered else self.signatures.INV(found)
        self.representation[net] = found
        return found

    def gate_match(self, cell, inputs, bound):
        structure = cell_outputs(cell.family, {pin: self.represent(net) for pin, net in inputs}, self.signatures)
        found = {}
        for pin, out in structure.items():
            candidates = [c for c in self.gates.get(out, [])
                          if self.level(c) < bound and c not in self.patch.detached and c not in self.forbidden
                          and self.netlist.driver.get(c, ("",))[0] not in self.patch.removed]
            if not candidates:
                return None
            found[pin] = min(candidates, key=lambda c: (len(self.netlist.loads.get(c, [])), c))
        return found

    def level(self, net):
        if net in self.patch.levels:
            return self.patch.levels[net]
        return self.levels.get(net, 0) if self.levels is not None else 0

    def usable(self, net, bound):
        if net in CONSTANT_NETS:
            return net
        for candidate in self.realized.get(net, []):
            if self.level(candidate) < bound and candidate not in self.forbidden:
                return candidate
        return None

    def match(self, net, bound):
        value = self.eco_values.value(net)
        found = self.pick(self.index.get(value), net, bound)
        if found is not None:
            return found
        found = self.pick(self.index.get(value ^ self.mask), net, bound, inverted=True)
        if found is None:
            return None
        inverted = self.inverted.get(found)
        if inverted is None or self.level(inverted) >= bound or inverted in self.forbidden:
            inverted = self.patch.new_net(self.level(found))
            self.patch.add_cell(INVERTER, [("A", found), ("Y", inverted)])
            self.inverted[found] = inverted
            self.representation[inverted] = self.signatures.INV(self.represent(found))
        return inverted

    def pick(self, candidates, net, bound, inverted=False):
        """Prefer the net of the same name, then a net that no buffer drives, then the one
        with the fewest loads."""
        if not candidates:
            return None
        if net in self.barred_eco:
            return None
        candidates = [c for c in candidates if self.level(c) < bound and c not in self.patch.detached
                      and c not in self.forbidden and c not in self.barred
                      and self.supports.within(self.netlist, c, self.eco, net)]
        if self.second is not None and candidates:
            eco_second, own_second, own_first = self.second
            wanted = eco_second.value(net) ^ (eco_second.ops.mask if inverted else 0)
            candidates = [c for c in candidates
                          if own_first.value(c) != self.targets[c] or own_second.value(c) == wanted]
        if not candidates:
            return None
        if net in candidates:
            return net

        def rank(candidate):
            driver = self.netlist.driver.get(candidate)
            buffered = driver is not None and self.netlist.cells[driver[0]].family in BUFFERS
            return (buffered, len(self.netlist.loads.get(candidate, [])), candidate)

        return min(candidates, key=rank)

    def cost(self, net, limit, bound=float("inf")):
        """Count the eco gates that realizing a net below a level would add, or None past a limit."""
        count = 0
        seen = set()
        stack = [net]

        def reachable(value):
            return any(self.level(c) < bound for c in self.index.get(value, []))

        while stack:
            current = stack.pop()
            if current in seen or self.usable(current, bound) is not None:
                continue
            seen.add(current)
            value = self.eco_values.value(current)
            if reachable(value) or reachable(value ^ self.mask):
                count += 0 if reachable(value) else 1
                continue
            driver = self.eco.driver.get(current)
            cell = self.eco.cells[driver[0]] if driver else None
            if cell is None or cell.kind != "logic":
                return None
            count += 0 if cell.family in BUFFERS else 1
            if count > limit:
                return None
            stack += [n for _, n in cell.inputs()]
        return count

    def divisors(self, support, bound, limit=20000):
        """Give the nets of the netlist that read only leaves of a support, or None past a limit."""
        if self.leaf_nets is None:
            self.leaf_nets = {}
            reader = Evaluator(self.netlist, None, None)
            for candidate in all_nets(self.netlist):
                key = reader.leaf_key(candidate)
                if key is not None and key[0] != "CONST":
                    self.leaf_nets.setdefault(support_key(key), []).append(candidate)
        queue = []
        for key, bit in self.supports.bits.items():
            if bit & support:
                queue += self.leaf_nets.get(key, [])
        found = set()
        while queue:
            current = queue.pop()
            if current in found:
                continue
            found.add(current)
            if len(found) > limit:
                return None
            for instance, _ in self.netlist.loads.get(current, []):
                cell = self.netlist.cells.get(instance)
                if cell is None or cell.kind != "logic" or instance in self.patch.removed:
                    continue
                if all(n in found or n in CONSTANT_NETS for _, n in cell.inputs()):
                    queue += [n for _, n in cell.outputs() if n not in found]
        return sorted(n for n in found if self.level(n) < bound and n not in self.patch.detached
                      and n not in self.forbidden and n not in self.barred)

    def resubstitute(self, net, bound, limit):
        """Build an eco net as an AND or an OR of nets that exist, where that is cheaper than a
        copy of its eco logic.

        The candidates read only leaves that the eco net reads. Each literal of an AND must be
        1 wherever the eco net is 1, and the literals are picked greedily until every vector
        where the eco net is 0 is covered; an OR is the dual. The result must also hold on the
        second set of vectors."""
        if self.second is None or net in self.barred_eco:
            return None
        support = self.eco_support.value(net)
        if bin(support).count("1") > 400:
            return None
        candidates = self.divisors(support, bound)
        if candidates is None:
            return None
        eco_second, own_second, own_first = self.second
        wanted, wanted_second = self.eco_values.value(net), eco_second.value(net)
        mask, second_mask = self.mask, eco_second.ops.mask
        literals = []
        for candidate in candidates:
            value = self.targets.get(candidate)
            if value is None or value == 0 or value == mask or own_first.value(candidate) != value:
                continue
            literals.append((candidate, value, own_second.value(candidate)))
        for eco_net, nets in self.realized.items():
            for candidate in nets:
                if (candidate.startswith("eco_net_") and self.level(candidate) < bound
                        and candidate not in self.forbidden and self.eco_support.value(eco_net) & ~support == 0):
                    value = self.eco_values.value(eco_net)
                    if value not in (0, mask):
                        literals.append((candidate, value, eco_second.value(eco_net)))

        best = None
        for kind in ("AND", "OR"):
            # An OR of literals is the complement of an AND of their complements
            target = wanted if kind == "AND" else wanted ^ mask
            usable = []
            for candidate, value, second in literals:
                for inverted in (False, True):
                    v = value ^ mask if inverted != (kind == "OR") else value
                    if target & ~v == 0:
                        usable.append((candidate, inverted, v, second ^ (second_mask if inverted else 0)))
            chosen, uncovered = [], ~target & mask
            while uncovered and len(chosen) < 12 and usable:
                pick = max(usable, key=lambda literal: bin(uncovered & ~literal[2]).count("1"))
                if not uncovered & ~pick[2]:
                    break
                chosen.append(pick)
                uncovered &= pick[2]
            if uncovered or not chosen:
                continue
            second = second_mask
            for literal in chosen:
                second &= literal[3] if kind == "AND" else literal[3] ^ second_mask
            if (second if kind == "AND" else second ^ second_mask) != wanted_second:
                continue
            cost = -(-(len(chosen) - 1) // 3) + sum(1 for literal in chosen if literal[1])
            if best is None or cost < best[0]:
                best = (cost, kind, chosen)
        if best is None or best[0] >= limit:
            return None

        # Build the literals, then a tree of AND or OR gates of up to four inputs
        cost, kind, chosen = best
        nets = []
        for candidate, inverted, _, _ in chosen:
            if inverted:
                complement = self.inverted.get(candidate)
                if complement is None or self.level(complement) >= bound or complement in self.forbidden:
                    complement = self.patch.new_net(self.level(candidate))
                    self.patch.add_cell(INVERTER, [("A", candidate), ("Y", complement)])
                    self.inverted[candidate] = complement
                nets.append(complement)
            else:
                nets.append(candidate)
        while len(nets) > 1:
            group, nets = nets[:4], nets[4:]
            depth = max(self.level(n) for n in group)
            created = self.patch.new_net(depth)
            pins = [(chr(ord("A") + i), n) for i, n in enumerate(group)]
            self.patch.add_cell(f"{kind}{len(group)}x1_ASAP7_75t_R" if len(group) > 2 else f"{kind}2x2_ASAP7_75t_R",
                                pins + [("Y", created)])
            nets.append(created)
        self.resubstituted += 1
        return nets[0]

    def realize(self, net, bound=float("inf")):
        stack = [net]
        expanded = set()
        while stack:
            current = stack[-1]
            if self.usable(current, bound) is not None:
                stack.pop()
                continue
            found = self.match(current, bound)
            if found is not None:
                self.realized.setdefault(current, []).append(found)
                self.reused += 1
                stack.pop()
                continue
            if current not in self.tried:
                self.tried.add(current)
                copy_cost = self.cost(current, 400, bound)
                if copy_cost is None or copy_cost > 1:
                    built = self.resubstitute(current, bound, 400 if copy_cost is None else copy_cost)
                    if built is not None:
                        self.realized.setdefault(current, []).append(built)
                        stack.pop()
                        continue
            driver = self.eco.driver.get(current)
            cell = self.eco.cells[driver[0]] if driver else None
            if cell is None or cell.kind != "logic":
                raise PatchError(f"eco net {current} has no match in the routed netlist and no logic to copy")
            pending = [n for _, n in cell.inputs() if self.usable(n, bound) is None]
            if pending:
                if current in expanded:
                    raise PatchError(f"eco net {current} cannot be built: its inputs loop or are missing")
                expanded.add(current)
                stack.extend(pending)
                continue
            inputs = [(pin, self.usable(n, bound)) for pin, n in cell.inputs()]
            if cell.family in BUFFERS:
                self.realized.setdefault(current, []).append(inputs[0][1])
                stack.pop()
                continue
            existing = self.gate_match(cell, inputs, bound)
            if existing is not None:
                for pin, output_net in cell.outputs():
                    self.realized.setdefault(output_net, []).append(existing[pin])
                self.matches_by_gate += 1
                stack.pop()
                continue
            depth = max([self.level(n) for _, n in inputs] + [0])
            pins = list(inputs)
            for pin, output_net in cell.outputs():
                created = self.patch.new_net(depth)
                self.realized.setdefault(output_net, []).append(created)
                pins.append((pin, created))
            self.patch.add_cell(patch_master(cell.master), pins)
            stack.pop()
        return self.usable(net, bound)


class Patch:
    def __init__(self):
        self.nets = []
        self.cells = []
        self.flops = []
        self.connections = []
        self.removed = []
        self.levels = {}
        self.detached = set()
        self.serial = {"net": 0, "cell": 0}

    def new_net(self, level=0):
        self.serial["net"] += 1
        name = f"eco_net_{self.serial['net']}"
        self.nets.append(name)
        self.levels[name] = level
        return name

    def add_cell(self, master, pins):
        self.serial["cell"] += 1
        self.cells.append((f"eco_cell_{self.serial['cell']}", master, pins))

    def driven_by_new_cell(self, net):
        return any(net == n for _, _, pins in self.cells for pin, n in pins if is_output_pin(pin))

    def rename(self, old, new):
        self.nets.remove(old)
        self.levels[new] = self.levels.pop(old)
        for cells in (self.cells, self.flops):
            for index, (name, master, pins) in enumerate(cells):
                cells[index] = (name, master, [(pin, new if net == old else net) for pin, net in pins])
        self.connections = [(i, p, new if n == old else n) for i, p, n in self.connections]

    def reconnect(self, instance, pin, net):
        self.connections = [(i, p, n) for i, p, n in self.connections if (i, p) != (instance, pin)]
        self.connections.append((instance, pin, net))

    def text(self, header, escaped):
        def word(name):
            return tcl_word(database_name(name, escaped))

        def cell_line(command, cell):
            name, master, pins = cell
            words = " ".join(f"{tcl_word(pin)} {word(net)}" for pin, net in pins if net is not None)
            return f"{command} {word(name)} {master} {{{words}}}"

        lines = [f"# {line}".rstrip() for line in header]
        sections = (
            ("Create the new nets", [f"eco_add_net {word(net)}" for net in self.nets]),
            ("Remove the replaced drivers and the cells left without loads",
             [f"eco_remove_cell {word(name)}" for name in self.removed]),
            ("Reconnect the changed pins",
             [f"eco_connect {word(i)} {tcl_word(p)} {word(n)}" for i, p, n in self.connections
              if i not in self.removed]),
            ("Add the new gates", [cell_line("eco_add_cell", cell) for cell in self.cells]),
            ("Add the new registers", [cell_line("eco_add_flop", flop) for flop in self.flops]),
        )
        for title, body in sections:
            lines += ["", f"# {title}"] + body
        return "\n".join(lines) + "\n"


def target_functions(eco_values, eco_base, eco, routed_values, routed, width, barred, supports):
    """Give every routed net the function it must carry in the eco netlist.

    The counterpart of a routed net is an eco net with the same function while the new
    registers hold zero, which the late change keeps as the base behaviour. A net keeps its
    function when any counterpart keeps it, and takes the eco function of its counterparts
    when they all agree on one."""
    by_base = {}
    for net in all_nets(eco):
        value = eco_base.value(net)
        if lively(value, width):
            by_base.setdefault(value, []).append(net)
    targets = {}
    changed = ambiguous = 0
    mask = (1 << width) - 1
    for net in all_nets(routed):
        value = routed_values.value(net)
        targets[net] = value
        if not lively(value, width) or net in barred:
            continue
        functions = set()
        for counterpart in by_base.get(value, []):
            if supports.within(routed, net, eco, counterpart):
                functions.add(eco_values.value(counterpart))
        for counterpart in by_base.get(value ^ mask, []):
            if supports.within(routed, net, eco, counterpart):
                functions.add(eco_values.value(counterpart) ^ mask)
        if not functions or value in functions:
            continue
        if len(functions) == 1:
            targets[net] = functions.pop()
            changed += 1
        else:
            ambiguous += 1
    return targets, changed, ambiguous


def replace_drivers(routed, targets, levels, builder, patch, eco_by_value, width, limit):
    """Replace the driver of every routed net whose inputs no longer give its target.

    A net whose new driver would take more than limit gates below its level is left to the
    endpoint repair. The target of a net deep in the changed logic is only a guess from a
    net of the same base function, and a one-net repair downstream is often far cheaper."""
    ops = Values(width)
    points = []
    for cell in routed.cells.values():
        if cell.kind != "logic":
            continue
        results = cell_outputs(cell.family, {pin: targets[net] for pin, net in cell.inputs()}, ops)
        for pin, net in cell.outputs():
            if results[pin] != targets[net]:
                points.append((levels.get(net, 0), net, cell.name, pin))
    say(f"{len(points)} routed nets need a new driver")

    missing = 0
    mask = (1 << width) - 1
    for level, net, instance, pin in sorted(points):
        before = len(patch.cells)
        counterparts = eco_by_value.get(targets[net])
        source = min(counterparts) if counterparts else min(eco_by_value.get(targets[net] ^ mask, [""]))
        cost = builder.cost(source, limit, level) if source else None
        if cost is None:
            say(f"  {net} (level {level}) would take over {limit} gates and is left to the endpoint repair")
            missing += 1
            continue
        if counterparts:
            replacement = builder.realize(min(counterparts), bound=level)
        elif eco_by_value.get(targets[net] ^ mask):
            complement = builder.realize(min(eco_by_value[targets[net] ^ mask]), bound=level)
            replacement = patch.new_net(builder.level(complement))
            patch.add_cell(INVERTER, [("A", complement), ("Y", replacement)])
        else:
            missing += 1
            continue
        cell = routed.cells[instance]
        say(f"  new driver of {net} (level {level}): {len(patch.cells) - before} gates")
        if replacement in patch.nets and patch.driven_by_new_cell(replacement) and replacement.startswith("eco_net_"):
            patch.rename(replacement, net)
            patch.levels[net] = level
            for realized in builder.realized.values():
                realized[:] = [net if r == replacement else r for r in realized]
            builder.inverted = {(net if k == replacement else k): (net if v == replacement else v)
                                for k, v in builder.inverted.items()}
            patch.detached.add(replacement)
        else:
            for load_instance, load_pin in routed.loads.get(net, []):
                patch.reconnect(load_instance, load_pin, replacement)
            for index, (name, master, pins) in enumerate(patch.cells):
                patch.cells[index] = (name, master, [(p, replacement if n == net else n) for p, n in pins])
            patch.detached.add(net)
            continue
        if len(cell.outputs()) == 1:
            patch.removed.append(instance)
        else:
            patch.reconnect(instance, pin, patch.new_net())
    if missing:
        say(f"{missing} of them have no eco counterpart and are left to the endpoint repair")


class Rectifier:
    """Repair wrong endpoints by changing one net near them.

    A net x is forced to 0 and to 1 and the change is followed to every endpoint it
    reaches. Where the two runs differ at an endpoint, x must take the value that gives
    the eco function there, which fixes where x must be 1 and where it must be 0. That
    requirement is then met by another net, or by an AND or OR of x with another net.
    It is worked out on both sets of vectors, and a candidate must meet it on both."""

    GATES = {"AND2": "AND2x2_ASAP7_75t_R", "OR2": "OR2x2_ASAP7_75t_R"}

    def __init__(self, eco, views, patched, fixer, width):
        # A view is the eco and patched evaluators of one set of vectors and the eco
        # function of every endpoint on it
        self.eco, self.patched = eco, patched
        self.views = views
        self.fixer, self.width, self.mask = fixer, width, (1 << width) - 1
        self.pins_of = {}
        for point, net in patched.endpoints().items():
            if point in views[0][2]:
                self.pins_of.setdefault(net, []).append(point)
        first_eco, first_patched = views[0][0], views[0][1]
        self.existing = {}
        for net in all_nets(patched):
            value = first_patched.value(net)
            if lively(value, width) and net not in fixer.barred:
                self.existing.setdefault(value, net)
        self.from_eco = {}
        for net in all_nets(eco):
            value = first_eco.value(net)
            if lively(value, width) and value not in self.existing and net not in fixer.barred_eco:
                self.from_eco.setdefault(value, net)

    def fanout(self, net, limit):
        cells, seen = [], set()
        stack = [net]
        while stack:
            current = stack.pop()
            for instance, _ in self.patched.loads.get(current, []):
                cell = self.patched.cells.get(instance)
                if cell is None or cell.kind != "logic" or instance in seen:
                    continue
                seen.add(instance)
                cells.append(cell)
                if len(cells) > limit:
                    return None
                stack += [out for _, out in cell.outputs()]
        order, placed = [], set()
        names = {cell.name for cell in cells}

        def place(cell):
            stack = [(cell, False)]
            while stack:
                current, ready = stack.pop()
                if current.name in placed:
                    continue
                if ready:
                    placed.add(current.name)
                    order.append(current)
                    continue
                stack.append((current, True))
                for _, input_net in current.inputs():
                    driver = self.patched.driver.get(input_net)
                    if driver and driver[0] in names and driver[0] not in placed:
                        stack.append((self.patched.cells[driver[0]], False))

        for cell in cells:
            place(cell)
        return order

    def forced(self, net, order, value, patched_values):
        values = {net: value}
        ops = patched_values.ops
        for cell in order:
            inputs = {pin: values[n] if n in values else patched_values.value(n) for pin, n in cell.inputs()}
            for pin, result in cell_outputs(cell.family, inputs, ops).items():
                if pin in cell.pins:
                    values[cell.pins[pin]] = result
        return values

    def requirement(self, net, limit=300):
        """Give, for each view, where x must be 1 and where 0, with the endpoints reached."""
        order = self.fanout(net, limit)
        if order is None:
            return None
        reached_nets = [net] + [out for cell in order for _, out in cell.outputs()]
        needs = []
        reached = []
        for _, patched_values, targets in self.views:
            mask = patched_values.ops.mask
            low = self.forced(net, order, 0, patched_values)
            high = self.forced(net, order, mask, patched_values)
            must_one = must_zero = 0
            for reached_net in reached_nets:
                for point in self.pins_of.get(reached_net, []):
                    target = targets[point]
                    care = low[reached_net] ^ high[reached_net]
                    if ~care & (low[reached_net] ^ target) & mask:
                        return None
                    must_one |= care & ~(high[reached_net] ^ target)
                    must_zero |= care & ~(low[reached_net] ^ target)
                    if len(needs) == 0:
                        reached.append(point)
            if must_one & must_zero:
                return None
            needs.append((must_one & mask, must_zero & mask, patched_values.value(net), mask))
        if not reached:
            return None
        return needs, reached, order

    def second_value(self, candidate, from_eco):
        eco_second, patched_second = self.views[1][0], self.views[1][1]
        return eco_second.value(candidate) if from_eco else patched_second.value(candidate)

    def find(self, needs, fanout_nets, allowed):
        """Find a net that is 1 where one is set and 0 where zero is set in each view, and its cost.

        The net may read only leaves in allowed."""
        one, zero = needs[0]
        second_one, second_zero = needs[1]
        best = None
        patched_support = self.fixer.supports.of(self.patched)
        for table, base_cost in ((self.existing, 0), (self.from_eco, None)):
            support = patched_support if base_cost is not None else self.fixer.eco_support
            for value, candidate in table.items():
                for inverted in (False, True):
                    v = value ^ self.mask if inverted else value
                    if v & one != one or v & zero:
                        continue
                    if candidate in fanout_nets or support.value(candidate) & ~allowed:
                        continue
                    second = self.second_value(candidate, base_cost is None) ^ (self.views[1][1].ops.mask if inverted else 0)
                    if second & second_one != second_one or second & second_zero:
                        continue
                    cost = base_cost if base_cost is not None else self.fixer.cost(candidate, 400)
                    if cost is None:
                        continue
                    cost += inverted
                    if best is None or cost < best[0]:
                        best = (cost, candidate, inverted, base_cost is None)
            if best is not None and best[0] == 0:
                break
        return best

    def solve(self, net):
        found = self.requirement(net)
        if found is None:
            return None
        needs, reached, order = found
        fanout_nets = {net} | {out for cell in order for _, out in cell.outputs()}
        eco_points = self.eco.endpoints()
        allowed = 0
        for point in reached:
            allowed |= self.fixer.eco_support.value(eco_points[point])
        options = []
        choice = self.find([(one, zero) for one, zero, _, _ in needs], fanout_nets, allowed)
        if choice:
            options.append((choice[0], "replace", choice))
        if all(one & ~current == 0 for one, _, current, _ in needs):
            choice = self.find([(one, zero & current) for one, zero, current, _ in needs], fanout_nets, allowed)
            if choice:
                options.append((choice[0] + 1, "AND2", choice))
        if all(zero & current == 0 for _, zero, current, _ in needs):
            choice = self.find([(one & ~current & mask, zero) for one, zero, current, mask in needs], fanout_nets,
                               allowed)
            if choice:
                options.append((choice[0] + 1, "OR2", choice))
        if not options or min(option[0] for option in options) > 2:
            plan = self.function_plan(net, needs, fanout_nets, allowed)
            if plan:
                options.append((plan[0], "function", plan))
        if not options:
            return None
        return min(options, key=lambda option: option[0]) + (reached, fanout_nets)

    def function_plan(self, net, needs, fanout_nets, allowed, most=6):
        """Find a few nets on which the value that x needs is a function, and that function.

        Nets are taken from the fanin of x and from the patch's own nets, one at a time, each
        the one that leaves the fewest pairs of a vector where x must be 1 and one where it
        must be 0 with the same values, over the first two sets of vectors. The function is
        then read off those vectors as a sum of cubes, with unseen values free, and must
        hold on the third set."""
        patched_support = self.fixer.supports.of(self.patched)
        searched = [(self.views[index][1], needs[index]) for index in (0, 1)]
        pool, frontier, seen = [], [net], {net}
        for _ in range(6):
            following = []
            for current in frontier:
                pool.append(current)
                driver = self.patched.driver.get(current)
                cell = self.patched.cells[driver[0]] if driver else None
                if cell is None or cell.kind != "logic":
                    continue
                for _, input_net in cell.inputs():
                    if input_net not in seen and input_net not in CONSTANT_NETS:
                        seen.add(input_net)
                        following.append(input_net)
            frontier = following
        pool += [n for n in self.fixer.patch.nets if n in self.patched.driver and n not in seen]
        candidates = []
        for candidate in pool:
            if candidate in fanout_nets and candidate != net:
                continue
            if candidate != net and patched_support.value(candidate) & ~allowed:
                continue
            values = [evaluator.value(candidate) for evaluator, _ in searched]
            if any(value in (0, need[3]) for value, (_, need) in zip(values, searched)):
                continue
            candidates.append((candidate, values))

        # A class is the vectors of each searched set that share the chosen nets' values
        def conflicts(classes):
            total = 0
            for masks in classes.values():
                ones = sum((m & need[0]).bit_count() for m, (_, need) in zip(masks, searched))
                zeros = sum((m & need[1]).bit_count() for m, (_, need) in zip(masks, searched))
                total += ones * zeros
            return total

        def split(classes, values):
            result = {}
            for key, masks in classes.items():
                high = [m & v for m, v in zip(masks, values)]
                low = [m & ~v & need[3] for m, v, (_, need) in zip(masks, values, searched)]
                for bit, part in ((1, high), (0, low)):
                    if any(m & (need[0] | need[1]) for m, (_, need) in zip(part, searched)):
                        result[key + (bit,)] = part
            return result

        chosen = []
        classes = {(): [need[3] for _, need in searched]}
        current = conflicts(classes)
        while current and len(chosen) < most:
            best = None
            for candidate, values in candidates:
                trial = split(classes, values)
                left = conflicts(trial)
                if best is None or left < best[0]:
                    best = (left, candidate, trial)
            if best is None or best[0] >= current:
                return None
            current, classes = best[0], best[2]
            chosen.append(best[1])
        if current:
            return None

        # Read the function off the classes, then check it on the third set
        table = {}
        for key, masks in classes.items():
            if any(m & need[0] for m, (_, need) in zip(masks, searched)):
                table[key] = 1
            elif any(m & need[1] for m, (_, need) in zip(masks, searched)):
                table[key] = 0
        third = self.views[2][1]
        one, zero, _, third_mask = needs[2]
        groups = [(one | zero, ())]
        for divisor in chosen:
            value = third.value(divisor)
            groups = [(g & value, key + (1,)) for g, key in groups] + \
                     [(g & ~value & third_mask, key + (0,)) for g, key in groups]
            groups = [(g, key) for g, key in groups if g]
        for g, key in groups:
            if (g & one and table.get(key) != 1) or (g & zero and table.get(key) != 0):
                return None

        # Grow each 1-pattern into a cube that meets no 0-pattern
        offs = [key for key, value in table.items() if value == 0]
        cubes = []
        for key in sorted(k for k, v in table.items() if v == 1):
            if any(all(cube[i] is None or cube[i] == key[i] for i in range(len(key))) for cube in cubes):
                continue
            cube = list(key)
            for position in range(len(cube)):
                trial = cube[:position] + [None] + cube[position + 1:]
                if not any(all(trial[i] is None or trial[i] == off[i] for i in range(len(off))) for off in offs):
                    cube = trial
            cubes.append(cube)
        literals = sum(1 for cube in cubes for bit in cube if bit is not None)
        cost = literals + len(cubes) - 1 if cubes else 1
        return (cost, chosen, cubes)

    def build_function(self, plan, patch):
        _, chosen, cubes = plan
        if not cubes:
            tie = patch.new_net()
            patch.add_cell("TIELOx1_ASAP7_75t_R", [("L", tie)])
            return tie
        inverted = {}
        terms = []
        for cube in cubes:
            nets = []
            for bit, divisor in zip(cube, chosen):
                if bit is None:
                    continue
                if bit == 0:
                    if divisor not in inverted:
                        inverted[divisor] = patch.new_net()
                        patch.add_cell(INVERTER, [("A", divisor), ("Y", inverted[divisor])])
                    nets.append(inverted[divisor])
                else:
                    nets.append(divisor)
            terms.append(self.tree("AND", nets, patch))
        return self.tree("OR", terms, patch)

    def tree(self, kind, nets, patch):
        if not nets:
            tie = patch.new_net()
            patch.add_cell("TIEHIx1_ASAP7_75t_R" if kind == "AND" else "TIELOx1_ASAP7_75t_R",
                           [("H" if kind == "AND" else "L", tie)])
            return tie
        nets = list(nets)
        while len(nets) > 1:
            group, nets = nets[:4], nets[4:]
            created = patch.new_net()
            size = len(group)
            master = f"{kind}{size}x1_ASAP7_75t_R" if size > 2 else f"{kind}2x2_ASAP7_75t_R"
            patch.add_cell(master, [(chr(ord("A") + i), n) for i, n in enumerate(group)] + [("Y", created)])
            nets.append(created)
        return nets[0]

    def apply(self, net, solution, patch):
        cost, kind, choice, reached, fanout_nets = solution
        if kind == "function":
            source = self.build_function(choice, patch)
        else:
            _, candidate, inverted, from_eco = choice
            self.fixer.forbidden = fanout_nets
            try:
                source = self.fixer.realize(candidate) if from_eco else candidate
            finally:
                self.fixer.forbidden = set()
            if inverted:
                complement = patch.new_net()
                patch.add_cell(INVERTER, [("A", source), ("Y", complement)])
                source = complement
            if kind != "replace":
                gated = patch.new_net()
                patch.add_cell(self.GATES[kind], [("A", net), ("B", source), ("Y", gated)])
                source = gated
        for instance, pin in self.patched.loads.get(net, []):
            if instance.startswith("eco_cell_"):
                for index, (name, master, pins) in enumerate(patch.cells):
                    if name == instance:
                        patch.cells[index] = (name, master, [(p, source if p == pin else n) for p, n in pins])
            elif any(f[0] == instance for f in patch.flops):
                for index, (name, master, pins) in enumerate(patch.flops):
                    if name == instance:
                        patch.flops[index] = (name, master, [(p, source if p == pin else n) for p, n in pins])
            else:
                patch.reconnect(instance, pin, source)
        return reached

    def candidates(self, point_net, depth):
        found, frontier = [], [point_net]
        seen = {point_net}
        for _ in range(depth):
            following = []
            for net in frontier:
                found.append(net)
                driver = self.patched.driver.get(net)
                cell = self.patched.cells[driver[0]] if driver else None
                if cell is None or cell.kind != "logic":
                    continue
                for _, input_net in cell.inputs():
                    if input_net not in seen and input_net not in CONSTANT_NETS:
                        seen.add(input_net)
                        following.append(input_net)
            frontier = following
        return found


def dead_cells(routed, patched):
    """Find the routed cells whose outputs drive nothing once the patch is applied."""

    def removable(cell):
        if cell.kind != "logic" or cell.family in ("TIEHI", "TIELO") or cell.name.startswith("eco_"):
            return False
        if re.match(r"(clk|clock|cts)", cell.name, re.I):
            return False
        for _, net in cell.outputs():
            if patched.ports.get(net) == "output" or net.startswith("clknet") or patched.loads.get(net):
                return False
        return True

    queue = [net for net, pins in routed.loads.items() if len(patched.loads.get(net, [])) < len(pins)]
    removed = []
    while queue:
        driver = patched.driver.get(queue.pop())
        if driver is None:
            continue
        cell = patched.cells[driver[0]]
        if not removable(cell):
            continue
        removed.append(cell.name)
        patched.disconnect_cell(cell)
        del patched.cells[cell.name]
        queue += [net for _, net in cell.inputs()]
    return removed


# Patch checking

PATCH_LINE = re.compile(r"^(eco_add_net|eco_add_cell|eco_add_flop|eco_connect|eco_remove_cell)\s+(.*)$")


def tcl_words(text):
    words = []
    position = 0
    while position < len(text):
        if text[position].isspace():
            position += 1
            continue
        if text[position] == "{":
            depth = 0
            for end in range(position, len(text)):
                depth += {"{": 1, "}": -1}.get(text[end], 0)
                if depth == 0:
                    break
            else:
                raise PatchError(f"unbalanced braces in '{text}'")
            words.append(text[position + 1:end])
            position = end + 1
        else:
            end = position
            while end < len(text) and not text[end].isspace():
                end += 1
            words.append(text[position:end])
            position = end
    return words


def apply_patch(routed, text):
    patched = routed.copy()
    problems = []
    known = set(routed.driver) | set(routed.ports) | set(routed.loads)
    created = set()
    undriven_before = {net for net, pins in routed.loads.items() if pins and net not in routed.driver
                       and net not in CONSTANT_NETS and routed.ports.get(net) != "input"}

    def need_net(net, where):
        if net not in known and net not in created:
            problems.append(f"{where}: net {net} is neither in the routed netlist nor created by the patch")

    for number, line in enumerate(text.splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        where = f"line {number}"
        match = PATCH_LINE.match(line)
        if not match:
            problems.append(f"{where}: not a patch command: {line}")
            continue
        command, words = match.group(1), tcl_words(match.group(2))
        if command in ("eco_add_cell", "eco_add_flop"):
            pin_words = tcl_words(words[2])
            pin_words[1::2] = [netlist_name(net) for net in pin_words[1::2]]
            words = [netlist_name(words[0]), words[1], pin_words]
        elif command == "eco_connect":
            words = [netlist_name(words[0]), words[1], netlist_name(words[2])]
        else:
            words = [netlist_name(words[0])]
        if command == "eco_add_net":
            if words[0] in known or words[0] in created:
                problems.append(f"{where}: net {words[0]} exists already")
            created.add(words[0])
        elif command in ("eco_add_cell", "eco_add_flop"):
            name, master, pin_words = words
            if name in patched.cells or len(pin_words) % 2:
                problems.append(f"{where}: instance {name} exists already or has an odd pin list")
                continue
            pins = dict(zip(pin_words[0::2], pin_words[1::2]))
            for net in pins.values():
                need_net(net, where)
            cell = Cell(name, master, pins)
            expected = "register" if command == "eco_add_flop" else "logic"
            if cell.kind != expected or vt_of(master) not in ("R", "L"):
                problems.append(f"{where}: {master} is not an RVT or LVT {expected} cell")
            patched.cells[name] = cell
            try:
                patched.connect_cell(cell)
            except PatchError as error:
                problems.append(f"{where}: {error}")
            if cell.kind == "register":
                patched.by_stem[stem(name)] = name
        elif command == "eco_connect":
            instance, pin, net = words
            cell = patched.cells.get(instance)
            if cell is None or pin not in cell.pins:
                problems.append(f"{where}: no pin {instance}/{pin} in the routed netlist")
                continue
            need_net(net, where)
            patched.disconnect_cell(cell)
            cell = Cell(cell.name, cell.master, dict(cell.pins))
            cell.pins[pin] = net
            patched.cells[instance] = cell
            patched.connect_cell(cell)
        elif command == "eco_remove_cell":
            cell = patched.cells.pop(words[0], None)
            if cell is None:
                problems.append(f"{where}: no instance {words[0]} to remove")
                continue
            patched.disconnect_cell(cell)

    # Every load must still have a driver
    for net, pins in patched.loads.items():
        if (pins and net not in patched.driver and net not in CONSTANT_NETS
                and patched.ports.get(net) != "input" and net not in undriven_before):
            problems.append(f"net {net} has no driver but feeds {pins[0][0]}/{pins[0][1]}")

    # No gate may reach itself without a register between
    looped = loop_net(patched)
    if looped is not None:
        problems.append(f"net {looped} lies on a combinational loop")
    return patched, problems


def loop_net(netlist):
    """Give a net on a combinational loop, or None."""
    waiting = {}
    ready = []
    for cell in netlist.cells.values():
        if cell.kind != "logic":
            continue
        count = 0
        for _, net in cell.inputs():
            driver = netlist.driver.get(net)
            if driver is not None and netlist.cells[driver[0]].kind == "logic":
                count += 1
        waiting[cell.name] = count
        if count == 0:
            ready.append(cell.name)
    while ready:
        cell = netlist.cells[ready.pop()]
        for _, net in cell.outputs():
            for instance, _ in netlist.loads.get(net, []):
                if instance in waiting:
                    waiting[instance] -= 1
                    if waiting[instance] == 0:
                        ready.append(instance)
    for name, count in waiting.items():
        if count > 0:
            return netlist.cells[name].outputs()[0][1]
    return None


LAST_MISMATCHES = []


def check_patch(eco, routed, text, points, signatures, width, seed, label):
    patched, problems = apply_patch(routed, text)
    for problem in problems[:20]:
        say(f"{label}: {problem}")
    if problems:
        say(f"{label}: {len(problems)} problems in the patch text")
    if any("combinational loop" in problem for problem in problems):
        return False

    values = leaf_values(seed, width, vector_shape(eco))
    eco_sim = Evaluator(eco, Values(width), values)
    patched_sim = Evaluator(patched, Values(width), values)
    eco_sig = Evaluator(eco, signatures, lambda key: signatures.leaf(*key))
    patched_sig = Evaluator(patched, signatures, lambda key: signatures.leaf(*key))
    eco_points, patched_points = eco.endpoints(), patched.endpoints()

    identical = 0
    mismatches = []
    for point in points:
        if point not in patched_points:
            mismatches.append((point, "is missing in the patched netlist"))
            continue
        eco_net, patched_net = eco_points[point], patched_points[point]
        if eco_sig.value(eco_net) == patched_sig.value(patched_net):
            identical += 1
        difference = eco_sim.value(eco_net) ^ patched_sim.value(patched_net)
        if difference:
            mismatches.append((point, f"differs on {bin(difference).count('1')} of {width} vectors"))
    if patched_sim.undriven:
        problems.append("undriven nets")
        say(f"{label}: {len(patched_sim.undriven)} undriven nets in the patched cones, "
            f"such as {sorted(patched_sim.undriven)[0]}")
    say(f"{label}: {len(points)} endpoints, {identical} structurally identical to the eco netlist, "
        f"{len(mismatches)} differ on {width} random vectors (seed {seed})")
    for point, reason in mismatches[:20]:
        say(f"{label}: MISMATCH {endpoint_text(point)} {reason}")
    LAST_MISMATCHES[:] = [point for point, _ in mismatches]
    return not problems and not mismatches


def audit(eco, routed, text, builders, width, values):
    """List the reused nets that disagree with their eco nets on some vectors."""
    patched, _ = apply_patch(routed, text)
    eco_check = Evaluator(eco, Values(width), values)
    patched_check = Evaluator(patched, Values(width), values)
    mask = (1 << width) - 1
    wrong_nets, wrong_eco = set(), set()
    for builder in builders:
        for eco_net, nets in builder.realized.items():
            for net in nets:
                if net not in patched.driver and patched.ports.get(net) != "input":
                    continue
                difference = eco_check.value(eco_net) ^ patched_check.value(net)
                if difference and (difference != mask or width < 64):
                    if len(wrong_nets) + len(wrong_eco) < 10:
                        say(f"audit: eco net {eco_net} was matched to {net}, which differs on "
                            f"{bin(difference).count('1')} of {width} vectors")
                    if net.startswith("eco_net_"):
                        wrong_eco.add(eco_net)
                    else:
                        wrong_nets.add(net)
    say(f"audit: {len(wrong_nets) + len(wrong_eco)} matches differ on the check's vectors")
    return wrong_nets, wrong_eco


def swap_connection(text, skip=0):
    """Swap the nets of two reconnected pins; skip passes over that many pairs first.

    The last reconnections come first: they are the endpoints' own pins, which a wrong net
    changes on any vectors, where the first ones are the moved loads of the cuts."""
    lines = text.splitlines()
    connects = [i for i, line in enumerate(lines) if line.startswith("eco_connect ")][::-1]
    for first in connects:
        for second in connects:
            a = tcl_words(lines[first][len("eco_connect "):])
            b = tcl_words(lines[second][len("eco_connect "):])
            if a[2] != b[2]:
                if skip:
                    skip -= 1
                    continue
                lines[first] = f"eco_connect {tcl_word(a[0])} {tcl_word(a[1])} {tcl_word(b[2])}"
                lines[second] = f"eco_connect {tcl_word(b[0])} {tcl_word(b[1])} {tcl_word(a[2])}"
                return "\n".join(lines) + "\n", f"{a[0]}/{a[1]} and {b[0]}/{b[1]}"
    raise PatchError("the patch has no two reconnected pins to swap for the self-test")


def close_loop(text):
    """Feed the output of the last added gate that reads another added gate back into that input."""
    lines = text.splitlines()
    for index in reversed(range(len(lines))):
        if not lines[index].startswith("eco_add_cell "):
            continue
        name, master, pin_text = tcl_words(lines[index][len("eco_add_cell "):])
        words = tcl_words(pin_text)
        pins = list(zip(words[0::2], words[1::2]))
        outputs = [net for pin, net in pins if is_output_pin(pin)]
        for position, (pin, net) in enumerate(pins):
            if not is_output_pin(pin) and net.startswith("eco_net_"):
                pins[position] = (pin, outputs[0])
                body = " ".join(f"{p} {n}" for p, n in pins)
                lines[index] = f"eco_add_cell {tcl_word(name)} {master} {{{body}}}"
                return "\n".join(lines) + "\n", f"{name}/{pin}"
    raise PatchError("the patch has no added gate that reads another for the self-test")


def write_patched(routed, text, path, renamed):
    """Write the routed netlist with a patch applied, keeping every untouched statement as it is.

    A register in renamed is written under its new name."""
    patched, problems = apply_patch(routed, text)
    if problems:
        raise PatchError(f"the patch does not apply: {problems[0]}")
    touched, removed, added, nets = set(), set(), [], []
    for line in text.splitlines():
        match = PATCH_LINE.match(line.strip())
        if not match:
            continue
        words = tcl_words(match.group(2))
        name = netlist_name(words[0])
        if match.group(1) == "eco_connect":
            touched.add(name)
        elif match.group(1) == "eco_remove_cell":
            removed.add(name)
        elif match.group(1) == "eco_add_net":
            nets.append(name)
        else:
            added.append(name)
    bits = {bit for vector in routed.vectors.values() for bit in vector}

    def net_word(net):
        if net in CONSTANT_NETS or net in bits:
            return net
        if net in routed.escaped or not re.fullmatch(r"[A-Za-z_][\w$]*", net):
            return f"\\{net} "
        return net

    def instance_text(cell):
        name = renamed.get(cell.name, cell.name)
        name = name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else f"\\{name} "
        pins = ", ".join(f".{pin}({net_word(net)})" for pin, net in cell.pins.items())
        return f"{cell.master} {name} ({pins});"

    with open(routed.path) as handle:
        source = handle.read()
    source = re.sub(r"/\*.*?\*/", " ", source, flags=re.S)
    body = source[:source.rindex("endmodule")]
    lines = []
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        instance = INSTANCE.match(statement)
        if instance and not DECLARATION.match(statement) and not statement.startswith(("module", "assign")):
            name = plain(instance.group(2))
            if name in removed:
                continue
            if name in touched or name in renamed:
                lines.append(instance_text(patched.cells[name]))
                continue
        # An escaped name ends at white space, so one that ends the statement keeps its space
        lines.append(statement + (" ;" if re.search(r"\\\S+$", statement) else ";"))
        if statement.startswith("module"):
            lines += [f"wire {net_word(net)};" for net in nets]
    lines += [instance_text(patched.cells[name]) for name in added]
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# Cone resynthesis

class Expression:
    """Write a cell function as a Verilog expression."""

    ZERO, ONE = "1'b0", "1'b1"

    def INV(self, a):
        return f"~{a}"

    def AND(self, *xs):
        return "(" + " & ".join(xs) + ")"

    def OR(self, *xs):
        return "(" + " | ".join(xs) + ")"

    def XOR(self, *xs):
        return "(" + " ^ ".join(xs) + ")"

    def MAJ(self, a, b, c):
        return f"(({a} & {b}) | ({a} & {c}) | ({b} & {c}))"


def cone_of(patch):
    """Give the inputs and outputs of the gates that a patch adds."""
    driven = {net for _, _, pins in patch.cells for pin, net in pins if is_output_pin(pin)}
    read = [net for _, _, pins in patch.cells for pin, net in pins if not is_output_pin(pin)]
    inputs = sorted({net for net in read if net not in driven and net not in CONSTANT_NETS})
    outputs = set()
    for _, _, pins in patch.flops:
        outputs |= {net for pin, net in pins if not is_output_pin(pin) and net in driven}
    outputs |= {net for _, _, net in patch.connections if net in driven}
    outputs |= {net for net in driven if not net.startswith("eco_net_")}
    return inputs, sorted(outputs)


def changed_fanout(patched, patch):
    """Give the nets that the patch drives or reconnects, and every net in their fanout."""
    inputs, outputs = cone_of(patch)
    unsafe = set()
    queue = list(outputs) + [net for _, _, net in patch.connections]
    queue += [net for _, _, pins in patch.cells for pin, net in pins if is_output_pin(pin)]
    while queue:
        net = queue.pop()
        if net in unsafe:
            continue
        unsafe.add(net)
        for instance, _ in patched.loads.get(net, []):
            cell = patched.cells.get(instance)
            if cell is not None and cell.kind == "logic":
                queue += [out for _, out in cell.outputs()]
    return unsafe


def complement_nets(routed, patch, text):
    """Give, for nets of the patched netlist, a net of the opposite polarity that an inverter
    joins, where neither lies in the fanout of what the patch changes."""
    patched, _ = apply_patch(routed, text)
    unsafe = changed_fanout(patched, patch)
    found = {}
    for cell in patched.cells.values():
        if cell.kind != "logic" or cell.family not in ("INV", "CKINVDC") or cell.name.startswith("eco_"):
            continue
        a, y = cell.pins["A"], cell.pins.get("Y")
        if y is None or a in unsafe or y in unsafe:
            continue
        found.setdefault(a, y)
        found.setdefault(y, a)
    return found


def value_complements(routed, patch, text, nets, views, width, supports):
    """Give, for nets of the patched netlist, a net of the opposite function on every view.

    A net in the fanout of what the patch changes is passed over, so that feeding the cone
    from it can close no loop."""
    patched, _ = apply_patch(routed, text)
    unsafe = changed_fanout(patched, patch)
    evaluators = [Evaluator(patched, Values(view_width), values) for values, view_width in views]
    wanted = {}
    for net in nets:
        value = evaluators[0].value(net) ^ evaluators[0].ops.mask
        if lively(value, width):
            wanted.setdefault(value, []).append(net)
    found = {}
    for candidate in all_nets(patched):
        if candidate in unsafe or candidate.startswith("eco_net_"):
            continue
        for net in wanted.get(evaluators[0].value(candidate), []):
            if net not in found and all(evaluator.value(candidate) == evaluator.value(net) ^ evaluator.ops.mask
                                        for evaluator in evaluators[1:]) \
                    and supports.within(patched, candidate, patched, net):
                found[net] = candidate
    return found


def resynthesize(patch, command, folder, flipped, complements):
    """Build the added gates again as one cone with the synthesis command, or give None.

    Inputs in flipped are fed from their complement nets, so that the cone can take the
    polarity that it needs without an inverter."""
    inputs, outputs = cone_of(patch)
    port = {}
    for index, net in enumerate(inputs):
        port[net] = f"in_{index}"
    for index, net in enumerate(outputs):
        port[net] = f"out_{index}"
    wires = {}

    def name(net):
        if net in CONSTANT_NETS:
            return net
        if net in port:
            return port[net]
        return wires.setdefault(net, f"w_{len(wires)}")

    declared = [f"input {port[net]}_n" if net in flipped else f"input {port[net]}" for net in inputs]
    declared += [f"output {port[net]}" for net in outputs]
    body = [f"  assign {port[net]} = ~{port[net]}_n;" for net in inputs if net in flipped]
    ops = Expression()
    for _, master, pins in patch.cells:
        pin_map = dict(pins)
        results = cell_outputs(family(master), {p: name(n) for p, n in pins if not is_output_pin(p)}, ops)
        for pin, expression in results.items():
            if pin in pin_map:
                body.append(f"  assign {name(pin_map[pin])} = {expression};")
    lines = ["module eco_cone (" + ", ".join(declared) + ");"]
    lines += [f"  wire {port[net]};" for net in inputs if net in flipped]
    lines += [f"  wire {wire};" for wire in wires.values()] + body + ["endmodule"]

    os.makedirs(folder, exist_ok=True)
    source, netlist_path = os.path.join(folder, "eco_cone.v"), os.path.join(folder, "eco_cone_out.v")
    with open(source, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    if os.path.exists(netlist_path):
        os.remove(netlist_path)
    environment = dict(os.environ, CONE_TOP="eco_cone", CONE_VERILOG=source, CONE_NETLIST=netlist_path)
    with open(os.path.join(folder, "synthesis.log"), "w") as log:
        result = subprocess.run(command, shell=True, env=environment, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not os.path.isfile(netlist_path):
        say(f"cone synthesis failed (exit {result.returncode}), see {folder}/synthesis.log")
        return None
    cone = Netlist(netlist_path, "cone")

    # Join the cone's ports to the patch nets
    outside = {}
    for net in inputs:
        outside[port[net] + "_n" if net in flipped else port[net]] = complements[net] if net in flipped else net
    result = Patch()
    result.serial = dict(patch.serial)
    result.removed = list(patch.removed)
    result.detached = set(patch.detached)
    alias = {}
    for net in outputs:
        source_net = port[net]
        seen = set()
        while source_net not in outside and source_net not in seen:
            seen.add(source_net)
            driver = cone.driver.get(source_net)
            if driver is None or not driver[0].startswith("assign:"):
                break
            source_net = cone.cells[driver[0]].pins["A"]
        alias[net] = source_net

    def patch_net(cone_net):
        if cone_net in CONSTANT_NETS:
            return cone_net
        if cone_net not in outside:
            outside[cone_net] = result.new_net()
        return outside[cone_net]

    # A routed net keeps its name, so the gate that drives it in the cone drives it here
    for net in outputs:
        source_net = alias[net]
        if not net.startswith("eco_net_") and source_net not in outside and source_net not in CONSTANT_NETS:
            outside[source_net] = net
    for cell in cone.cells.values():
        if cell.name.startswith("assign:"):
            continue
        if cell.kind != "logic":
            say(f"cone synthesis gave the cell {cell.name} of {cell.master}, which is not plain logic")
            return None
        result.add_cell(patch_master(cell.master), [(pin, patch_net(net)) for pin, net in cell.pins.items()])

    # Give the remaining outputs their source, through a buffer where a routed net needs a driver
    substitute = {}
    for net in outputs:
        source_net = patch_net(alias[net])
        if source_net == net:
            continue
        if net.startswith("eco_net_"):
            substitute[net] = source_net
        elif source_net in CONSTANT_NETS:
            result.add_cell(*tie_cell(source_net, net))
        else:
            result.add_cell("BUFx2_ASAP7_75t_R", [("A", source_net), ("Y", net)])
    for net, value in substitute.items():
        if value in CONSTANT_NETS:
            tie = result.new_net()
            result.add_cell(*tie_cell(value, tie))
            substitute[net] = tie
    result.flops = [(n, m, [(p, substitute.get(x, x)) for p, x in pins]) for n, m, pins in patch.flops]
    result.connections = [(i, p, substitute.get(x, x)) for i, p, x in patch.connections]
    used = {x for _, _, pins in result.cells + result.flops for _, x in pins} | {x for _, _, x in result.connections}
    created = [net for net in patch.nets + result.nets if net in used]
    result.nets = list(dict.fromkeys(created))

    # Note the inputs that feed inverters alone, whose complement would serve better
    inverted = set()
    for net in inputs:
        cone_port = port[net] + "_n" if net in flipped else port[net]
        loads = cone.loads.get(cone_port, [])
        if loads and all(cone.cells[i].family in ("INV", "CKINVDC") for i, _ in loads):
            inverted.add(net)
    return result, inverted


def chain_depth(patch):
    """Give the most added gates on one path."""
    driver = {}
    for cell in patch.cells:
        for pin, net in cell[2]:
            if is_output_pin(pin):
                driver[net] = cell
    depth = {}

    def reach(cell):
        stack = [cell]
        while stack:
            current = stack[-1]
            inputs = [driver[net] for pin, net in current[2] if not is_output_pin(pin) and net in driver]
            pending = [c for c in inputs if c[0] not in depth]
            if pending:
                stack += pending
                continue
            depth[current[0]] = 1 + max([depth[c[0]] for c in inputs] + [0])
            stack.pop()
        return depth[cell[0]]

    return max([reach(cell) for cell in patch.cells] + [0])


def tie_cell(value, net):
    if value == "1'b1":
        return "TIEHIx1_ASAP7_75t_R", [("H", net)]
    return "TIELOx1_ASAP7_75t_R", [("L", net)]


# Proof of the patch
# The endpoints that the patch reaches are proved equal to the eco netlist by a SAT solver,
# with registers paired by name and scan held off. Both cones are hashed into one
# and-inverter graph first, so that logic of the same structure becomes one node.

class Aig:
    """And-inverter graph; a literal is twice the node number, plus one when inverted."""

    ZERO, ONE = 0, 1

    def __init__(self):
        self.nodes = [None]
        self.table = {}
        self.leaves = {}
        self.key_of = {}

    def leaf(self, key):
        found = self.leaves.get(key)
        if found is None:
            found = self.leaves[key] = 2 * len(self.nodes)
            self.key_of[len(self.nodes)] = key
            self.nodes.append(None)
        return found

    def INV(self, a):
        return a ^ 1

    def and2(self, a, b):
        if a > b:
            a, b = b, a
        if a == 0 or a == b ^ 1:
            return 0
        if a == 1 or a == b:
            return b
        found = self.table.get((a, b))
        if found is None:
            found = self.table[(a, b)] = 2 * len(self.nodes)
            self.nodes.append((a, b))
        return found

    def AND(self, *xs):
        value = 1
        for x in xs:
            value = self.and2(value, x)
        return value

    def OR(self, *xs):
        return self.AND(*[x ^ 1 for x in xs]) ^ 1

    def xor2(self, a, b):
        return self.and2(self.and2(a, b ^ 1) ^ 1, self.and2(a ^ 1, b) ^ 1) ^ 1

    def XOR(self, *xs):
        value = 0
        for x in xs:
            value = self.xor2(value, x)
        return value

    def MAJ(self, a, b, c):
        return self.OR(self.and2(a, b), self.and2(a, c), self.and2(b, c))

    def cone(self, roots):
        """Give the and-nodes under some literals, inputs first."""
        order, seen, stack = [], set(), [(r >> 1, False) for r in roots]
        while stack:
            node, expanded = stack.pop()
            if expanded:
                order.append(node)
                continue
            if node in seen or self.nodes[node] is None:
                continue
            seen.add(node)
            stack.append((node, True))
            a, b = self.nodes[node]
            stack += [(a >> 1, False), (b >> 1, False)]
        return order

    def evaluate(self, literal, leaf_bits, memo):
        stack = [literal >> 1]
        while stack:
            node = stack[-1]
            if node in memo:
                stack.pop()
                continue
            entry = self.nodes[node]
            if entry is None:
                memo[node] = leaf_bits.get(self.key_of.get(node), 0)
                stack.pop()
                continue
            pending = [x >> 1 for x in entry if x >> 1 not in memo]
            if pending:
                stack += pending
                continue
            memo[node] = (memo[entry[0] >> 1] ^ (entry[0] & 1)) & (memo[entry[1] >> 1] ^ (entry[1] & 1))
            stack.pop()
        return memo[literal >> 1] ^ (literal & 1)


def aig_leaf(aig):
    def value(key):
        if key[0] == "PORT" and key[1] in ("scan_en", "test_mode"):
            return aig.ZERO
        if key[0] == "REG":
            return aig.leaf(("REG", key[1])) ^ (1 if key[2] == "QN" else 0)
        return aig.leaf(key)
    return value


def reached_points(routed, patched, points):
    """Give the endpoints whose cone in the patched netlist holds a new or changed cell."""
    changed = set()
    for name, cell in patched.cells.items():
        before = routed.cells.get(name)
        if before is None or before.pins != cell.pins:
            changed |= {net for _, net in cell.outputs()}
    queue = list(changed)
    while queue:
        for instance, _ in patched.loads.get(queue.pop(), []):
            cell = patched.cells.get(instance)
            if cell is not None and cell.kind == "logic":
                for _, net in cell.outputs():
                    if net not in changed:
                        changed.add(net)
                        queue.append(net)
    routed_points, patched_points = routed.endpoints(), patched.endpoints()
    return [point for point in points if point not in routed_points or point not in patched_points
            or patched_points[point] in changed or patched_points[point] != routed_points[point]]


def prove(eco, routed, text, points, solver, budget, label, extra=(), most=48, workers=1):
    """Prove the reached endpoints of a patched netlist, and those in extra, equal to the
    eco netlist.

    Give the verdict (True proved, False refuted, None undecided), the endpoints found to
    differ and the counterexamples, one map of leaves to values each."""
    patched, problems = apply_patch(routed, text)
    if problems:
        say(f"{label}: the patch does not apply, {problems[0]}")
        return False, [], []
    reached = reached_points(routed, patched, points)
    reached += sorted(set(extra) & set(points) - set(reached))
    aig = Aig()
    eco_aig, patched_aig = Evaluator(eco, aig, aig_leaf(aig)), Evaluator(patched, aig, aig_leaf(aig))
    eco_points, patched_points = eco.endpoints(), patched.endpoints()
    miters = {}
    missing = []
    for point in reached:
        if point not in patched_points:
            missing.append(point)
            continue
        miter = aig.xor2(eco_aig.value(eco_points[point]), patched_aig.value(patched_points[point]))
        if miter == 1:
            missing.append(point)
        elif miter != 0:
            miters[point] = miter
    say(f"{label}: {len(reached)} endpoints reached by the patch or the change, "
        f"{len(reached) - len(miters) - len(missing)} identical after hashing, {len(miters)} left to the solver, "
        f"{len(missing)} missing or constant different")
    if missing:
        for point in missing[:4]:
            say(f"{label}: DIFFERS {endpoint_text(point)}")
        return False, missing, []

    # With several workers, prove every endpoint side by side first; only those that differ
    # or have no answer go on to the solver one at a time below, for their counterexamples
    started = time.time()
    proved_first = 0
    if workers > 1 and miters:
        keys = sorted(miters)
        answers = equal_many(aig, [(miters[key], 0) for key in keys], solver, workers, timeout=budget)
        proved_first = sum(1 for answer in answers if answer)
        miters = {key: miters[key] for key, answer in zip(keys, answers) if not answer}
        say(f"{label}: {proved_first} endpoints proved on {workers} workers, {len(miters)} left "
            f"({time.time() - started:.0f} s)")

    # Prove one endpoint at a time on its own cone, and try each counterexample on the
    # endpoints after it before the solver is asked
    folder = tempfile.mkdtemp(prefix="eco_proof_")
    failing, counterexamples, memos = [], [], []
    verdict = True
    proved = nodes = 0
    try:
        for number, (point, miter) in enumerate(sorted(miters.items()), 1):
            if number % 250 == 0:
                say(f"{label}: {number} of {len(miters)} endpoints, {proved} proved, {len(failing)} differ")
            if any(aig.evaluate(miter, example, memo) for example, memo in zip(counterexamples, memos)):
                failing.append(point)
                continue
            if len(counterexamples) >= most:
                continue
            left = budget - (time.time() - started)
            if left <= 0:
                say(f"{label}: the budget of {budget:.0f} s ran out at {endpoint_text(point)}")
                verdict = None if verdict else verdict
                break
            answer, size = satisfy(aig, miter, solver, folder, left)
            nodes = max(nodes, size)
            if answer is True:
                proved += 1
                continue
            if answer is None:
                say(f"{label}: no answer for {endpoint_text(point)}")
                verdict = None if verdict else verdict
                break
            counterexamples.append(answer)
            memos.append({})
            failing.append(point)
            verdict = False
            say(f"{label}: counterexample {len(counterexamples)} at {endpoint_text(point)}")
    finally:
        shutil.rmtree(folder, ignore_errors=True)
    proved += proved_first
    say(f"{label}: {'PROVED' if verdict else 'REFUTED' if verdict is False else 'UNDECIDED'} "
        f"in {time.time() - started:.1f} s: {proved} endpoints proved, {len(failing)} differ on "
        f"{len(counterexamples)} counterexamples, {len(miters) + proved_first - proved - len(failing)} left open; "
        f"{len(aig.nodes)} graph nodes, at most {nodes} in one cone")
    for point in failing[:8]:
        say(f"{label}: DIFFERS {endpoint_text(point)}")
    return verdict, failing, counterexamples


def satisfy(aig, literal, solver, folder, timeout):
    """Ask the solver for leaf values that make a literal 1.

    Give True when there are none, the values when there are, or None without an answer,
    and the size of the cone."""
    order = aig.cone([literal])
    variable = {node: index + 2 for index, node in enumerate(order)}
    leaves = sorted({x >> 1 for node in order for x in aig.nodes[node] if aig.nodes[x >> 1] is None and x >> 1}
                    | ({literal >> 1} if aig.nodes[literal >> 1] is None else set()))
    for index, node in enumerate(leaves, len(variable) + 2):
        variable[node] = index

    def lit(x):
        if x >> 1 == 0:
            return -1 if x & 1 == 0 else 1
        return -variable[x >> 1] if x & 1 else variable[x >> 1]

    clauses = ["1 0", f"{lit(literal)} 0"]
    for node in order:
        a, b = aig.nodes[node]
        n = variable[node]
        clauses += [f"{-n} {lit(a)} 0", f"{-n} {lit(b)} 0", f"{n} {-lit(a)} {-lit(b)} 0"]
    path = os.path.join(folder, "miter.cnf")
    with open(path, "w") as handle:
        handle.write(f"p cnf {len(variable) + 1} {len(clauses)}\n" + "\n".join(clauses) + "\n")
    try:
        result = subprocess.run(solver.split() + [path], capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        return None, len(order)
    words = result.stdout.split()
    if "unsat" in words or "UNSATISFIABLE" in words:
        return True, len(order)
    if "sat" not in words and "SATISFIABLE" not in words:
        say(f"the solver gave no verdict (exit {result.returncode}): {result.stdout[:200]}")
        return None, len(order)
    truth = {int(w) for w in words if re.fullmatch(r"-?\d+", w) and w != "0"}
    values = {aig.key_of[node]: 1 if variable[node] in truth else 0 for node in leaves}
    if not aig.evaluate(literal, values, {}):
        say("the solver's model does not satisfy the miter")
        return None, len(order)
    return values, len(order)


# Proofs side by side
# The graph is shared with forked workers, each of which writes its own CNF files.
_SHARED_AIG = None


def _equal_in_worker(job):
    a, b, solver, timeout = job
    if a == b:
        return True
    if a == b ^ 1 or {a, b} <= {0, 1}:
        return False
    folder = tempfile.mkdtemp(prefix="eco_worker_")
    try:
        answer, _ = satisfy(_SHARED_AIG, _SHARED_AIG.xor2(a, b), solver, folder, timeout)
    finally:
        shutil.rmtree(folder, ignore_errors=True)
    return answer is True if answer is not None else None


def equal_many(aig, pairs, solver, workers, timeout=60):
    """Prove pairs of literals equal; give True, False or None (no answer) for each."""
    global _SHARED_AIG
    jobs = [(a, b, solver, timeout) for a, b in pairs]
    if workers <= 1 or len(jobs) < 2 * workers:
        _SHARED_AIG = aig
        return [_equal_in_worker(job) for job in jobs]
    import multiprocessing
    _SHARED_AIG = aig
    with multiprocessing.get_context("fork").Pool(workers) as pool:
        return pool.map(_equal_in_worker, jobs, chunksize=8)


# Patch by structural hashing
# Both netlists are hashed into one and-inverter graph, with registers paired by name,
# the new registers free and scan held off. An eco net whose node is also the node of a
# routed net is equal to that net by construction, so the patch reads the routed net; an
# eco net whose node is only the complement of a routed net reads it through an inverter;
# any other eco net gets a copy of its eco driver, whose inputs are found the same way.
# Every net that the patch reads is thus proved equal to the eco net that it stands for,
# with no vectors involved, and the whole patch is proved again after it is built.

def hashed_patch(eco, routed, changed, points, new_registers, clock_root, solver, most_added=None):
    aig = Aig()
    leaf = aig_leaf(aig)
    eco_aig, routed_aig = Evaluator(eco, aig, leaf), Evaluator(routed, aig, leaf)

    # Index the routed nets by node; the net of an unbuffered driver is preferred, then
    # the one with fewest loads, then the name, so that the choice repeats
    def preference(net):
        driver = routed.driver.get(net)
        buffered = driver is not None and routed.cells[driver[0]].family in BUFFERS
        return (buffered, len(routed.loads.get(net, [])), net)

    by_node = {}
    skipped = 0
    for net in sorted(all_nets(routed)):
        if net.startswith("clknet") or routed.ports.get(net) == "input" and net in ("scan_en", "test_mode"):
            skipped += 1
            continue
        literal = routed_aig.value(net)
        if literal in (0, 1):
            continue
        by_node.setdefault(literal, []).append(net)
    best = {literal: min(nets, key=preference) for literal, nets in by_node.items()}
    say(f"hashing: {len(best)} nodes of the graph carried by routed nets, {skipped} clock and scan nets left out")

    patch = Patch()
    realized = {}
    counts = {"reused": 0, "inverted": 0, "copied": 0, "tied": 0}

    # New registers: their outputs are new nets, and their nodes are free leaves
    for name in new_registers:
        cell = eco.cells[eco.by_stem[name]]
        pins = [("D", None)]
        for pin, net in cell.outputs():
            created = patch.new_net()
            realized[eco_aig.value(net)] = created
            pins.append((pin, created))
        if "CLK" in cell.pins:
            pins.append(("CLK", clock_root(cell.pins["CLK"])))
        patch.flops.append((cell.name, patch_master(cell.master), pins))

    def found(literal):
        if literal in realized:
            return realized[literal]
        if literal in best:
            counts["reused"] += 1
            realized[literal] = best[literal]
            return best[literal]
        if literal in (0, 1):
            created = patch.new_net()
            master, pins = tie_cell("1'b1" if literal else "1'b0", created)
            patch.add_cell(master, pins)
            counts["tied"] += 1
            realized[literal] = created
            return created
        return None

    def realize(net):
        stack = [net]
        while stack:
            current = stack[-1]
            literal = eco_aig.value(current)
            if found(literal) is not None:
                stack.pop()
                continue
            if literal ^ 1 in best or literal ^ 1 in realized:
                source = found(literal ^ 1)
                created = patch.new_net()
                patch.add_cell(INVERTER, [("A", source), ("Y", created)])
                counts["inverted"] += 1
                realized[literal] = created
                stack.pop()
                continue
            driver = eco.driver.get(current)
            cell = eco.cells[driver[0]] if driver else None
            if cell is None or cell.kind != "logic":
                raise PatchError(f"eco net {current} has no routed net of its function and no logic to copy")
            pending = [n for _, n in cell.inputs() if found(eco_aig.value(n)) is None
                       and eco_aig.value(n) ^ 1 not in best and eco_aig.value(n) ^ 1 not in realized]
            pending = [n for n in pending if n not in stack]
            if pending:
                if len(stack) > 100000:
                    raise PatchError(f"eco net {current} cannot be built: its inputs loop")
                stack.extend(pending)
                continue
            inputs = []
            for pin, n in cell.inputs():
                value = eco_aig.value(n)
                if found(value) is None:
                    stack.append(n)
                    break
                inputs.append((pin, found(value)))
            else:
                if cell.family in BUFFERS:
                    realized[literal] = inputs[0][1]
                    stack.pop()
                    continue
                pins = list(inputs)
                for pin, out in cell.outputs():
                    created = patch.new_net()
                    realized.setdefault(eco_aig.value(out), created)
                    pins.append((pin, created))
                patch.add_cell(patch_master(cell.master), pins)
                counts["copied"] += 1
                stack.pop()
        return found(eco_aig.value(net))

    # The endpoints to drive: those found changed, and every other one whose node differs
    # from its routed node and which the solver does not prove equal to it
    # The changed endpoints differ from the base on the vectors or read a new register, so
    # their copies alone are a floor of the patch: past the limit, nothing more is proved.
    eco_points, routed_points = eco.endpoints(), routed.endpoints()
    for point in changed:
        realize(eco_points[point])
    floor = len(patch.cells) + len(patch.flops)
    if most_added is not None and floor > most_added:
        raise PatchError(f"the copies of the {len(changed)} changed endpoints' cones alone add {floor} cells, over the "
                         f"limit of {most_added} added or resized cells, so the other endpoints are not proved and no "
                         f"patch is written; eco nodes found as routed nets {counts['reused']}, through an inverter "
                         f"{counts['inverted']}, copied gates {counts['copied']}")
    changed = set(changed)
    folder = tempfile.mkdtemp(prefix="eco_hash_")
    equal = proved_equal = 0
    try:
        for point in points:
            if point in changed:
                continue
            if point not in routed_points:
                changed.add(point)
                continue
            miter = aig.xor2(eco_aig.value(eco_points[point]), routed_aig.value(routed_points[point]))
            if miter == 0:
                equal += 1
                continue
            answer, _ = satisfy(aig, miter, solver, folder, 120) if miter != 1 else (False, 0)
            if answer is None:
                raise PatchError(f"the solver gave no answer for {endpoint_text(point)}")
            if answer is True:
                proved_equal += 1
            else:
                changed.add(point)
    finally:
        shutil.rmtree(folder, ignore_errors=True)
    changed = sorted(changed)
    say(f"hashing: {equal} endpoints equal by hashing, {proved_equal} proved equal by the solver, "
        f"{len(changed)} to drive")
    attached = 0
    for point in changed:
        net = realize(eco_points[point])
        if point[0] == "PORT":
            raise PatchError(f"output port {point[1]} changes, which the patch cannot reconnect")
        if point[0] == "D" and point[1] in new_registers:
            for index, (name, master, pins) in enumerate(patch.flops):
                if stem(name) == point[1]:
                    patch.flops[index] = (name, master, [(p, net if p == "D" else n) for p, n in pins])
            continue
        if point not in routed_points:
            raise PatchError(f"{endpoint_text(point)} is not in the routed netlist")
        instance = routed.by_stem.get(point[1]) if point[0] == "D" else point[1]
        pin = "D" if point[0] == "D" else point[2]
        if routed.cells[instance].pins[pin] != net:
            patch.reconnect(instance, pin, net)
            attached += 1
    say(f"hashing: {len(changed)} changed endpoints, {attached} pins reconnected; eco nodes found as routed nets "
        f"{counts['reused']}, through an inverter {counts['inverted']}, copied gates {counts['copied']}, "
        f"tie cells {counts['tied']}")
    return patch


# Patch by cuts at the changed signals
# The eco netlist is hashed into one and-inverter graph twice: once with the new registers
# free (F, the eco function) and once with them at their reset values (Z, which the late
# change keeps equal to the base), beside the routed netlist (R). An eco net whose F and Z
# differ is tainted: the window reaches it. A routed net proved to carry Z of a tainted
# eco net is its counterpart. In eco order, each counterpart that the routed logic after
# the cuts made so far does not already bring to F is cut: its loads move to a new net
# that carries F, copied from the eco driver. Endpoints still not equal to the eco netlist
# then read a copy of their eco cone. New logic reads only routed nets outside the fan-out
# of the cuts, so no loop can close, and every net that it reads is proved equal to the
# eco net that it stands for. The whole patch is proved again after it is built.

class ProofCache:
    """Prove pairs of graph literals equal, once each; an undecided pair counts as unequal."""

    def __init__(self, aig, solver, folder, timeout=60):
        self.aig, self.solver, self.folder, self.timeout = aig, solver, folder, timeout
        self.known = {}
        self.calls = 0
        self.undecided = 0

    def equal(self, a, b):
        if a == b:
            return True
        if a == b ^ 1 or {a, b} <= {0, 1}:
            return False
        key = (min(a, b), max(a, b))
        if key not in self.known:
            self.calls += 1
            answer, _ = satisfy(self.aig, self.aig.xor2(a, b), self.solver, self.folder, self.timeout)
            self.undecided += answer is None
            self.known[key] = answer is True
        return self.known[key]


def cut_patch(eco, routed, changed, points, new_registers, clock_root, solver, seed, most_candidates=6, named=None,
              inner=None, inside=None, workers=1, trust_open=False):
    started = time.time()
    aig = Aig()
    leaf = aig_leaf(aig)
    new_names = set(new_registers)

    def closed(key):
        if key[0] == "REG" and key[1] in new_names:
            return 1 if key[2] == "QN" else 0
        return leaf(key)

    F, Z, R = Evaluator(eco, aig, leaf), Evaluator(eco, aig, closed), Evaluator(routed, aig, leaf)

    # Signatures on structured vectors, for candidates that hashing does not join
    width = 2048
    values = leaf_values(seed, width, vector_shape(eco))
    ops = Values(width)
    new_leaves = {("REG", name, pin) for name in new_registers for pin, _ in eco.registers()[name].outputs()}
    SZ = Evaluator(eco, ops, lambda key: (ops.ONE if key[2] == "QN" else 0) if key in new_leaves else values(key))
    SR = Evaluator(routed, ops, values)
    SF = Evaluator(eco, ops, values)

    def usable(net):
        return not net.startswith("clknet") and net not in ("scan_en", "test_mode") and R.value(net) not in (0, 1)

    def buffered(net):
        driver = routed.driver.get(net)
        return driver is not None and routed.cells[driver[0]].family in BUFFERS

    def preference(net):
        return (buffered(net), len(routed.loads.get(net, [])), net)

    routed_nets = sorted(n for n in all_nets(routed) if usable(n))
    by_literal, by_signature = {}, {}
    for net in routed_nets:
        by_literal.setdefault(R.value(net), []).append(net)
        by_signature.setdefault(SR.value(net), []).append(net)
    for table in (by_literal, by_signature):
        for key in table:
            table[key].sort(key=preference)
    folder = tempfile.mkdtemp(prefix="eco_cut_")
    proofs = ProofCache(aig, solver, folder)
    say(f"cut: graph of {len(aig.nodes)} nodes, {len(by_literal)} routed nodes, {len(by_signature)} signatures "
        f"({time.time() - started:.0f} s)")

    def routed_equal(literal, signature, barred=(), every=False):
        """Give routed nets proved to carry a literal, each with whether through a complement:
        the first found, or with every=True each one that no buffer drives."""
        found = []
        for inverted in (False, True):
            for net in by_literal.get(literal ^ inverted, []):
                if net not in barred and (net, inverted) not in found:
                    found.append((net, inverted))
                    if not every:
                        return found
        # A signature that the vectors seldom move joins many nets, of which few are equal:
        # only the first two are tried
        limit = most_candidates if lively(signature, width) else 2
        for inverted in (False, True):
            tried = 0
            for net in by_signature.get(signature ^ (ops.mask if inverted else 0), []):
                if net in barred or (net, inverted) in found:
                    continue
                if tried == limit:
                    break
                tried += 1
                if proofs.equal(R.value(net), literal ^ inverted):
                    found.append((net, inverted))
                    if not every:
                        return found
        if every:
            found = [(net, inverted) for net, inverted in found if not buffered(net)]
        return found

    # Candidates near an eco net, for functions that the vectors seldom move
    # The routed cones of the registers that the eco net reaches hold the routed net of its
    # function, if there is one. Each candidate of the same signature is proved.
    def local_equal(eco_net, literal, signature, barred=(), every=False, depth=6, most=12000, reach=400):
        stems, seen, queue = [], {eco_net}, [eco_net]
        while queue and len(stems) < reach:
            current = queue.pop(0)
            for instance, _ in eco.loads.get(current, []):
                cell = eco.cells[instance]
                if cell.kind == "register":
                    if stem(instance) in routed.by_stem and stem(instance) not in stems:
                        stems.append(stem(instance))
                elif cell.kind == "logic":
                    for _, out in cell.outputs():
                        if out not in seen:
                            seen.add(out)
                            queue.append(out)
        nets, frontier = set(), [routed.cells[routed.by_stem[name]].pins.get("D") for name in stems]
        for _ in range(depth):
            following = []
            for net in frontier:
                if net is None or net in nets or len(nets) >= most:
                    continue
                nets.add(net)
                driver = routed.driver.get(net)
                if driver is not None and routed.cells[driver[0]].kind == "logic":
                    following += [n for _, n in routed.cells[driver[0]].inputs()]
            frontier = following
        candidates = []
        for inverted in (False, True):
            wanted = signature ^ (ops.mask if inverted else 0)
            candidates += [(net, inverted) for net in sorted(nets)
                           if net not in barred and usable(net) and SR.value(net) == wanted]

        # Many candidates share a signature that the vectors seldom move: prove them side by side
        pairs = [(R.value(net), literal ^ inverted) for net, inverted in candidates]
        unknown = [pair for pair in pairs if (min(pair), max(pair)) not in proofs.known]
        if len(unknown) > 2 * workers:
            for pair, answer in zip(unknown, equal_many(aig, unknown, solver, workers)):
                proofs.known[(min(pair), max(pair))] = answer is True
        found = []
        for (net, inverted), pair in zip(candidates, pairs):
            if proofs.equal(*pair):
                found.append((net, inverted))
                if not every:
                    return found
        return found

    # Eco order of the tainted nets
    eco_nets = all_nets(eco)
    tainted = {n for n in eco_nets if F.value(n) != Z.value(n)}
    order, seen = [], set()
    for root in sorted(tainted):
        stack = [(root, False)]
        while stack:
            net, expanded = stack.pop()
            if expanded:
                order.append(net)
                continue
            if net in seen or net not in tainted:
                continue
            seen.add(net)
            stack.append((net, True))
            driver = eco.driver.get(net)
            if driver and eco.cells[driver[0]].kind == "logic":
                stack += [(n, False) for _, n in eco.cells[driver[0]].inputs()]
    say(f"cut: {len(tainted)} tainted eco nets of {len(eco_nets)}")

    # Routed fan-out, for the patched values and the nets that new logic may not read
    def fanout_nets(net):
        result = []
        for instance, _ in routed.loads.get(net, []):
            cell = routed.cells.get(instance)
            if cell is not None and cell.kind == "logic":
                result += [n for _, n in cell.outputs()]
        return result

    # The patched netlist as the cuts so far leave it, as graph and as signatures
    P = Evaluator(routed, aig, leaf)
    PS = Evaluator(routed, ops, values)
    cuts = {}
    disturbed = set()
    reached = set()

    def cut(net, literal, signature):
        queue = [net]
        while queue:
            current = queue.pop()
            for out in fanout_nets(current):
                reached.add(out)
                if out not in disturbed:
                    disturbed.add(out)
                    P.values.pop(out, None)
                    PS.values.pop(out, None)
                    queue.append(out)
        disturbed.add(net)
        P.values[net] = literal
        PS.values[net] = signature

    # Move only some loads of a net: the cells that read it there see the new value
    # These cuts come after all others, so no later cut clears the values set here.
    def cut_loads(loads, literal, signature):
        pins_of = {}
        for instance, pin in loads:
            pins_of.setdefault(instance, set()).add(pin)
        for instance, pins in sorted(pins_of.items()):
            cell = routed.cells[instance]
            queue = [out for _, out in cell.outputs()]
            reached.update(queue)
            while queue:
                current = queue.pop()
                for out in fanout_nets(current):
                    reached.add(out)
                    if out not in disturbed:
                        disturbed.add(out)
                        P.values.pop(out, None)
                        PS.values.pop(out, None)
                        queue.append(out)
            graph = cell_outputs(cell.family, {p: literal if p in pins else P.value(n) for p, n in cell.inputs()}, aig)
            words = cell_outputs(cell.family, {p: signature if p in pins else PS.value(n) for p, n in cell.inputs()},
                                 ops)
            for pin, out in cell.outputs():
                disturbed.add(out)
                P.values[out] = graph[pin]
                PS.values[out] = words[pin]

    # Choose the cuts: every unbuffered counterpart of a tainted net, or with named cuts,
    # of each tainted net whose name they match
    automatic = counterparts = 0
    partial = {}
    inner_order = []
    if inner is not None:
        inner_order = [net for net in order if inner.search(net)]
        if not inner_order:
            raise PatchError(f"no tainted eco net matches the inner cuts {inner.pattern}")
    if named is not None:
        order = [net for net in order if named.search(net) and net not in inner_order]
        if not order:
            raise PatchError(f"no tainted eco net matches the cuts {named.pattern}")
        say(f"cut: {len(order)} tainted eco nets match the cuts {named.pattern}")

        # An eco net that the window does not reach may still lie after a cut in the routed
        # netlist, where the eco RTL reads a signal before the cut and the base after it.
        # Such a net comes last, and its counterpart is cut back to its base function.
        kept = sorted(net for net in eco.driver if named.search(net) and net not in tainted)
        order += kept
        if kept:
            say(f"cut: {len(kept)} eco nets that the window does not reach match the cuts too")
    for number, net in enumerate(order, 1):
        if number % 250 == 0:
            say(f"cut: {number} of {len(order)} tainted nets, {counterparts} counterparts, {len(cuts)} cuts, "
                f"{proofs.calls} proofs")
        literal, closed_literal = F.value(net), Z.value(net)
        if closed_literal in (0, 1):
            continue
        found = routed_equal(closed_literal, SZ.value(net), barred=cuts, every=True)
        if named is not None:
            # Copies of a gate that sizing made for its loads hash apart when their cells
            # differ, and a function that the vectors seldom move finds them only nearby
            found += [entry for entry in local_equal(net, closed_literal, SZ.value(net), barred=cuts, every=True)
                      if entry not in found and not buffered(entry[0])]
        if named is not None and not found:
            raise PatchError(f"the cut {net} has no routed net of its base function")
        for counterpart, inverted in found:
            counterparts += 1
            signature = SF.value(net) ^ (ops.mask if inverted else 0)
            if PS.value(counterpart) == signature and proofs.equal(P.value(counterpart), literal ^ inverted):
                automatic += 1
                continue
            cuts[counterpart] = (net, inverted)
            cut(counterpart, literal ^ inverted, signature)

    # Inner cuts move only the loads of their counterparts inside the routed cones of the
    # counterparts of the eco nets that bound them, where the base function reads the signal
    # exactly as the eco function reads the eco net. Their counterparts keep their other loads.
    if inner_order:
        bounds = [n for n in eco.driver if inside.search(n)]
        cone_cells = set()
        stack = []
        for bound in bounds:
            found = routed_equal(Z.value(bound), SZ.value(bound), every=True)
            if not found:
                raise PatchError(f"the bound {bound} of the inner cuts has no routed net of its base function")
            stack += [candidate for candidate, _ in found]
        bound_nets = set(stack)
        while stack:
            driver = routed.driver.get(stack.pop())
            if driver is None or driver[0] in cone_cells or routed.cells[driver[0]].kind != "logic":
                continue
            cone_cells.add(driver[0])
            stack += [n for _, n in routed.cells[driver[0]].inputs()]
        # The other cuts keep their base function for the logic that reads them, so their cones stay,
        # up to the bounds
        stack = list(cuts)
        kept = set()
        while stack:
            current = stack.pop()
            if current in bound_nets:
                continue
            driver = routed.driver.get(current)
            if driver is None or driver[0] in kept or routed.cells[driver[0]].kind != "logic":
                continue
            kept.add(driver[0])
            stack += [n for _, n in routed.cells[driver[0]].inputs()]
        say(f"cut: {len(inner_order)} inner cuts inside the cones of {len(bounds)} bounds ({len(cone_cells)} cells, "
            f"{len(cone_cells & kept)} of them left out as they drive other cuts)")
        cone_cells -= kept
        for net in inner_order:
            literal, closed_literal = F.value(net), Z.value(net)
            # Buffered copies count too: the loads inside the bounds may hang on any of them
            found = [(n, inverted) for inverted in (0, 1) for n in by_literal.get(closed_literal ^ inverted, [])]
            loads = [(counterpart, inverted, [(i, p) for i, p in routed.loads.get(counterpart, []) if i in cone_cells])
                     for counterpart, inverted in found]
            loads = [entry for entry in loads if entry[2]]
            if not loads:
                raise PatchError(f"the inner cut {net} has no routed net of its base function read inside its bounds")
            for counterpart, inverted, moved in loads:
                counterparts += 1
                partial[counterpart] = (net, inverted, moved)
                cut_loads(moved, literal ^ inverted, SF.value(net) ^ (ops.mask if inverted else 0))
    say(f"cut: {counterparts} counterparts of tainted nets, {automatic} of them follow from the cuts "
        f"before them, {len(cuts)} cuts, {len(partial)} inner cuts; {len(disturbed)} routed nets after the cuts; "
        f"{proofs.calls} proofs, {proofs.undecided} undecided ({time.time() - started:.0f} s)")

    # Build the new logic
    # Once the cuts are made, an endpoint's logic may read a routed net after the cuts that
    # carries a tainted eco net's function, proved on the patched graph. Logic that drives a
    # cut never does, so no loop can close through the cuts.
    patch = Patch()
    realized = {}
    counts = {"reused": 0, "inverted": 0, "copied": 0, "tied": 0, "after cuts": 0}
    after_cuts = [False]

    for name in new_registers:
        cell = eco.cells[eco.by_stem[name]]
        pins = [("D", None)]
        for pin, net in cell.outputs():
            created = patch.new_net()
            realized[F.value(net)] = created
            pins.append((pin, created))
        if "CLK" in cell.pins:
            pins.append(("CLK", clock_root(name)))
        patch.flops.append((cell.name, patch_master(cell.master), pins))

    def lookup(net):
        literal = F.value(net)
        if literal in realized:
            return realized[literal]
        if literal in (0, 1):
            created = patch.new_net()
            master, pins = tie_cell("1'b1" if literal else "1'b0", created)
            patch.add_cell(master, pins)
            counts["tied"] += 1
            realized[literal] = created
            return created
        if net in tainted:
            if not after_cuts[0] or Z.value(net) in (0, 1):
                return None
            candidates = routed_equal(Z.value(net), SZ.value(net), every=True) \
                or local_equal(net, Z.value(net), SZ.value(net), every=True)
            for candidate, inverted in candidates:
                if candidate in disturbed and candidate not in cuts \
                        and PS.value(candidate) == SF.value(net) ^ (ops.mask if inverted else 0) \
                        and proofs.equal(P.value(candidate), literal ^ inverted):
                    source = candidate
                    if inverted:
                        source = patch.new_net()
                        patch.add_cell(INVERTER, [("A", candidate), ("Y", source)])
                        counts["inverted"] += 1
                    counts["after cuts"] += 1
                    realized[literal] = source
                    return source
            return None
        # A cut keeps its driver and its base function, unless it lies after another cut
        barred = disturbed.difference(set(cuts) - reached)
        found = routed_equal(literal, SF.value(net), barred=barred)
        if not found and named is not None and not lively(SF.value(net), width):
            found = local_equal(net, literal, SF.value(net), barred=barred)
        if not found:
            return None
        source, inverted = found[0]
        if inverted:
            created = patch.new_net()
            patch.add_cell(INVERTER, [("A", source), ("Y", created)])
            counts["inverted"] += 1
            source = created
        else:
            counts["reused"] += 1
        realized[literal] = source
        return source

    def realize(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if lookup(current) is not None:
                stack.pop()
                continue
            driver = eco.driver.get(current)
            cell = eco.cells[driver[0]] if driver else None
            if cell is None or cell.kind != "logic":
                raise PatchError(f"eco net {current} has no routed net of its function outside the cuts' "
                                 f"fan-out and no logic to copy")
            pending = [n for _, n in cell.inputs() if lookup(n) is None]
            if pending:
                if len(stack) > 200000:
                    raise PatchError(f"eco net {current} cannot be built: its inputs loop")
                stack += pending
                continue
            inputs = [(pin, lookup(n)) for pin, n in cell.inputs()]
            if cell.family in BUFFERS:
                realized[F.value(current)] = inputs[0][1]
                stack.pop()
                continue
            pins = list(inputs)
            for pin, out in cell.outputs():
                created = patch.new_net()
                realized.setdefault(F.value(out), created)
                pins.append((pin, created))
            patch.add_cell(patch_master(cell.master), pins)
            counts["copied"] += 1
            stack.pop()
        return lookup(net)

    # Move the loads of each cut to its new net
    moved = 0
    every_cut = {counterpart: (net, inverted, sorted(routed.loads.get(counterpart, [])))
                 for counterpart, (net, inverted) in cuts.items()}
    every_cut.update(partial)
    for counterpart, (net, inverted, loads) in sorted(every_cut.items()):
        source = realize(net)
        if inverted:
            created = patch.new_net()
            patch.add_cell(INVERTER, [("A", source), ("Y", created)])
            counts["inverted"] += 1
            source = created
        for instance, pin in loads:
            patch.reconnect(instance, pin, source)
            moved += 1
    say(f"cut: {len(cuts)} cuts built, {moved} load pins moved; {counts['copied']} gates copied so far")

    # Drive the endpoints that the cuts do not bring to the eco function
    after_cuts[0] = named is not None
    eco_points, routed_points = eco.endpoints(), routed.endpoints()
    changed = set(changed)
    copied_points = 0

    # Prove the endpoints after the cuts first, side by side; those of another signature differ
    def after_cuts_point(point):
        return not (point[0] == "PORT" or point in routed_points and point not in changed
                    and routed_points[point] not in disturbed)

    pairs, keys = [], []
    for point in points:
        if after_cuts_point(point) and point in routed_points \
                and PS.value(routed_points[point]) == SF.value(eco_points[point]):
            keys.append(point)
            pairs.append((P.value(routed_points[point]), F.value(eco_points[point])))
    began = time.time()
    # An endpoint without an answer counts as different and reads a copy of its eco cone,
    # unless the equivalence checker proves the patch, which then decides it
    answers = equal_many(aig, pairs, solver, workers, timeout=300)
    following = {point for point, answer in zip(keys, answers) if answer or answer is None and trust_open}
    say(f"cut: {len(pairs)} endpoints after the cuts with the eco signature proved on {workers} workers, "
        f"{len(following)} equal, {sum(a is None for a in answers)} without an answer ({time.time() - began:.0f} s)")
    try:
        for point in points:
            if not after_cuts_point(point) or point in following:
                continue
            source = realize(eco_points[point])
            copied_points += 1
            if point[0] == "D" and point[1] in new_names:
                for index, (name, master, pins) in enumerate(patch.flops):
                    if stem(name) == point[1]:
                        patch.flops[index] = (name, master, [(p, source if p == "D" else n) for p, n in pins])
                continue
            if point not in routed_points:
                raise PatchError(f"{endpoint_text(point)} is not in the routed netlist")
            instance = routed.by_stem.get(point[1]) if point[0] == "D" else point[1]
            pin = "D" if point[0] == "D" else point[2]
            patch.reconnect(instance, pin, source)
        for point in points:
            if point[0] == "PORT":
                literal = F.value(eco_points[point])
                if point not in routed_points or not proofs.equal(P.value(routed_points[point]), literal):
                    raise PatchError(f"output port {point[1]} changes, which the patch cannot reconnect")
    finally:
        shutil.rmtree(folder, ignore_errors=True)
    say(f"cut: {copied_points} endpoints read copies of their eco cone; eco nets found as routed nets "
        f"{counts['reused']}, through an inverter {counts['inverted']}, copied gates {counts['copied']}, "
        f"tie cells {counts['tied']}, routed nets after the cuts {counts['after cuts']}; {proofs.calls} proofs in all "
        f"({time.time() - started:.0f} s)")
    return patch


# Main flow

def digest(path):
    with open(path, "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()[:16]


def attach(point, net, patch, patched, new_registers):
    if point[0] == "PORT":
        raise PatchError(f"output port {point[1]} changes, which the patch cannot reconnect")
    if point[0] == "D" and point[1] in new_registers:
        for index, (name, master, pins) in enumerate(patch.flops):
            if stem(name) == point[1]:
                patch.flops[index] = (name, master, [(p, net if p == "D" else n) for p, n in pins])
        return
    instance = patched.by_stem.get(point[1]) if point[0] == "D" else point[1]
    pin = "D" if point[0] == "D" else point[2]
    if instance not in patched.cells or pin not in patched.cells[instance].pins:
        raise PatchError(f"{endpoint_text(point)} is not in the routed netlist")
    if patched.cells[instance].pins[pin] != net:
        patch.reconnect(instance, pin, net)


def differing(eco, eco_values, patched, patched_values, skipped):
    patched_points = patched.endpoints()
    result = []
    for point, net in sorted(eco.endpoints().items()):
        if point in skipped:
            continue
        if point not in patched_points or eco_values.value(net) != patched_values.value(patched_points[point]):
            result.append(point)
    return result


def arguments():
    parser = argparse.ArgumentParser(description="Compute the functional patch of the late change on the routed netlist.")
    parser.add_argument("--base", required=True, help="synthesized base netlist")
    parser.add_argument("--eco", required=True, help="synthesized eco netlist")
    parser.add_argument("--routed", required=True, help="routed base netlist")
    parser.add_argument("--out", help="patch to write")
    parser.add_argument("--check", help="check this patch instead of computing one")
    parser.add_argument("--vectors", type=int, default=16384, help="random vectors of the check")
    parser.add_argument("--match-vectors", type=int, default=4096, help="random vectors that match functions")
    parser.add_argument("--second-vectors", type=int, default=32768,
                        help="random vectors that every match, cover and repair must also hold on")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--driver-limit", type=int, default=12,
                        help="most gates for the new driver of a routed net whose function changes")
    parser.add_argument("--write-patched", help="with --check, write the routed netlist with the patch applied")
    parser.add_argument("--cone-synthesis", help="command that synthesizes a cone: it reads CONE_VERILOG and "
                        "writes CONE_NETLIST for the module CONE_TOP")
    parser.add_argument("--self-test", action="store_true",
                        help="also check a copy with two connections swapped, which must fail")
    parser.add_argument("--solver", default="yices-sat --model",
                        help="SAT solver command that reads a DIMACS file and prints a model")
    parser.add_argument("--match", choices=("cut", "hashing", "vectors"), default="hashing",
                        help="hashing: copy the cone of every changed endpoint onto routed nets that hashing proves "
                        "equal; cut: move the loads of routed nets proved to carry changed signals to copies of "
                        "their eco logic; vectors: find routed counterparts by random vectors and repair")
    parser.add_argument("--source", help="with --match cut, a synthesis of the eco RTL that keeps the changed "
                        "signals as nets, from which the cuts and their logic are taken")
    parser.add_argument("--cuts", help="with --match cut, a pattern of the eco nets to cut at (the signals that the "
                        "eco RTL keeps); without it every tainted net's counterpart is a cut")
    parser.add_argument("--inner-cuts", help="with --cuts, a pattern of eco nets whose counterparts are cut only where "
                        "they are read inside the routed cones of the eco nets that --inside names")
    parser.add_argument("--inside", help="with --inner-cuts, a pattern of the eco nets that bound the inner cuts")
    parser.add_argument("--workers", type=int, default=1, help="solver processes that run side by side")
    parser.add_argument("--most-added", type=int, default=250,
                        help="most cells that a patch of --match cut or hashing may add; a larger one is not written")
    parser.add_argument("--proof-budget", type=float, default=900, help="seconds for one proof")
    parser.add_argument("--skip-proof", action="store_true",
                        help="leave the proof of the patch to the equivalence checker: the random check and the "
                        "self-test's check and loop cases still run, and the solver proofs do not")
    parser.add_argument("--proof-rounds", type=int, default=1,
                        help="most builds, each with the counterexamples of the proofs before it")
    parser.add_argument("--attempts", type=int, default=6,
                        help="most builds that bar the matches found wrong by the check or the proof")
    parser.add_argument("--counterexamples", help="JSON file of counterexamples: read at the start if it exists, "
                        "written after each refuted build")
    args = parser.parse_args()
    if bool(args.out) == bool(args.check):
        parser.error("give one of --out and --check")
    return args


def main(args, last=True):
    # Read the three netlists
    netlists = {}
    for label, path in (("base", args.base), ("eco", args.eco), ("routed", args.routed)):
        if label in READ:
            netlists[label] = READ[label]
            continue
        netlist = netlists[label] = READ[label] = Netlist(path, label)
        say(f"{label}: {path}: {len(netlist.cells)} cells, {netlist.count('register')} registers, "
            f"{netlist.count('logic')} logic, {netlist.count('box')} other, {netlist.count('physical')} physical")
    base, eco, routed = netlists["base"], netlists["eco"], netlists["routed"]

    # Compare the next-state functions of base and eco
    signatures = Signatures()
    width = args.match_vectors
    periods = vector_shape(eco)
    say(f"structured vectors repeat with periods {', '.join(map(str, periods[0]))}, and {len(periods[1])} leaves "
        f"fall into {len(set(periods[1].values()))} groups that equality compares join")
    values = leaf_values(args.seed, width, periods)
    ops = Values(width)
    new_registers = sorted(set(eco.registers()) - set(base.registers()))
    gone_registers = sorted(set(base.registers()) - set(eco.registers()))
    new_leaves = {("REG", name, pin) for name in new_registers for pin, _ in eco.registers()[name].outputs()}
    supports = Supports(eco, routed)
    base_sig = Evaluator(base, signatures, lambda key: signatures.leaf(*key))
    eco_sig = Evaluator(eco, signatures, lambda key: signatures.leaf(*key))
    base_values = Evaluator(base, ops, values)
    eco_values = Evaluator(eco, ops, values)
    eco_taint = Evaluator(eco, Taint(), lambda key: key in new_leaves)
    base_points, eco_points = base.endpoints(), eco.endpoints()
    changed = []
    restructured = 0
    for point, net in sorted(eco_points.items()):
        if point not in base_points:
            changed.append(point)
        elif base_sig.value(base_points[point]) != eco_sig.value(net):
            if eco_taint.value(net) or base_values.value(base_points[point]) != eco_values.value(net):
                changed.append(point)
            else:
                restructured += 1
    gone_points = sorted(p for p in set(base_points) - set(eco_points) if p[0] != "D")
    say(f"compared {len(eco_points)} endpoints: {len(changed)} changed, "
        f"{sum(1 for p in changed if p[0] == 'D' and p[1] in new_registers)} of them new registers; "
        f"{restructured} differ in structure only and are equal on {width} vectors")
    untainted = [p for p in changed if not eco_taint.value(eco_points[p])]
    for point in untainted:
        say(f"  changed without reading a new register: {endpoint_text(point)}")
    for name in new_registers:
        say(f"  new register {name}")
    for name in gone_registers:
        say(f"  only in the base netlist: register {name}")
    for point in gone_points:
        say(f"  only in the base netlist: {endpoint_text(point)}")

    # Check that the routed netlist is a layout of the base
    # Its registers must be those of the base, or a base and an eco netlist of another
    # revision would be compared with it.
    routed_only = sorted(set(routed.registers()) - set(base.registers()))
    base_only = sorted(set(base.registers()) - set(routed.registers()))
    if routed_only or base_only:
        for name in routed_only[:4]:
            say(f"  only in the routed netlist: register {name}")
        for name in base_only[:4]:
            say(f"  only in the base netlist: register {name}")
        raise PatchError(f"the routed netlist has {len(routed_only)} registers that the base lacks and lacks "
                         f"{len(base_only)} of the base's, so the two are not of one revision")
    routed_values = Evaluator(routed, ops, values)
    routed_points = routed.endpoints()
    drifted = [p for p in sorted(base_points) if p in routed_points
               and base_values.value(base_points[p]) != routed_values.value(routed_points[p])]
    say(f"routed netlist against the base: {len(drifted)} endpoints differ on {width} vectors and are left out of every check")
    for point in drifted[:4]:
        say(f"  differs: {endpoint_text(point)}")

    # The scan outputs and the like differ by design, and are left out of every comparison
    points = sorted(set(eco_points) - set(drifted))
    if args.check:
        with open(args.check) as handle:
            text = handle.read()
        good = check_patch(eco, routed, text, points, signatures, args.vectors, args.seed + 1, "check")
        if good and args.skip_proof:
            say("proof: not made here, the equivalence checker proves the patched netlist")
        elif good:
            verdict, _, _ = prove(eco, routed, text, points, args.solver, args.proof_budget, "proof",
                                  extra=changed, workers=args.workers)
            good = verdict is True
        if good and args.write_patched:
            # Give a register the eco netlist's name where synthesis named it otherwise
            eco_names = {stem(name): name for name, cell in eco.cells.items() if cell.kind == "register"}
            renamed = {name: eco_names[stem(name)] for name, cell in routed.cells.items()
                       if cell.kind == "register" and eco_names.get(stem(name), name) != name}
            write_patched(routed, text, args.write_patched, renamed)
            say(f"wrote the patched netlist {args.write_patched}, with {len(renamed)} registers under their eco names")
        say("PASS" if good else "FAIL")
        return 0 if good else 1

    escaped = routed.escaped | eco.escaped

    # Find the clock root of a new register by structure
    # The clock mux equals the clock port while test mode is held off, so simulation alone
    # would name the port, which is not the root of the tree.
    routed_sig = Evaluator(routed, signatures, lambda key: signatures.leaf(*key))

    def clock_root(net):
        wanted = eco_sig.value(net)
        roots = [n for n in all_nets(routed) if routed_sig.value(n) == wanted]
        if not roots:
            raise PatchError(f"the clock net {net} of a new register has no match in the routed netlist")
        if net in roots:
            return net
        unbuffered = [n for n in roots if routed.driver.get(n) is None
                      or routed.cells[routed.driver[n][0]].family not in BUFFERS]
        return min(unbuffered or roots)

    def build(barred, barred_eco):
        repairs.clear()

        # Give every routed net its eco function
        # A new register that holds zero reads 1 at its QN
        eco_base = Evaluator(eco, ops, lambda key: (ops.ONE if key[2] == "QN" else 0) if key in new_leaves
                             else values(key))
        targets, retargeted, ambiguous = target_functions(eco_values, eco_base, eco, routed_values, routed, width, barred,
                                                          supports)
        say(f"routed nets whose function changes: {retargeted}; with counterparts that disagree: {ambiguous}")
        level_of = Evaluator(routed, Levels(), lambda key: 0)
        levels = {net: level_of.value(net) for net in all_nets(routed)}
        eco_by_value = {}
        for net in all_nets(eco):
            if lively(eco_values.value(net), width):
                eco_by_value.setdefault(eco_values.value(net), []).append(net)

        # Add the new registers and replace the drivers of the changed nets
        patch = Patch()
        second = leaf_values(args.seed + 2, args.second_vectors, periods)
        second_ops = Values(args.second_vectors)
        eco_second = Evaluator(eco, second_ops, second)
        third = leaf_values(args.seed + 4, args.second_vectors // 2, periods)
        third_ops = Values(args.second_vectors // 2)
        eco_third = Evaluator(eco, third_ops, third)
        builder = Builder(eco, eco_values, routed, targets, levels, patch, width, signatures, supports)
        builder.second = (eco_second, Evaluator(routed, second_ops, second), routed_values)
        builder.barred, builder.barred_eco = barred, barred_eco
        builders = [builder]
        for name in new_registers:
            cell = eco.cells[eco.by_stem[name]]
            pins = [("D", None)]
            for pin, net in cell.outputs():
                builder.realized[net] = [patch.new_net()]
                pins.append((pin, builder.realized[net][0]))
            if "CLK" in cell.pins:
                pins.append(("CLK", clock_root(cell.pins["CLK"])))
            patch.flops.append((cell.name, patch_master(cell.master), pins))
        replace_drivers(routed, targets, levels, builder, patch, eco_by_value, width, args.driver_limit)
        say(f"after the driver replacement: {len(patch.cells)} gates, {len(patch.connections)} reconnected pins, "
            f"{len(patch.removed)} replaced drivers; {builder.matches_by_gate} eco gates found as routed gates, "
            f"{builder.resubstituted} eco nets built from routed nets")

        # Repair the endpoints that still differ, on the patched netlist
        # A third set of vectors checks every match by function and, once all endpoints agree,
        # the whole patch, so that a match that held only by chance is caught here.
        strict = set()
        wanted = {point: eco_values.value(net) for point, net in eco_points.items() if point not in drifted}
        for repair in range(1, 30):
            patched, problems = apply_patch(routed, patch.text([], escaped))
            if problems:
                raise PatchError(f"the patch does not apply: {problems[0]}")
            patched_values = Evaluator(patched, ops, values)
            patched_second = Evaluator(patched, second_ops, second)
            wrong = differing(eco, eco_values, patched, patched_values, set(drifted))
            if not wrong:
                wrong = differing(eco, eco_second, patched, patched_second, set(drifted))
                if not wrong:
                    say(f"repair {repair}: every endpoint agrees with the eco netlist on both sets of vectors")
                    break
                strict.update(wrong)
                say(f"repair {repair}: {len(wrong)} endpoints differ on the second set of vectors, rebuilt from eco logic")
            else:
                say(f"repair {repair}: {len(wrong)} endpoints differ from the eco netlist")
            actual = {net: patched_values.value(net) for net in all_nets(patched)}
            fixer = Builder(eco, eco_values, patched, actual, None, patch, width, signatures, supports)
            fixer.second = (eco_second, patched_second, patched_values)
            fixer.barred, fixer.barred_eco = barred, barred_eco
            builders.append(fixer)
            for name in new_registers:
                for pin, net in eco.cells[eco.by_stem[name]].outputs():
                    fixer.realized[net] = builder.realized[net]

            # Build the new registers' logic first, so that the repairs below can reuse it
            patched_points = patched.endpoints()
            fresh = [point for point in wrong if point not in patched_points]
            if fresh:
                for point in fresh:
                    say(f"repair {repair}: {endpoint_text(point)} copied from eco logic")
                    attach(point, fixer.realize(eco_points[point]), patch, patched, set(new_registers))
                say(f"repair {repair}: {len(patch.cells)} gates, {len(patch.connections)} reconnected pins")
                continue

            # Change one net near each wrong endpoint where that is cheaper than a copy
            wanted_second = {point: eco_second.value(net) for point, net in eco_points.items() if point not in drifted}
            patched_third = Evaluator(patched, third_ops, third)
            wanted_third = {point: eco_third.value(net) for point, net in eco_points.items() if point not in drifted}
            rectifier = Rectifier(eco, [(eco_values, patched_values, wanted), (eco_second, patched_second, wanted_second),
                                        (eco_third, patched_third, wanted_third)], patched, fixer, width)
            touched, repaired, copies = set(), set(), []
            for point in wrong:
                if point in repaired:
                    continue
                if point in strict or point not in patched_points:
                    copies.append(point)
                    continue
                copy_cost = fixer.cost(eco_points[point], 400)
                best = None
                for net in rectifier.candidates(patched_points[point], 4):
                    if net in patched.ports or net.startswith("eco_net_") or net in touched or net in barred_repairs:
                        continue
                    solution = rectifier.solve(net)
                    if solution is None or solution[4] & touched:
                        continue
                    if best is None or solution[0] < best[1][0]:
                        best = (net, solution)
                if best and (copy_cost is None or best[1][0] < copy_cost):
                    reached = rectifier.apply(best[0], best[1], patch)
                    repairs.append((best[0], set(reached)))
                    repaired.update(reached)
                    touched |= best[1][4]
                    say(f"repair {repair}: {endpoint_text(point)} through {best[0]} ({best[1][1]}, cost {best[1][0]}"
                        f" against {'over 400' if copy_cost is None else copy_cost} for a copy), {len(reached)} endpoints reached")

                    # Let the next fixes reuse what a costly one built
                    if best[1][0] > 3:
                        break
                else:
                    copies.append(point)
            if not repaired:
                for point in copies:
                    say(f"repair {repair}: {endpoint_text(point)} copied from eco logic")
                    attach(point, fixer.realize(eco_points[point]), patch, patched, set(new_registers))
            say(f"repair {repair}: {len(patch.cells)} gates, {len(patch.connections)} reconnected pins")
        else:
            raise PatchError("endpoints still differ after 30 repairs")

        return patch, builders, patched

    def describe(patch):
        added = len(patch.cells) + len(patch.flops)
        inverters = sum(1 for _, master, _ in patch.cells if family(master) in ("INV", "CKINVDC"))
        counts = (f"cells added {added} ({len(patch.cells)} gates of which {inverters} inverters, "
                  f"{len(patch.flops)} flops), pins reconnected {len(patch.connections)}, "
                  f"cells removed {len(patch.removed)}")
        families = {}
        for _, master, _ in patch.cells + patch.flops:
            families[family(master)] = families.get(family(master), 0) + 1
        header = [
            "Functional patch of the late change, for the layout ECO script to source",
            "Generated by scripts/eco_patch.py from",
            f"  base synthesized netlist  {args.base} (sha256 {digest(args.base)})",
            f"  eco synthesized netlist   {args.eco} (sha256 {digest(args.eco)})",
            f"  routed base netlist       {args.routed} (sha256 {digest(args.routed)})",
            counts,
            "Names are spelled as the layout database spells them. A new register keeps its eco",
            "name and gets the clock root net of its domain, which the ECO script moves to a leaf.",
        ]
        return counts, families, patch.text(header, escaped)

    # Build, check on fresh vectors, and bar the matches and repairs that a check proved wrong
    barred, barred_eco = set(), set()
    repairs, barred_repairs = [], set()
    proved, text_proved = None, None
    if args.match in ("cut", "hashing"):
        if args.match == "cut":
            # The cuts may be taken from a second synthesis of the eco RTL that keeps the changed
            # signals as nets; the proofs below still compare with the eco netlist
            source = eco
            if args.source:
                source = Netlist(args.source, "source")
                if set(source.registers()) != set(eco.registers()) or set(source.endpoints()) != set(eco_points):
                    raise PatchError(f"the source netlist {args.source} has other registers or endpoints than the "
                                     f"eco netlist")
                say(f"source: {args.source}: {len(source.cells)} cells, the cuts are taken from it")
            patch = cut_patch(source, routed, changed, points, new_registers,
                              lambda name: clock_root(eco.cells[eco.by_stem[name]].pins["CLK"]),
                              args.solver, args.seed, named=re.compile(args.cuts) if args.cuts else None,
                              inner=re.compile(args.inner_cuts) if args.inner_cuts else None,
                              inside=re.compile(args.inside) if args.inside else None, workers=args.workers,
                              trust_open=args.skip_proof)
        else:
            patch = hashed_patch(eco, routed, changed, points, new_registers, clock_root, args.solver, args.most_added)
        patched, problems = apply_patch(routed, patch.text([], escaped))
        if problems:
            raise PatchError(f"the patch does not apply: {problems[0]}")
        patch.removed += dead_cells(routed, patched)
        gone = set(patch.removed)
        patch.connections = [c for c in patch.connections if c[0] not in gone]
        counts, families, text = describe(patch)
        say(f"patch: {counts}, nets added {len(patch.nets)}; up to {chain_depth(patch)} added gates in a row")
        say("added cells by function: " + ", ".join(f"{k} {v}" for k, v in sorted(families.items())))
        added = len(patch.cells) + len(patch.flops)
        if added > args.most_added and not args.cone_synthesis:
            with open(args.out + ".rejected", "w") as handle:
                handle.write(text)
            say(f"FAIL: the patch adds {added} cells, over the limit of {args.most_added} added or resized cells, "
                f"so no patch is written and it is not proved; the rejected one is in {args.out}.rejected")
            return 1
        if added > args.most_added:
            say(f"patch: {added} cells added, over the limit of {args.most_added}; cone synthesis comes first")
        check_seed = args.seed + 11
        good = check_patch(eco, routed, text, points, signatures, args.vectors, check_seed, "check")
    for attempt in range(1, args.attempts + 1 if args.match == "vectors" else 1):
        patch, builders, patched = build(barred, barred_eco)
        patch.removed += dead_cells(routed, patched)
        gone = set(patch.removed)
        patch.connections = [c for c in patch.connections if c[0] not in gone]
        counts, families, text = describe(patch)
        say(f"patch: {counts}, nets added {len(patch.nets)}; "
            f"{sum(b.resubstituted for b in builders)} eco nets built from routed nets; "
            f"up to {chain_depth(patch)} added gates in a row")
        say("added cells by function: " + ", ".join(f"{k} {v}" for k, v in sorted(families.items())))
        check_seed = args.seed + 10 + attempt
        good = check_patch(eco, routed, text, points, signatures, args.vectors, check_seed, "check")
        wrong_nets, wrong_eco = set(), set()
        if not good:
            wrong_nets, wrong_eco = audit(eco, routed, text, builders, args.vectors,
                                          leaf_values(check_seed, args.vectors, vector_shape(eco)))

        # Prove the patch, and audit its matches on the counterexamples where it fails
        if good or not wrong_nets | wrong_eco:
            proved, failing, examples = prove(eco, routed, text, points, args.solver, args.proof_budget, "proof",
                                              extra=set(changed) | set(LAST_MISMATCHES), workers=args.workers)
            if proved is True and good:
                text_proved = text
                break
            if proved is None:
                break
            if not last:
                COUNTEREXAMPLES.extend(examples)
                raise Refuted(f"{len(failing)} endpoints differ on {len(examples)} counterexamples")
            good = False
            LAST_MISMATCHES[:] = failing
            wrong_nets, wrong_eco = audit(eco, routed, text, builders, len(examples), example_values(examples))

        # A one-net repair that reached a wrong endpoint is not tried again
        missed = set(LAST_MISMATCHES)
        wrong_repairs = {net for net, reached in repairs if reached & missed}
        if not wrong_nets and not wrong_eco and not wrong_repairs:
            break
        barred |= wrong_nets
        barred_eco |= wrong_eco
        barred_repairs.update(wrong_repairs)
        say(f"attempt {attempt}: {len(wrong_nets)} nets and {len(wrong_eco)} eco nets are barred from "
            f"matching by simulation, {len(wrong_repairs)} nets from one-net repairs, and the patch is built again")

    # Build the added gates again as one cone, and feed inputs that only meet inverters
    # from their complements
    if good and args.cone_synthesis:
        folder = os.path.join(os.path.dirname(os.path.abspath(args.out)), "cone")
        complements = complement_nets(routed, patch, text)
        views = [(values, width), (leaf_values(args.seed + 2, args.second_vectors, periods), args.second_vectors)]
        flipped = set()
        for round_number in range(1, 5):
            built = resynthesize(patch, args.cone_synthesis, folder, flipped, complements)
            if built is None:
                break
            candidate, inverted = built
            candidate_counts, candidate_families, candidate_text = describe(candidate)
            say(f"cone synthesis {round_number}, {len(flipped)} inputs taken from their complements: {candidate_counts}; "
                f"up to {chain_depth(candidate)} added gates in a row")
            if len(candidate.cells) >= len(patch.cells):
                say(f"cone synthesis {round_number}: no gain, the patch before it is kept")
                break
            if not check_patch(eco, routed, candidate_text, points, signatures, args.vectors, check_seed,
                               f"cone check {round_number}"):
                say(f"cone synthesis {round_number}: the check failed, and the patch before it is kept")
                break
            patch, counts, families, text = candidate, candidate_counts, candidate_families, candidate_text
            flipped = {complements.get(net, net) if net in flipped else net for net in inverted}
            missing = [net for net in flipped if net not in complements]
            if missing:
                found = value_complements(routed, patch, text, missing, views, width, supports)
                say(f"cone synthesis {round_number}: {len(missing)} inputs that meet only inverters have no "
                    f"complement through an inverter; {len(found)} have one by function")
                for net, complement in found.items():
                    complements[net] = complement
                    complements.setdefault(complement, net)
            flipped = {net for net in flipped if net in complements}
            if not flipped:
                break
        say("added cells by function: " + ", ".join(f"{k} {v}" for k, v in sorted(families.items())))

    # Hold the patch to the limit once cone synthesis has had its turn
    added = len(patch.cells) + len(patch.flops)
    if args.match in ("cut", "hashing") and added > args.most_added:
        with open(args.out + ".rejected", "w") as handle:
            handle.write(text)
        say(f"FAIL: the patch adds {added} cells, over the limit of {args.most_added} added or resized cells, "
            f"so no patch is written and it is not proved; the rejected one is in {args.out}.rejected")
        return 1

    # Prove every endpoint that the patch reaches or that the change reaches, and build
    # again from the counterexamples
    # The random check missed real differences before, so its pass is not enough, and the
    # endpoints that it found wrong are proved too, which gives the next build their vectors.
    # A patch that cone synthesis changed is proved again.
    if args.skip_proof:
        say("proof: not made here, the equivalence checker proves the patched netlist before the layout uses it")
        verdict, failing, examples = True, [], []
    elif proved is None or text_proved != text:
        verdict, failing, examples = prove(eco, routed, text, points, args.solver, args.proof_budget, "proof",
                                           extra=set(changed) | set(LAST_MISMATCHES), workers=args.workers)
    else:
        verdict, failing, examples = proved, [], []
    if verdict is False and not last:
        COUNTEREXAMPLES.extend(examples)
        raise Refuted(f"{len(failing)} endpoints differ on {len(examples)} counterexamples")
    if verdict is False:
        say(f"proof: {len(failing)} endpoints differ on {len(examples)} counterexamples in the last build")
        good = False
    elif verdict is None:
        say("proof: undecided, which is not a pass")
        good = False
    elif not good:
        say("proof: the endpoints that the random check found wrong were proved equal, which cannot be")

    if args.self_test:
        # A swap of two nets that only a live window tells apart passes the random check, so
        # the check must fail on one of the first few swaps, and the solver on the first
        bad_text, _ = swap_connection(text)
        for attempt in range(1, 9):
            candidate, where = swap_connection(text, attempt - 1)
            say(f"self-test: swapped the nets of {where}")
            if not check_patch(eco, routed, candidate, points, signatures, args.vectors, check_seed, "self-test"):
                say(f"self-test: the check failed on swap {attempt}, as it must for one of them")
                break
            say(f"self-test: the check passed swap {attempt}")
        else:
            say("self-test: the check passed all 8 swaps")
            good = False
        if args.skip_proof:
            say("self-test: the solver cases are not run, as the proof is left to the equivalence checker")
        else:
            verdict, _, examples = prove(eco, routed, bad_text, points, args.solver, args.proof_budget,
                                         "self-test proof", workers=args.workers)
            if verdict is False and examples:
                say("self-test: the solver refuted the swapped patch with a counterexample, as it must")
            else:
                say("self-test: the solver did not refute the swapped patch")
                good = False

            # See the solver prove the routed netlist equal to the base where the patch reaches
            patched, _ = apply_patch(routed, text)
            reached = [p for p in reached_points(routed, patched, points) if p in base_points]
            verdict, _, _ = prove(base, routed, "", reached, args.solver, args.proof_budget, "self-test base proof",
                                  extra=reached, workers=args.workers)
            if verdict is True:
                say(f"self-test: the solver proved the routed netlist equal to the base at the {len(reached)} "
                    f"endpoints that the patch reaches, as it must")
            else:
                say("self-test: the solver did not prove the routed netlist equal to the base")
                good = False
        looped_text, where = close_loop(text)
        _, problems = apply_patch(routed, looped_text)
        if any("combinational loop" in problem for problem in problems):
            say(f"self-test: a patch with {where} fed from its own output fails on its loop, as it must")
        else:
            say(f"self-test: a patch with {where} fed from its own output was not found to loop")
            good = False
    if not good:
        with open(args.out + ".rejected", "w") as handle:
            handle.write(text)
        say(f"FAIL, no patch written; the rejected one is in {args.out}.rejected")
        return 1

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out + ".tmp", "w") as handle:
        handle.write(text)
    os.replace(args.out + ".tmp", args.out)
    say(f"wrote {args.out}: {counts}")
    say("PASS")
    return 0


READ = {}


def rounds():
    args = arguments()
    if args.counterexamples and os.path.isfile(args.counterexamples):
        with open(args.counterexamples) as handle:
            COUNTEREXAMPLES.extend({tuple(key): bit for key, bit in example} for example in json.load(handle))
        say(f"read {len(COUNTEREXAMPLES)} counterexamples from {args.counterexamples}")
    for build in range(1, args.proof_rounds + 1):
        try:
            return main(args, last=build == args.proof_rounds)
        except Refuted as error:
            say(f"build {build}: the solver refuted the patch, {error}; "
                f"{len(COUNTEREXAMPLES)} counterexamples become vectors of the next build")
            if args.counterexamples:
                with open(args.counterexamples, "w") as handle:
                    json.dump([sorted(example.items()) for example in COUNTEREXAMPLES], handle)
    return 1


if __name__ == "__main__":
    try:
        sys.exit(rounds())
    except PatchError as error:
        say(f"FAIL: {error}")
        sys.exit(1)
