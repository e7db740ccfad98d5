#!/usr/bin/env python3
"""Clock gate tables of the synthesized netlist for the specification.

Whether a flop has a load enable is read from the register record. Synthesis
names every flop after the register cell it inferred, and a kind with an E
in it ($_DFFE_PP0P_) is a register with a load enable. Behind an inferred
gate that enable has become the gate. Anywhere else it must still be in the
netlist as a hold multiplexer, so we check that the flop's Q comes back into
its D within HOLD_LEVELS logic levels and fail where it does not. We don't
decide it from the netlist alone, because a counter's feedback looks the same
as a hold path there.

To count the flops that share an enable, we look for the one net nearest D
that, held at one value, makes D equal Q whatever the other nets at the edge
of that cone do. Each net of the cone is tried in turn over the cone's whole
truth table, and buffers and inverters count as no level. Flops on the same
clock whose nets are the same (past buffers and inverters, and with the same
polarity) share an enable, and so do the flops of an inferred gate on that
clock that opens on it. Where no single net does it, the enable is folded
into the register's next-state logic, as in most counters and state
registers, and we take the bits of that register on that clock as the flops
that share it.
"""

import argparse
import bisect
import re
import sys
from collections import defaultdict, deque

from integration_tables import table


class Failure(Exception):
    pass


def fail(message):
    raise Failure(message)


# Cell library

def _and(*values):
    result = -1
    for value in values:
        result &= value
    return result


def _or(*values):
    result = 0
    for value in values:
        result |= value
    return result


# Output pin, input pins, and the function of truth tables under a mask of ones
LOGIC = {
    "buf": ("X", ("A",), lambda m, a: a),
    "inv": ("Y", ("A",), lambda m, a: ~a & m),
    "and2": ("X", ("A", "B"), lambda m, *x: _and(*x)),
    "and3": ("X", ("A", "B", "C"), lambda m, *x: _and(*x)),
    "and4": ("X", ("A", "B", "C", "D"), lambda m, *x: _and(*x)),
    "or2": ("X", ("A", "B"), lambda m, *x: _or(*x)),
    "or3": ("X", ("A", "B", "C"), lambda m, *x: _or(*x)),
    "or4": ("X", ("A", "B", "C", "D"), lambda m, *x: _or(*x)),
    "nand2": ("Y", ("A", "B"), lambda m, *x: ~_and(*x) & m),
    "nand3": ("Y", ("A", "B", "C"), lambda m, *x: ~_and(*x) & m),
    "nand4": ("Y", ("A", "B", "C", "D"), lambda m, *x: ~_and(*x) & m),
    "nand2b": ("Y", ("A_N", "B"), lambda m, a, b: ~(~a & b) & m),
    "nand3b": ("Y", ("A_N", "B", "C"), lambda m, a, b, c: ~(~a & b & c) & m),
    "nor2": ("Y", ("A", "B"), lambda m, *x: ~_or(*x) & m),
    "nor3": ("Y", ("A", "B", "C"), lambda m, *x: ~_or(*x) & m),
    "nor4": ("Y", ("A", "B", "C", "D"), lambda m, *x: ~_or(*x) & m),
    "nor2b": ("Y", ("A", "B_N"), lambda m, a, b: ~(a | ~b) & m),
    "xor2": ("X", ("A", "B"), lambda m, a, b: a ^ b),
    "xnor2": ("Y", ("A", "B"), lambda m, a, b: ~(a ^ b) & m),
    "a21o": ("X", ("A1", "A2", "B1"), lambda m, a1, a2, b1: (a1 & a2) | b1),
    "a21oi": ("Y", ("A1", "A2", "B1"), lambda m, a1, a2, b1: ~((a1 & a2) | b1) & m),
    "a22oi": ("Y", ("A1", "A2", "B1", "B2"), lambda m, a1, a2, b1, b2: ~((a1 & a2) | (b1 & b2)) & m),
    "a221oi": ("Y", ("A1", "A2", "B1", "B2", "C1"),
               lambda m, a1, a2, b1, b2, c1: ~((a1 & a2) | (b1 & b2) | c1) & m),
    "o21ai": ("Y", ("A1", "A2", "B1"), lambda m, a1, a2, b1: ~((a1 | a2) & b1) & m),
    "mux2": ("X", ("A0", "A1", "S"), lambda m, a0, a1, s: (s & a1) | (~s & a0 & m)),
}
TIES = {"tiehi": ("L_HI", 1), "tielo": ("L_LO", 0)}
FLOP_PINS = {"CLK", "D", "RESET_B", "Q"}
GATE_PINS = {"CLK", "GATE", "SCE", "GCLK"}
MEMORY = re.compile(r"RM_IHPSG13_1P_\w+")
MEMORY_OUTPUTS = {"A_DOUT"}


def cell_kind(cell):
    if MEMORY.fullmatch(cell):
        return "memory", None
    match = re.fullmatch(r"sg13g2_([a-z0-9]+?)_\d+", cell) or re.fullmatch(r"sg13g2_(tiehi|tielo)", cell)
    if not match:
        return None, None
    base = match.group(1)
    if base in LOGIC:
        return "logic", base
    if base in TIES:
        return "tie", base
    if base == "dfrbpq":
        return "flop", base
    if base == "slgcp":
        return "gate", base
    return None, None


# Netlist

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>/\*.*?\*/|//[^\n]*)
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d+\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<symbol>[()\[\]{},;.:=])
""", re.X | re.S)


class Source:
    """Tokens of one file, each with its place for messages."""

    def __init__(self, path):
        self.path = path
        with open(path) as handle:
            text = handle.read()
        self.breaks = [index for index, character in enumerate(text) if character == "\n"]
        self.tokens = []
        position = 0
        while position < len(text):
            match = TOKEN.match(text, position)
            if not match:
                fail(f"{self.where(position)}: can't read {text[position:position + 20]!r}")
            kind = match.lastgroup
            if kind not in ("space", "comment"):
                self.tokens.append((kind, match.group(kind), position))
            position = match.end()
        self.index = 0

    def where(self, position):
        return f"{self.path} line {bisect.bisect_left(self.breaks, position) + 1}"

    def here(self):
        if self.index < len(self.tokens):
            return self.where(self.tokens[self.index][2])
        return f"{self.path} line {len(self.breaks) + 1} (its end)"

    def peek(self):
        if self.index < len(self.tokens):
            return self.tokens[self.index][1]
        return None

    def peek_kind(self):
        if self.index < len(self.tokens):
            return self.tokens[self.index][0]
        return None

    def take(self, expected=None, kind=None):
        if self.index >= len(self.tokens):
            fail(f"{self.here()}: the file ends early")
        token_kind, value, position = self.tokens[self.index]
        if expected is not None and value != expected:
            fail(f"{self.where(position)}: expected {expected!r}, found {value!r}")
        if kind is not None and token_kind not in kind:
            fail(f"{self.where(position)}: expected a {' or '.join(kind)}, found {value!r}")
        self.index += 1
        return value


def plain(name):
    return name[1:] if name.startswith("\\") else name


class Netlist:
    """A flat gate-level netlist: its instances and the driver of each net."""

    def __init__(self, path):
        self.path = path
        self.vectors = {}
        self.ports = {}
        self.instances = {}
        self.lines = {}
        self.driver = {}
        self.read(Source(path))

    def read(self, source):
        source.take("module")
        self.name = plain(source.take(kind=("name", "escaped")))
        source.take("(")
        while source.peek() != ")":
            source.take(kind=("name", "escaped"))
            if source.peek() == ",":
                source.take(",")
        source.take(")")
        source.take(";")
        while True:
            word = source.peek()
            if word is None:
                fail(f"{source.here()}: no endmodule")
            if word == "endmodule":
                source.take()
                break
            if word in ("input", "output", "inout", "wire"):
                self.declaration(source)
            elif word == "assign":
                self.assignment(source)
            elif source.peek_kind() in ("name", "escaped"):
                self.instance(source)
            else:
                fail(f"{source.here()}: unexpected {word!r}")
        if source.peek() is not None:
            fail(f"{source.here()}: a second module, where a flat netlist was expected")
        for port, direction in self.ports.items():
            if direction == "input":
                for bit in self.bits(port):
                    self.drive(bit, ("port", port), source.path)

    def bits(self, name):
        if name in self.vectors:
            high, low = self.vectors[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]

    def declaration(self, source):
        direction = source.take()
        bounds = None
        if source.peek() == "[":
            source.take("[")
            high = int(source.take(kind=("number",)))
            source.take(":")
            low = int(source.take(kind=("number",)))
            source.take("]")
            bounds = (high, low)
        while True:
            name = plain(source.take(kind=("name", "escaped")))
            if bounds:
                self.vectors[name] = bounds
            if direction != "wire":
                self.ports[name] = direction
            if source.peek() == ",":
                source.take(",")
                continue
            source.take(";")
            break

    def expression(self, source):
        """Bits of a connection, most significant first."""
        if source.peek() == "{":
            source.take("{")
            bits = []
            while True:
                bits += self.expression(source)
                if source.peek() == ",":
                    source.take(",")
                    continue
                source.take("}")
                return bits
        kind = source.peek_kind()
        if kind == "number":
            where = source.here()
            text = source.take().replace(" ", "")
            match = re.fullmatch(r"(\d+)'[sS]?[bB]([01_]+)", text)
            if not match:
                fail(f"{where}: can't read the constant {text!r}")
            width = int(match.group(1))
            digits = match.group(2).replace("_", "").zfill(width)
            return [f"'{digit}" for digit in digits[-width:]]
        if kind == "escaped":
            return [plain(source.take())]
        name = source.take(kind=("name",))
        if source.peek() != "[":
            return self.bits(name)
        source.take("[")
        high = int(source.take(kind=("number",)))
        if source.peek() == ":":
            source.take(":")
            low = int(source.take(kind=("number",)))
            source.take("]")
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        source.take("]")
        return [f"{name}[{high}]"]

    def assignment(self, source):
        where = source.here()
        source.take("assign")
        left = self.expression(source)
        source.take("=")
        right = self.expression(source)
        source.take(";")
        if len(left) != len(right):
            fail(f"{where}: an assignment of {len(right)} bits to {len(left)}")
        for target, value in zip(left, right):
            self.drive(target, ("assign", value), where)

    def instance(self, source):
        where = source.here()
        cell = source.take()
        name = plain(source.take(kind=("name", "escaped")))
        kind, base = cell_kind(cell)
        if kind is None:
            fail(f"{where}: unknown cell {cell} ({name})")
        if name in self.instances:
            fail(f"{where}: a second instance named {name}")
        pins = {}
        source.take("(")
        while source.peek() != ")":
            source.take(".")
            pin = source.take(kind=("name",))
            source.take("(")
            pins[pin] = self.expression(source) if source.peek() != ")" else []
            source.take(")")
            if source.peek() == ",":
                source.take(",")
        source.take(")")
        source.take(";")

        # Pins of the cell
        if kind == "logic":
            outputs = {LOGIC[base][0]}
            expected = set(LOGIC[base][1]) | outputs
        elif kind == "tie":
            outputs = {TIES[base][0]}
            expected = outputs
        elif kind == "flop":
            outputs, expected = {"Q"}, FLOP_PINS
        elif kind == "gate":
            outputs, expected = {"GCLK"}, GATE_PINS
        else:
            outputs, expected = MEMORY_OUTPUTS, None
        if expected is not None and set(pins) != expected:
            fail(f"{where}: {cell} {name} has pins {', '.join(sorted(pins))}, "
                 f"where {', '.join(sorted(expected))} were expected")
        for pin, nets in pins.items():
            if expected is not None and len(nets) != 1:
                fail(f"{where}: pin {pin} of {name} takes {len(nets)} bits")
            if pin in outputs:
                for net in nets:
                    self.drive(net, (name, pin), where)
        self.instances[name] = (cell, kind, base, {pin: nets[0] if len(nets) == 1 else nets
                                                    for pin, nets in pins.items()})
        self.lines[name] = where

    def drive(self, net, driver, where):
        if net.startswith("'"):
            fail(f"{where}: a constant is driven")
        if net in self.driver:
            fail(f"{where}: net {net} has a second driver")
        self.driver[net] = driver

    def resolve(self, net):
        """The net that an assignment copies, or the net itself."""
        seen = set()
        while not net.startswith("'") and self.driver.get(net, ("",))[0] == "assign":
            if net in seen:
                fail(f"{self.path}: assignments loop through {net}")
            seen.add(net)
            net = self.driver[net][1]
        return net

    def source(self, net):
        """The cell pin, port or constant behind a net."""
        net = self.resolve(net)
        if net.startswith("'"):
            return ("constant", net[1:])
        return self.driver.get(net, ("undriven", net))

    def through_buffers(self, net):
        """The first net past buffers and inverters, its driver, and whether it is inverted."""
        inverted = False
        while True:
            net = self.resolve(net)
            driver = self.source(net)
            if driver[0] in ("port", "constant", "undriven"):
                return net, driver, inverted
            cell, kind, base, pins = self.instances[driver[0]]
            if kind != "logic" or base not in ("buf", "inv"):
                return net, driver, inverted
            inverted ^= base == "inv"
            net = pins["A"]


# Register record

HEAD = ["source", "fate", "instance", "pin", "polarity", "detail"]
KIND = re.compile(r"\$_(DFF|DFFE|SDFF|SDFFE|SDFFCE|DFFSR|DFFSRE|ALDFF|ALDFFE)_[PN01]+_$")
BEHIND = re.compile(r"behind the clock gate (\S+)")


class Register:
    def __init__(self, source, instance, inverted, gate, enable, where):
        self.source = source
        self.instance = instance
        self.inverted = inverted
        self.gate = gate
        self.enable = enable
        self.where = where


def read_record(path):
    """Kept register bits by instance."""
    registers = {}
    head = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            where = f"{path} line {number}"
            line = line.rstrip("\n")
            if line.startswith("#"):
                if line[1:].split() == HEAD:
                    head = True
                continue
            if not head:
                fail(f"{where}: a register before the head line '# {' '.join(HEAD)}'")
            fields = line.split("\t")
            if len(fields) != len(HEAD):
                fail(f"{where}: {len(fields)} fields where {len(HEAD)} were expected")
            source, fate, instance, pin, polarity, detail = fields
            if fate == "removed":
                if instance != "-":
                    fail(f"{where}: a removed bit with an instance, {instance}")
                continue
            if fate != "kept":
                fail(f"{where}: fate {fate!r}, where only kept and removed are understood")
            if pin != "Q" or polarity not in ("same", "inverted"):
                fail(f"{where}: pin {pin} and polarity {polarity}, where Q and same or inverted were expected")
            kind = KIND.search(instance)
            if not kind:
                fail(f"{where}: can't tell the register kind of {instance}")
            gate = None
            if detail != "-":
                behind = BEHIND.fullmatch(detail)
                if not behind:
                    fail(f"{where}: can't read the detail {detail!r}")
                gate = behind.group(1)
            if instance in registers:
                fail(f"{where}: instance {instance} is on {registers[instance].where} too")
            registers[instance] = Register(source, instance, polarity == "inverted", gate,
                                           kind.group(1).endswith("E"), where)
    if not head:
        fail(f"{path}: no head line '# {' '.join(HEAD)}'")
    return registers


# Names

def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def index_ranges(indices):
    runs = []
    for index in sorted(indices):
        if runs and index == runs[-1][1] + 1:
            runs[-1][1] = index
        else:
            runs.append([index, index])
    return ", ".join(f"{low}..{high}" if high > low else f"{low}" for low, high in runs)


def collapse_bits(tuples):
    """Index text of one register's bits, as [0..4, 7] or [1..7][0..42], one entry a part."""
    if all(not indices for indices in tuples):
        return [""]
    heads = defaultdict(set)
    for indices in tuples:
        if not indices:
            fail(f"a register is named both with and without an index: {sorted(tuples)}")
        heads[indices[0]].add(indices[1:])
    by_rest = defaultdict(set)
    for head, rests in heads.items():
        for rest in collapse_bits(rests):
            by_rest[rest].add(head)
    return sorted((f"[{index_ranges(firsts)}]{rest}" for rest, firsts in by_rest.items()), key=natural)


def register_names(bits):
    """Registers of a set of bit names, with their indices collapsed, in order."""
    registers = defaultdict(set)
    for bit in bits:
        match = re.fullmatch(r"(.*?)((?:\[\d+\])*)", bit)
        registers[match.group(1)].add(tuple(int(index) for index in re.findall(r"\d+", match.group(2))))
    names = []
    for base in sorted(registers, key=natural):
        names += [base + part for part in collapse_bits(registers[base])]
    return names


def scope_of(name):
    base = name.split("[", 1)[0]
    return base.rsplit(".", 1)[0] if "." in base else ""


def short_list(bits, most=3):
    """Registers of a set of bits, at most a few, with a shared hierarchy put before braces."""
    names = register_names(bits)
    more = max(len(names) - most, 0)
    shown = names[:most]
    tail = f" and {more} more" if more else ""
    scopes = {scope_of(name) for name in shown}
    if len(names) > 1 and len(scopes) == 1 and scopes != {""}:
        scope = scopes.pop()
        return f"{scope}.{{{', '.join(name[len(scope) + 1:] for name in shown)}{tail}}}"
    return ", ".join(shown) + tail


def base_of(bit):
    return re.sub(r"(\[\d+\])+$", "", bit)


def unit_of(bit):
    return bit.split(".", 1)[0] if "." in bit else "top level"


# Gates and flops

UNIT_GATE = re.compile(r"u_\w+_clock_gate\.u_cell")
CAPTURE_GATE = re.compile(r"u_\w+\.u_capture_gate\.u_cell")
INFERRED_GATE = re.compile(r"clockgate\$_(\d+)")
MIN_BITS = 8
ENABLE_LEVELS = 3
HOLD_LEVELS = 4
HOLD_LEAVES = 16

NO_ENABLE = "no load enable"
SMALL_SET = f"fewer than {MIN_BITS} flops share its enable"
LARGE_SET = f"{MIN_BITS} or more flops share its enable"
CAPTURE = "memory capture"
WRAPPER = "wrapper gate"
REASONS = [NO_ENABLE, SMALL_SET, LARGE_SET, CAPTURE, WRAPPER]


class Gate:
    def __init__(self, instance, kind):
        self.instance = instance
        self.kind = kind
        match = INFERRED_GATE.fullmatch(instance)
        self.number = int(match.group(1)) if match else 0
        self.label = instance if match else instance[:-len(".u_cell")]
        self.flops = []
        self.children = []
        self.parent = None
        self.enable = None
        self.key = None
        self.from_register = False
        self.unit = None


def clock_label(clock):
    return clock.label if isinstance(clock, Gate) else clock


class Design:
    def __init__(self, netlist, registers):
        self.netlist = netlist
        self.registers = registers
        self.gates = {}
        self.clock = {}
        self.link()

    def clock_source(self, instance):
        """The gate or clock port that clocks an instance."""
        netlist = self.netlist
        net, driver, inverted = netlist.through_buffers(netlist.instances[instance][3]["CLK"])
        where = netlist.lines[instance]
        if inverted:
            fail(f"{where}: {instance} is clocked on the falling edge, through {net}")
        if driver[0] == "port":
            return driver[1]
        if driver[0] in ("constant", "undriven"):
            fail(f"{where}: the clock of {instance} is {driver[0]} ({net})")
        if netlist.instances[driver[0]][1] != "gate" or driver[1] != "GCLK":
            fail(f"{where}: the clock of {instance} comes from {driver[0]} pin {driver[1]}, not a gate or a port")
        return self.gates[driver[0]]

    def link(self):
        netlist = self.netlist

        # Gates and their tree
        for instance, (cell, kind, base, pins) in netlist.instances.items():
            if kind != "gate":
                continue
            for pattern, gate_kind in ((UNIT_GATE, "unit"), (CAPTURE_GATE, "capture"), (INFERRED_GATE, "inferred")):
                if pattern.fullmatch(instance):
                    self.gates[instance] = Gate(instance, gate_kind)
                    break
            else:
                fail(f"{netlist.lines[instance]}: clock gate {instance} is neither a unit gate, "
                     f"a memory capture gate nor one that synthesis inferred")
        for gate in self.gates.values():
            gate.parent = self.clock_source(gate.instance)
            if isinstance(gate.parent, Gate):
                gate.parent.children.append(gate)
            enable = netlist.instances[gate.instance][3]["GATE"]
            gate.enable = self.describe(enable)
            gate.key = self.enable_key(enable, 1)
            driver = netlist.through_buffers(enable)[1]
            gate.from_register = driver[0] in netlist.instances and netlist.instances[driver[0]][1] == "flop"

        # Flops against the record
        flops = {instance for instance, entry in netlist.instances.items() if entry[1] == "flop"}
        for instance in sorted(set(self.registers) - flops):
            fail(f"{self.registers[instance].where}: {instance} is not a flop of the netlist")
        for instance in sorted(flops - set(self.registers)):
            fail(f"{netlist.lines[instance]}: flop {instance} is not in the register record")
        for instance in sorted(flops):
            register = self.registers[instance]
            if register.gate is not None and register.gate not in self.gates:
                fail(f"{register.where}: clock gate {register.gate} is not in the netlist")
            source = self.clock_source(instance)
            found = source.instance if isinstance(source, Gate) else None
            if found != register.gate:
                fail(f"{register.where}: the record puts {register.source} behind "
                     f"{register.gate or 'no gate'}, the netlist behind {found or source}")
            self.clock[instance] = source
            if isinstance(source, Gate):
                source.flops.append(instance)
                if source.kind == "inferred" and not register.enable:
                    fail(f"{register.where}: {register.source} has no load enable in the record "
                         f"but sits behind the inferred gate {source.label}")

        # Unit of each inferred gate
        for gate in self.gates.values():
            if gate.kind != "inferred":
                continue
            if not gate.flops:
                fail(f"{netlist.lines[gate.instance]}: inferred gate {gate.label} clocks no flop")
            if gate.children:
                fail(f"{netlist.lines[gate.instance]}: inferred gate {gate.label} clocks other gates")
            units = defaultdict(int)
            for instance in gate.flops:
                units[unit_of(self.registers[instance].source)] += 1
            gate.unit = min(units, key=lambda unit: (-units[unit], unit))

    # Enables

    def enable_key(self, net, value):
        """The net behind buffers and inverters, and its value when the given net has the given one."""
        root, driver, inverted = self.netlist.through_buffers(net)
        return root, value ^ inverted

    def describe(self, net, value=1):
        """Text for an enable that is on at a value of a net: the register that drives it,
        else the registers of its fan-in."""
        netlist = self.netlist
        root, driver, inverted = netlist.through_buffers(net)
        inverted ^= not value
        if driver[0] == "port":
            return ("not " if inverted else "") + root
        if driver[0] == "constant":
            return f"tied to {int(driver[1]) ^ inverted}"
        if driver[0] == "undriven":
            fail(f"{netlist.path}: enable net {root} has no driver")
        cell, kind, base, pins = netlist.instances[driver[0]]
        if kind == "tie":
            return f"tied to {TIES[base][1] ^ inverted}"
        if kind == "flop":
            register = self.registers[driver[0]]
            return ("not " if inverted ^ register.inverted else "") + register.source
        if kind != "logic":
            fail(f"{netlist.lines[driver[0]]}: enable net {root} comes from {cell} {driver[0]}")
        levels = ENABLE_LEVELS
        while True:
            sources = self.cone_sources(root, levels)
            if sources:
                return "logic of " + short_list(sources)
            if levels >= 4 * ENABLE_LEVELS:
                fail(f"{netlist.lines[driver[0]]}: no register or port within {levels} levels "
                     f"of the enable net {root}")
            levels += ENABLE_LEVELS

    def cone_sources(self, net, levels):
        """Registers, ports and memory outputs in the fan-in of a net, to a number of logic levels."""
        netlist = self.netlist
        found = set()
        seen = set()
        stack = [(net, 0)]
        while stack:
            net, level = stack.pop()
            if (net, level) in seen:
                continue
            seen.add((net, level))
            driver = netlist.source(net)
            if driver[0] == "port":
                found.add(netlist.resolve(net))
                continue
            if driver[0] == "constant":
                continue
            if driver[0] == "undriven":
                fail(f"{netlist.path}: net {net} in the fan-in of an enable has no driver")
            cell, kind, base, pins = netlist.instances[driver[0]]
            if kind == "flop":
                found.add(self.registers[driver[0]].source)
            elif kind == "memory":
                found.add(f"{driver[0]}.{driver[1]}")
            elif kind == "logic":
                step = 0 if base in ("buf", "inv") else 1
                if level + step <= levels:
                    stack += [(pins[pin], level + step) for pin in LOGIC[base][1]]
        return found

    # Hold multiplexers

    def hold_cone(self, net, levels):
        """The fan-in of a net to a number of logic levels: its cell outputs, inputs first, the nets
        at its edge, the kind of each net and its level."""
        netlist = self.netlist
        level = {net: 0}
        queue = deque([net])
        while queue:
            current = queue.popleft()
            driver = netlist.source(current)
            if driver[0] not in netlist.instances or level[current] >= levels:
                continue
            cell, kind, base, pins = netlist.instances[driver[0]]
            if kind != "logic":
                continue
            step = 0 if base in ("buf", "inv") else 1
            for pin in LOGIC[base][1]:
                other = pins[pin]
                if level[current] + step < level.get(other, levels + 1):
                    level[other] = level[current] + step
                    if step:
                        queue.append(other)
                    else:
                        queue.appendleft(other)

        order = []
        leaves = []
        kinds = {}

        def visit(net):
            if net in kinds:
                return
            driver = netlist.source(net)
            if driver[0] == "constant":
                kinds[net] = ("tie", int(driver[1]))
                order.append(net)
                return
            if driver[0] in ("port", "undriven"):
                kinds[net] = ("leaf",)
                leaves.append(net)
                return
            cell, kind, base, pins = netlist.instances[driver[0]]
            if kind == "tie":
                kinds[net] = ("tie", TIES[base][1])
                order.append(net)
                return
            if kind != "logic" or level[net] >= levels:
                kinds[net] = ("leaf",)
                leaves.append(net)
                return
            kinds[net] = ("cell", driver[0])
            for pin in LOGIC[base][1]:
                visit(pins[pin])
            order.append(net)

        visit(net)
        return order, leaves, kinds, level

    def simulate(self, order, leaves, kinds, held):
        """Truth tables of every net of a cone over the nets at its edge, with one net held."""
        size = 1 << len(leaves)
        mask = (1 << size) - 1
        values = {}
        for position, leaf in enumerate(leaves):
            block = 1 << position
            table = ((1 << block) - 1) << block
            length = 2 * block
            while length < size:
                table |= table << length
                length *= 2
            values[leaf] = table & mask
        held_net, held_value = held
        if held_net in values:
            values[held_net] = mask if held_value else 0
        for net in order:
            kind = kinds[net]
            if net == held_net:
                values[net] = mask if held_value else 0
            elif kind[0] == "tie":
                values[net] = mask if kind[1] else 0
            else:
                cell, _, base, pins = self.netlist.instances[kind[1]]
                values[net] = LOGIC[base][2](mask, *[values[pins[pin]] for pin in LOGIC[base][1]])
        return values

    def hold_select(self, instance):
        """The net nearest D and the value of it that makes D equal Q, or None where no one net does."""
        pins = self.netlist.instances[instance][3]
        q, d = pins["Q"], pins["D"]
        for levels in range(1, HOLD_LEVELS + 1):
            order, leaves, kinds, level = self.hold_cone(d, levels)
            if len(leaves) > HOLD_LEAVES:
                return None
            if q not in leaves:
                continue
            for net in sorted(order + leaves, key=lambda net: (level[net], natural(net))):
                if net in (q, d) or kinds[net][0] == "tie":
                    continue
                for value in (0, 1):
                    values = self.simulate(order, leaves, kinds, (net, value))
                    if values[d] == values[q]:
                        return net, value
        return None

    def reaches(self, instance, levels):
        pins = self.netlist.instances[instance][3]
        return pins["Q"] in self.hold_cone(pins["D"], levels)[1]

    # Flops left ungated

    def ungated(self):
        """Reason and enable text of every flop that no inferred gate clocks."""
        flops = {}
        groups = defaultdict(list)
        for instance, clock in self.clock.items():
            if isinstance(clock, Gate) and clock.kind == "inferred":
                continue
            register = self.registers[instance]
            gate = clock if isinstance(clock, Gate) else None
            if not register.enable:
                if gate and gate.kind == "capture":
                    flops[instance] = (CAPTURE, gate.enable)
                else:
                    flops[instance] = (NO_ENABLE, "-")
                continue
            if not self.reaches(instance, HOLD_LEVELS):
                fail(f"{register.where}: the record gives {register.source} a load enable, "
                     f"but its Q is not within {HOLD_LEVELS} logic levels of its D")
            select = self.hold_select(instance)
            if select is None:
                flops[instance] = (None, "in its next-state logic")
                groups[(clock, "register", base_of(register.source))].append(instance)
                continue
            net, hold = select
            key = self.enable_key(net, 1 - hold)
            if gate and key == gate.key:
                flops[instance] = (CAPTURE if gate.kind == "capture" else WRAPPER, gate.enable)
                continue
            flops[instance] = (None, self.describe(net, 1 - hold))
            groups[(clock, "net", key)].append(instance)

        # Flops on one enable, with those of inferred gates that open on it
        for (clock, kind, key), members in groups.items():
            sharing = len(members)
            if kind == "net":
                sharing += sum(len(gate.flops) for gate in self.gates.values()
                               if gate.kind == "inferred" and gate.parent is clock and gate.key == key)
            for instance in members:
                flops[instance] = (SMALL_SET if sharing < MIN_BITS else LARGE_SET, flops[instance][1])
        return flops


# Tables

def part(name, text):
    return f".. gates-{name}-start\n\n{text}\n.. gates-{name}-end\n"


def percent(count, whole):
    return f"{100.0 * count / whole:.1f}%" if whole else "0.0%"


def tables(design):
    registers = design.registers
    inferred = [gate for gate in design.gates.values() if gate.kind == "inferred"]
    wrappers = sorted((gate for gate in design.gates.values() if gate.kind != "inferred"),
                      key=lambda gate: (gate.kind != "unit", natural(gate.label)))
    ungated = design.ungated()
    gated = len(design.clock) - len(ungated)

    def bits(instances):
        return [registers[instance].source for instance in instances]

    # Wrapper gates
    rows = []
    for gate in wrappers:
        below = [instance for child in gate.children for instance in child.flops]
        if gate.kind == "capture":
            clocks = short_list(bits(gate.flops))
        else:
            clocks = ", ".join(sorted({unit_of(bit) for bit in bits(gate.flops + below)}, key=natural))
        rows.append([gate.label, clocks, gate.enable, len(gate.children), len(gate.flops) + len(below), len(below)])
    wrapper_table = table(["gate", "clocks", "enable", "inferred gates below", "flops",
                           "behind inferred gates"], rows)

    # Inferred gates by unit
    rows = []
    for gate in sorted(inferred, key=lambda gate: (natural(gate.unit), natural(register_names(bits(gate.flops))[0]),
                                                   gate.number)):
        parent = gate.parent.label if isinstance(gate.parent, Gate) else "none"
        rows.append([gate.unit, gate.label, parent, len(gate.flops), short_list(bits(gate.flops)), gate.enable])
    inferred_table = table(["unit", "gate", "parent", "flops", "registers", "enable"], rows)

    units = defaultdict(lambda: [0, 0, 0])
    for gate in inferred:
        units[gate.unit][0] += 1
    for instance in design.clock:
        units[unit_of(registers[instance].source)][2 if instance in ungated else 1] += 1
    rows = [[unit] + counts for unit, counts in sorted(units.items(), key=lambda item: natural(item[0]))]
    rows.append(["total", len(inferred), gated, len(ungated)])
    unit_table = table(["unit", "gates", "flops gated", "flops not gated"], rows)

    # Registers left ungated
    groups = defaultdict(list)
    for instance, (reason, enable) in ungated.items():
        source = registers[instance].source
        groups[(base_of(source), clock_label(design.clock[instance]), reason, enable)].append(source)
    rows = [[", ".join(register_names(sources)), len(sources), clock, reason, enable]
            for (base, clock, reason, enable), sources in groups.items()]
    rows.sort(key=lambda row: (-row[1], natural(row[0]), row[3]))
    ungated_table = table(["register", "flops", "clock", "reason", "enable"], rows)

    totals = {reason: [set(), 0] for reason in REASONS}
    for (base, clock, reason, enable), sources in groups.items():
        totals[reason][0].add(base)
        totals[reason][1] += len(sources)
    rows = [[reason, len(totals[reason][0]), totals[reason][1]] for reason in REASONS]
    rows.append(["total", sum(len(totals[reason][0]) for reason in REASONS), len(ungated)])
    reason_table = table(["reason", "registers", "flops"], rows)

    # Figures for the text
    flops = {reason: totals[reason][1] for reason in REASONS}
    values = {
        "gates_total": len(design.gates),
        "gates_inferred": len(inferred),
        "gates_wrapper": len(wrappers),
        "gates_unit": sum(1 for gate in wrappers if gate.kind == "unit"),
        "gates_capture": sum(1 for gate in wrappers if gate.kind == "capture"),
        "gates_inferred_enables": len({(clock_label(gate.parent), gate.key) for gate in inferred}),
        "gates_inferred_register_enable": sum(1 for gate in inferred if gate.from_register),
        "gates_inferred_under_min": sum(1 for gate in inferred if len(gate.flops) < MIN_BITS),
        "gates_inferred_ungated_clock": sum(1 for gate in inferred if not isinstance(gate.parent, Gate)),
        "gates_min_bits": MIN_BITS,
        "gates_units": sum(1 for counts in units.values() if counts[0]),
        "gates_flops": len(design.clock),
        "gates_flops_gated": gated,
        "gates_flops_gated_share": percent(gated, len(design.clock)),
        "gates_flops_ungated": len(ungated),
        "gates_ungated_no_enable": flops[NO_ENABLE],
        "gates_ungated_small_set": flops[SMALL_SET],
        "gates_ungated_large_set": flops[LARGE_SET],
        "gates_ungated_capture": flops[CAPTURE],
        "gates_ungated_wrapper": flops[WRAPPER],
    }
    value_lines = "".join(f".. |{name}| replace:: {value}\n" for name, value in sorted(values.items()))

    text = "\n".join([
        part("values", value_lines),
        part("wrapper", wrapper_table),
        part("units", unit_table),
        part("inferred", inferred_table),
        part("ungated", ungated_table),
        part("reasons", reason_table),
    ])
    summary = (f"clock gates: {len(inferred)} inferred, {len(wrappers)} in the RTL; "
               f"flops: {gated} gated, {len(ungated)} not ("
               + ", ".join(f"{reason} {flops[reason]}" for reason in REASONS) + ")")
    return text, summary


def command_line(arguments, flow):
    flow = flow.rstrip("/") if flow else None
    words = ["python3", "scripts/clock_gate_tables.py"]
    for word in arguments:
        if flow and (word == flow or word.startswith(flow + "/")):
            word = "$(FLOW)" + word[len(flow):]
        words.append(f"'{word}'" if re.search(r"[^\w/.,=+$()-]", word) else word)
    return " ".join(words)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist", help="synthesized netlist (demod.v)")
    parser.add_argument("record", help="synthesis's register record (registers.tsv)")
    parser.add_argument("out", help="reStructuredText file to write")
    parser.add_argument("--flow", help="flow folder, written as $(FLOW) in the file's first line")
    options = parser.parse_args()
    try:
        text, summary = tables(Design(Netlist(options.netlist), read_record(options.record)))
    except (Failure, OSError, UnicodeDecodeError) as error:
        sys.exit(f"clock_gate_tables: FAIL, {error}")
    heading = (f".. Generated by {command_line(sys.argv[1:], options.flow)} (make gate-tables) "
               f"from the synthesized netlist and the register record; do not edit.\n\n")
    with open(options.out, "w") as out:
        out.write(heading + text)
    print(summary)


if __name__ == "__main__":
    main()
