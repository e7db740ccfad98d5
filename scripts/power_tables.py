#!/usr/bin/env python3
"""Power tables of a sign-off run for the specification's section on power."""

import argparse
import json
import os
import re
import sys
from collections import Counter, defaultdict

from integration_tables import table


class Failure(Exception):
    pass


def fail(message):
    raise Failure(message)


def opened(folder, name):
    path = os.path.join(folder, name)
    if not os.path.isfile(path):
        fail(f"missing file {path}")
    return open(path)


# Liberty

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|\n|[{}();:,]|[^\s{}();:,"]+')


def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\\\r?\n", " ", text)
    return LIBERTY_TOKEN.findall(text)


def liberty_groups(tokens):
    """Nested (kind, arguments, attributes, children) tuples of a Liberty file."""
    position = 0

    def skip():
        nonlocal position
        while position < len(tokens) and tokens[position] == "\n":
            position += 1

    def arguments():
        nonlocal position
        values = [""]
        position += 1
        while tokens[position] != ")":
            if tokens[position] == ",":
                values.append("")
            elif tokens[position] != "\n":
                values[-1] += tokens[position].strip('"')
            position += 1
        position += 1
        skip()
        return [value for value in values if value]

    def group(kind, values):
        nonlocal position
        attributes, children = {}, []
        while True:
            skip()
            if position >= len(tokens):
                fail(f"Liberty group {kind} ({values}) is not closed")
            name = tokens[position]
            position += 1
            if name == "}":
                return (kind, values, attributes, children)
            skip()
            if tokens[position] == ":":
                value = []
                position += 1
                while tokens[position] not in (";", "}", "\n"):
                    value.append(tokens[position])
                    position += 1
                if tokens[position] == ";":
                    position += 1
                attributes[name] = " ".join(value).strip('"')
            elif tokens[position] == "(":
                found = arguments()
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    children.append(group(name, found))
                else:
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
                    attributes.setdefault(name, found)
            else:
                fail(f"unexpected Liberty token {tokens[position]!r} after {name}")

    tops = []
    skip()
    while position < len(tokens):
        name = tokens[position]
        position += 1
        skip()
        if tokens[position] != "(":
            fail(f"unexpected Liberty token {name!r} at the top level")
        found = arguments()
        if tokens[position] != "{":
            fail(f"Liberty group {name} has no body")
        position += 1
        tops.append(group(name, found))
        skip()
    return tops


def expand_bus(names):
    expanded = []
    for name in names:
        match = re.fullmatch(r"(.*)\[(\d+):(\d+)\]", name)
        if match:
            low, high = sorted((int(match.group(2)), int(match.group(3))))
            expanded += [f"{match.group(1)}[{bit}]" for bit in range(low, high + 1)]
        else:
            expanded.append(name)
    return expanded


def numbers(text):
    return [float(word) for word in re.split(r"[,\s]+", " ".join(text) if isinstance(text, list) else text) if word]


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = {}
        self.outputs = {}
        self.capacitance = {}
        self.flop = False
        self.latch = False
        self.clock_gate = False
        self.macro = False
        self.clock_pins = set()
        self.clock_power = {}


def read_liberty(path, macro=False):
    if not os.path.isfile(path):
        fail(f"missing Liberty {path}")
    with open(path) as source:
        try:
            tops = liberty_groups(liberty_tokens(source.read()))
        except IndexError:
            fail(f"{path} ends inside a group")
    cells = {}
    for library in tops:
        for cell_group in library[3]:
            if cell_group[0] != "cell":
                continue
            cell = Cell(cell_group[1][0])
            cell.macro = macro
            cell.clock_gate = "clock_gating_integrated_cell" in cell_group[2]
            pins = []
            for child in cell_group[3]:
                if child[0] == "ff":
                    cell.flop = True
                elif child[0] == "latch":
                    cell.latch = True
                elif child[0] == "pin":
                    pins.append(child)
                elif child[0] == "bus":
                    direction = child[2].get("direction")
                    for sub in child[3]:
                        if sub[0] == "pin":
                            sub[2].setdefault("direction", direction)
                            pins.append(sub)
            for kind, arguments, attributes, children in pins:
                for name in expand_bus(arguments):
                    direction = attributes.get("direction", "").strip('"')
                    if direction == "output":
                        cell.outputs[name] = attributes.get("function")
                    elif direction == "input":
                        cell.inputs[name] = attributes.get("function")
                        cell.capacitance[name] = float(attributes.get("capacitance", "0"))
                    if attributes.get("clock") == "true":
                        cell.clock_pins.add(name)
                    if attributes.get("clock") == "true" and (cell.flop or cell.latch or cell.macro):
                        for power in children:
                            if power[0] != "internal_power":
                                continue
                            tables = {}
                            for table in power[3]:
                                if table[0] in ("rise_power", "fall_power"):
                                    values = numbers(table[2]["values"])
                                    index = numbers(table[2]["index_1"]) if "index_1" in table[2] else [0.0]
                                    tables[table[0]] = (index, values)
                            cell.clock_power.setdefault(name, []).append((power[2].get("when"), tables))
            cells[cell.name] = cell
    return cells


# Cell functions

FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z_0-9]*|[01]|[!'*&+|^()])")


def compile_function(text):
    """A Liberty function as f(values, ones) on truth tables kept as integers."""
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match:
            fail(f"unparsed cell function {text!r}")
        tokens.append(match.group(1))
        position = match.end()
        while position < len(text) and text[position].isspace():
            position += 1
    index = 0

    def primary():
        nonlocal index
        token = tokens[index]
        index += 1
        if token == "!":
            inner = primary()
            term = lambda values, ones: ones ^ inner(values, ones)
        elif token == "(":
            term = disjunction()
            if tokens[index] != ")":
                fail(f"unbalanced cell function {text!r}")
            index += 1
        elif token == "0":
            term = lambda values, ones: 0
        elif token == "1":
            term = lambda values, ones: ones
        elif re.fullmatch(r"[A-Za-z_]\w*", token):
            term = lambda values, ones, token=token: values[token]
        else:
            fail(f"unexpected {token!r} in cell function {text!r}")
        while index < len(tokens) and tokens[index] == "'":
            index += 1
            inner_term = term
            term = lambda values, ones, inner_term=inner_term: ones ^ inner_term(values, ones)
        return term

    def conjunction():
        nonlocal index
        terms = [primary()]
        while index < len(tokens) and tokens[index] not in ("+", "|", "^", ")"):
            if tokens[index] in ("*", "&"):
                index += 1
            terms.append(primary())
        if len(terms) == 1:
            return terms[0]

        def product(values, ones):
            result = ones
            for term in terms:
                result &= term(values, ones)
            return result
        return product

    def exclusive():
        nonlocal index
        term = conjunction()
        while index < len(tokens) and tokens[index] == "^":
            index += 1
            left, right = term, conjunction()
            term = lambda values, ones, left=left, right=right: left(values, ones) ^ right(values, ones)
        return term

    def disjunction():
        nonlocal index
        term = exclusive()
        while index < len(tokens) and tokens[index] in ("+", "|"):
            index += 1
            left, right = term, exclusive()
            term = lambda values, ones, left=left, right=right: left(values, ones) | right(values, ones)
        return term

    result = disjunction()
    if index != len(tokens):
        fail(f"unparsed cell function {text!r}")
    return result


def duty_of(expression, duties):
    """Probability that a Liberty condition holds, its pins taken as independent."""
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
    table = compile_function(expression)
    probability = 0.0
    for pattern in range(1 << len(names)):
        values = {name: (pattern >> bit) & 1 for bit, name in enumerate(names)}
        if table(values, 1):
            weight = 1.0
            for name in names:
                weight *= duties[name] if values[name] else 1.0 - duties[name]
            probability += weight
    return probability


# Netlist

class Instance:
    __slots__ = ("name", "cell", "pins")

    def __init__(self, name, cell, pins):
        self.name = name
        self.cell = cell
        self.pins = pins


def plain(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


def read_netlist(path, cells):
    """Instances and the driver and loads of every net of a flat Verilog netlist."""
    if not os.path.isfile(path):
        fail(f"missing file {path}")
    with open(path) as source:
        text = source.read()
    text = re.sub(r"//[^\n]*", "", text)
    header = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\);", text, re.S)
    if not header or "endmodule" not in text:
        fail(f"{path}: no module header or no endmodule")
    body = text[header.end():text.rindex("endmodule")]
    inputs, outputs = set(), set()
    instances = {}
    statement = re.compile(r"(\\\S+\s|[^\s;]+)\s*(.*?);", re.S)
    for match in statement.finditer(body):
        keyword = match.group(1).strip()
        rest = match.group(2)
        if keyword in ("input", "output", "inout", "wire"):
            declared = re.match(r"(\[(\d+):(\d+)\])?\s*(.*)$", rest.strip(), re.S)
            for name in re.split(r"\s*,\s*", declared.group(4).strip()):
                name = plain(name)
                if declared.group(1):
                    low, high = sorted((int(declared.group(2)), int(declared.group(3))))
                    bits = [f"{name}[{bit}]" for bit in range(low, high + 1)]
                else:
                    bits = [name]
                if keyword == "input":
                    inputs.update(bits)
                elif keyword == "output":
                    outputs.update(bits)
                elif keyword == "inout":
                    fail(f"{path}: inout port {name}")
            continue
        if keyword == "assign":
            fail(f"{path}: assign statement {rest.strip()[:80]}")
        cell = keyword
        named = re.match(r"(\\\S+\s|\S+)\s*\((.*)\)\s*$", rest, re.S)
        if not named:
            fail(f"{path}: unparsed statement {match.group(0)[:120]!r}")
        name = plain(named.group(1))
        if cell not in cells:
            fail(f"{path}: instance {name} of cell {cell}, which no Liberty holds")
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\{.*?\}|\\\S+\s|[^()\s]*)\s*\)", named.group(2), re.S):
            connected = pin.group(2)
            if connected.startswith("{"):
                parts = [plain(part) for part in re.split(r",", connected[1:-1])]
                for offset, net in enumerate(parts):
                    pins[f"{pin.group(1)}[{len(parts) - 1 - offset}]"] = net
            elif connected:
                pins[pin.group(1)] = plain(connected)
        instances[name] = Instance(name, cells[cell], pins)
    drivers, loads = {}, defaultdict(list)
    for port in inputs:
        drivers[port] = (None, port)
    for port in outputs:
        loads[port].append((None, port))
    for instance in instances.values():
        for pin, net in instance.pins.items():
            if pin in instance.cell.outputs:
                if net in drivers:
                    fail(f"{path}: net {net} has two drivers")
                drivers[net] = (instance, pin)
            elif pin in instance.cell.inputs:
                loads[net].append((instance, pin))
            else:
                fail(f"{path}: pin {pin} of {instance.name} is not in the Liberty of {instance.cell.name}")
    return instances, drivers, loads, inputs, outputs


# Sign-off outputs

def read_activity(folder):
    """Toggles a second and share of time high of every pin and port."""
    activity = {}
    line_pattern = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    applying = False
    with opened(folder, "activity/activity.tcl") as source:
        for number, line in enumerate(source, 1):
            line = line.rstrip("\n")
            match = line_pattern.match(line)
            if match and not applying:
                key = re.sub(r"\\(.)", r"\1", match.group(1))
                try:
                    activity[key] = (float(match.group(2)), float(match.group(3)))
                except ValueError:
                    fail(f"activity/activity.tcl:{number}: unparsed figures in {line!r}")
            elif line.startswith("foreach ") and "::so::activity" not in line and not applying:
                applying = True
            elif applying and (line.startswith(" ") or line == "}"):
                continue
            else:
                fail(f"activity/activity.tcl:{number}: unparsed line {line[:100]!r}")
    if not activity:
        fail("activity/activity.tcl holds no activity")
    return activity


def read_power(folder):
    columns = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
    power = {}
    with opened(folder, "power/instances.tsv") as source:
        heading = source.readline().rstrip("\n").split("\t")
        if heading != columns:
            fail(f"power/instances.tsv: unexpected heading {heading}")
        for number, line in enumerate(source, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(columns):
                fail(f"power/instances.tsv:{number}: unparsed line {line.strip()[:100]!r}")
            try:
                internal, switching, leakage, total = (float(field) for field in fields[2:])
            except ValueError:
                fail(f"power/instances.tsv:{number}: unparsed figures {line.strip()[:100]!r}")
            if fields[0] in power:
                fail(f"power/instances.tsv:{number}: {fields[0]} is listed twice")
            power[fields[0]] = (fields[1], internal, switching, leakage, total)
    if not power:
        fail("power/instances.tsv holds no instance")
    return power


def read_groups(folder):
    clock, sequential = set(), set()
    finished = False
    with opened(folder, "power/clocks.log") as source:
        for number, line in enumerate(source, 1):
            words = line.split()
            if words[:2] == ["GROUP", "clock"] and len(words) == 3:
                clock.add(words[2])
            elif words[:2] == ["GROUP", "sequential"] and len(words) == 3:
                sequential.add(words[2])
            elif words[:1] == ["CLOCK"] and len(words) == 4:
                continue
            elif line.strip() == "SCRIPT FINISHED":
                finished = True
            else:
                fail(f"power/clocks.log:{number}: unparsed line {line.strip()[:100]!r}")
    if not finished:
        fail("power/clocks.log did not finish")
    if not clock or not sequential:
        fail("power/clocks.log lists no clock or no sequential instance")
    return clock, sequential


def liberty_paths(folder):
    with opened(folder, "power/power.tcl") as source:
        text = source.read()
    match = re.search(r"set ::so::libs \[list (.*?)\]\n", text)
    if not match:
        fail("power/power.tcl names no Liberty")
    return re.findall(r'"([^"]+)"', match.group(1))


# Logic cones

class Logic:
    """Functions of the netlist's gates, with buffers and inverters seen through."""

    def __init__(self, instances, drivers):
        self.drivers = drivers
        self.functions = {}
        self.roots = {}
        for instance in instances.values():
            cell = instance.cell
            if cell.name in self.functions or cell.flop or cell.latch or cell.macro or cell.clock_gate:
                continue
            if len(cell.outputs) == 1:
                text = next(iter(cell.outputs.values()))
                if text:
                    self.functions[cell.name] = (compile_function(text), text.replace(" ", ""))

    def gate(self, net):
        driver = self.drivers.get(net)
        if driver is None or driver[0] is None:
            return None
        instance = driver[0]
        if instance.cell.name not in self.functions:
            return None
        return instance

    def root(self, net):
        """The net that this one buffers or inverts, and whether it is inverted."""
        if net in self.roots:
            return self.roots[net]
        path, inverted = [], 0
        current = net
        while True:
            instance = self.gate(current)
            if instance is None:
                break
            text = self.functions[instance.cell.name][1]
            if text == "A":
                path.append((current, inverted))
            elif text in ("!A", "!(A)"):
                path.append((current, inverted))
                inverted ^= 1
            else:
                break
            current = instance.pins["A"]
            if current in self.roots:
                base, parity = self.roots[current]
                current, inverted = base, inverted ^ parity
                break
        for visited, parity in path:
            self.roots[visited] = (current, inverted ^ parity)
        self.roots[net] = (current, inverted)
        return self.roots[net]

    def cone(self, net, stop, depth, most_leaves):
        """Gates and leaves of the fan-in of net to depth gates, buffers and inverters not counted."""
        top, parity = self.root(net)
        gates, level = {}, {top: 0}
        frontier = [top]
        for step in range(depth):
            following = []
            for candidate in frontier:
                instance = self.gate(candidate)
                if candidate == stop or instance is None or candidate in gates:
                    continue
                inputs = {pin: self.root(connected) for pin, connected in instance.pins.items()
                          if pin in instance.cell.inputs}
                fresh = {base for base, _ in inputs.values() if base not in level}
                if len(level) + len(fresh) - len(gates) - 1 > most_leaves:
                    continue
                gates[candidate] = (instance, inputs)
                for base in sorted(fresh):
                    level[base] = step + 1
                    following.append(base)
            frontier = following
        leaves = [base for base in level if base not in gates]
        return top, parity, gates, leaves, level


def truth_tables(gates, leaves, logic):
    count = len(leaves)
    ones = (1 << (1 << count)) - 1
    values = {}
    for index, leaf in enumerate(leaves):
        block = (1 << (1 << index)) - 1
        pattern = 0
        period = 1 << (index + 1)
        for start in range(0, 1 << count, period):
            pattern |= block << (start + (1 << index))
        values[leaf] = pattern

    def evaluate(net):
        if net in values:
            return values[net]
        instance, inputs = gates[net]
        function = logic.functions[instance.cell.name][0]
        arguments = {}
        for pin, (base, inverted) in inputs.items():
            value = evaluate(base)
            arguments[pin] = value ^ ones if inverted else value
        values[net] = function(arguments, ones)
        return values[net]

    for net in gates:
        evaluate(net)
    return values, ones


def interpolate(table, slew):
    index, values = table
    if len(values) == 1:
        return values[0]
    if slew <= index[0]:
        low = 0
    elif slew >= index[-1]:
        low = len(index) - 2
    else:
        low = max(position for position in range(len(index) - 1) if index[position] <= slew)
    share = (slew - index[low]) / (index[low + 1] - index[low])
    return values[low] + share * (values[low + 1] - values[low])


def clock_pin_terms(instance, activity, clock=None, duties=None):
    """Each clock pin power table of a cell with its toggle rate and the share of time its condition holds."""
    clock = clock or next(iter(instance.cell.clock_pins))
    key = f"{instance.name}.{clock}"
    if key not in activity:
        fail(f"no activity for {key}")
    density = activity[key][0]
    terms = []
    # The timer counts a table without a condition in full beside the conditional ones, so a
    # flop's clock pin comes to about twice one table's energy.
    for when, tables in instance.cell.clock_power.get(clock, []):
        edges = [tables[edge] for edge in ("rise_power", "fall_power") if edge in tables]
        if not edges:
            continue
        share = 1.0
        if when:
            shares = dict(duties or {})
            for pin in set(re.findall(r"[A-Za-z_]\w*", when)) - set(shares):
                pin_key = f"{instance.name}.{pin}"
                if pin_key not in activity:
                    fail(f"no activity for {pin_key}, which a clock pin condition of {instance.cell.name} reads")
                shares[pin] = activity[pin_key][1]
            share = duty_of(when, shares)
        terms.append((edges, share * density))
    return terms


def clock_pin_watts(terms, slew):
    """Internal power of a clock pin, each condition weighted as the sign-off's timer does."""
    return sum(sum(interpolate(edge, slew) for edge in edges) / len(edges) * 1e-12 * factor
               for edges, factor in terms)


# Units

UNITS = [
    ("sample input, NCO and rotator", ["u_sample_frontend"]),
    ("guard-interval correlator", ["u_gi_correlator"]),
    ("input ring", ["u_input_ring", "u_ring0", "u_ring1"]),
    ("FFT", ["u_fft_control"]),
    ("carrier store", ["u_carrier_store", "u_cs0", "u_cs1", "u_cs2"]),
    ("estimator", ["u_frame_sync", "u_pilot_estimator", "u_time_wiener", "u_channel_stats", "u_cordic",
                   "u_estimator_multiplier", "u_pilot"]),
    ("twiddle and tap memories", ["u_twiddle", "u_taps"]),
    ("tracking loops", ["u_tracking_loops"]),
    ("frequency filter and equalizer", ["u_freq_wiener", "u_equalizer"]),
    ("east port", ["u_carrier_out"]),
    ("register port and registers", ["u_reg_port", "u_reg_file"]),
    ("sequencer", ["u_sequencer"]),
    ("resets and scan lockups", ["u_core_reset", "u_reg_reset", "scan_lockup"]),
    ("spare cells", ["spare"]),
]
UNIT_OF_TOP = {top: unit for unit, tops in UNITS for top in tops}
GATES = ["frontend", "fft", "store", "estimator", "readout"]
PORT_UNITS = [("smp_", "sample input, NCO and rotator"), ("car_", "east port"),
              ("host_", "register port and registers"), ("scan_", "resets and scan lockups"),
              ("core_rst_n", "resets and scan lockups"), ("reg_rst_n", "resets and scan lockups")]
CLASSES = ["clock tree above the gates", "clock tree below the gates", "unit gates", "flop clock pins",
           "flop data", "combinational", "memories"]


def unit_by_name(name):
    top = name.split(".")[0]
    if top in UNIT_OF_TOP:
        return UNIT_OF_TOP[top]
    for prefix in ("scan_lockup", "spare"):
        if top.startswith(prefix + "_") or re.fullmatch(prefix + r"\d+(_\w+)?", top):
            return UNIT_OF_TOP[prefix]
    if top.startswith("u_") and not top.endswith("_clock_gate"):
        fail(f"instance {name} lies in {top}, which no unit of the tables holds")
    return None


def unit_of_port(port):
    for prefix, unit in PORT_UNITS:
        if port.startswith(prefix):
            return unit
    return None


def register_like(instance):
    cell = instance.cell
    return cell.flop or cell.latch or cell.macro


def attribute_by_connectivity(cells_to_place, instances, drivers, loads, units):
    """Unit of each cell from the registers, memories or ports nearest in its fan-out, else its fan-in."""
    placed = {}

    def sweep(seeds, neighbours):
        frontier = seeds
        while frontier:
            votes = defaultdict(Counter)
            for instance, unit in frontier:
                for neighbour in neighbours(instance):
                    if neighbour.name in cells_to_place and neighbour.name not in placed:
                        votes[neighbour.name][unit] += 1
            frontier = []
            for name, counted in votes.items():
                best = max(counted.items(), key=lambda item: (item[1], item[0]))[0]
                placed[name] = best
                frontier.append((instances[name], best))

    def fan_in(instance):
        for pin, net in instance.pins.items():
            if pin in instance.cell.inputs and pin not in instance.cell.clock_pins:
                driver = drivers.get(net)
                if driver and driver[0] is not None:
                    yield driver[0]

    def fan_out(instance):
        for pin, net in instance.pins.items():
            if pin in instance.cell.outputs:
                for load, _ in loads.get(net, []):
                    if load is not None:
                        yield load

    seeds = []
    for name, instance in instances.items():
        if name in units and (register_like(instance) or name not in cells_to_place):
            seeds.append((instance, units[name]))

    class Port:
        def __init__(self, name, pins):
            self.name = name
            self.pins = pins
            self.cell = Cell("port")

    outputs = []
    for net, connected in loads.items():
        for load, pin in connected:
            if load is None and unit_of_port(pin):
                port = Port(pin, {"A": pin})
                port.cell.inputs["A"] = None
                outputs.append((port, unit_of_port(pin)))
    sweep(seeds + outputs, fan_in)

    inputs = []
    for net, (driver, pin) in drivers.items():
        if driver is None and unit_of_port(pin):
            port = Port(pin, {"Y": pin})
            port.cell.outputs["Y"] = None
            inputs.append((port, unit_of_port(pin)))
    seeds_forward = [(instance, unit) for instance, unit in seeds] + inputs
    seeds_forward += [(instances[name], unit) for name, unit in placed.items()]
    sweep(seeds_forward, fan_out)
    return placed


# Hold multiplexers

def popcount(value):
    return bin(value).count("1")


def hold_select(logic, instance):
    """The select of the flop's hold multiplexer: ((net, value), ...) whose values together make it hold."""
    q_net = instance.pins.get("Q")
    if q_net is None:
        return None
    q_root = logic.root(q_net)[0]
    for depth, most in ((3, 12), (5, 14)):
        top, parity, gates, leaves, level = logic.cone(instance.pins["D"], q_root, depth, most)
        if q_root in leaves:
            break
    else:
        return None
    leaves = [q_root] + [leaf for leaf in leaves if leaf != q_root]
    values, ones = truth_tables(gates, leaves, logic)
    data = values[top] ^ (ones if parity else 0)

    # Q is the lowest leaf, so a shift by one pattern pairs each input with its Q flipped
    q_high = values[q_root]
    q_low = ones ^ q_high
    same = ones & ~(data ^ q_high)
    holds = same & (((same & q_high) >> 1) | ((same & q_low) << 1))
    if not holds:
        return None
    literals = []
    for net, table in values.items():
        if net == q_root or ((table & q_high) >> 1) != (table & q_low):
            continue
        for value in (0, 1):
            condition = table if value else ones ^ table
            if condition and not condition & ~holds:
                literals.append((popcount(condition), -level.get(net, 0), net, value))
    if literals:
        best = max(literals)
        return ((best[2], best[3]),), best[0] / popcount(holds)
    candidates = []
    for net, table in values.items():
        if net == q_root or ((table & q_high) >> 1) != (table & q_low):
            continue
        for value in (0, 1):
            candidates.append((net, value, table if value else ones ^ table))
    best = None
    for first in range(len(candidates)):
        for second in range(first + 1, len(candidates)):
            one, two = candidates[first], candidates[second]
            if one[0] == two[0]:
                continue
            condition = one[2] & two[2]
            if condition and not condition & ~holds:
                score = popcount(condition)
                if best is None or score > best[0]:
                    best = (score, ((one[0], one[1]), (two[0], two[1])))
    if best is None:
        return None
    return best[1], best[0] / popcount(holds)


# Analysis

REGISTER_ACTIVE = ["u_reg_port.access_request", "u_reg_file.register_request", "u_reg_file.access_stage2",
                   "u_reg_file.access_stage3", "u_reg_file.access_stage4"]


class Run:
    def __init__(self, folder):
        self.cells = {}
        for number, path in enumerate(liberty_paths(folder)):
            self.cells.update(read_liberty(path, macro=number > 0))
        self.instances, self.drivers, self.loads, self.inputs, self.outputs = \
            read_netlist(os.path.join(folder, "layout/final.v"), self.cells)
        self.activity = read_activity(folder)
        self.power = read_power(folder)
        self.clock_group, self.sequential_group = read_groups(folder)
        with opened(folder, "report.json") as source:
            report = json.load(source)
        self.figures = report.get("figures", {})
        self.name = report.get("name", os.path.basename(os.path.normpath(folder)))
        for figure in ("power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
                       "macro_power_mw", "workload_ns"):
            if figure not in self.figures:
                fail(f"report.json has no figure {figure}")
        if "core_clk" not in self.activity:
            fail("activity/activity.tcl has no activity of core_clk")
        self.clock_density = self.activity["core_clk"][0]
        self.logic = Logic(self.instances, self.drivers)

    def net_activity(self, net):
        driver = self.drivers.get(net)
        if driver is None:
            fail(f"net {net} has no driver")
        key = driver[1] if driver[0] is None else f"{driver[0].name}.{driver[1]}"
        if key not in self.activity:
            fail(f"no activity for {key}, the driver of {net}")
        return self.activity[key]

    def clock_rate(self, instance):
        """Clock edges of the instance for each core_clk edge."""
        clock = "A_CLK" if instance.cell.macro else next(iter(instance.cell.clock_pins))
        key = f"{instance.name}.{clock}"
        if key not in self.activity:
            fail(f"no activity for {key}")
        return self.activity[key][0] / self.clock_density

    def clocked_share(self, instance):
        """Share of the cycles of its own clock port in which the instance is clocked."""
        clock = "A_CLK" if instance.cell.macro else next(iter(instance.cell.clock_pins))
        net = instance.pins.get(clock)
        while True:
            driver = self.drivers.get(net)
            if driver is None:
                fail(f"the clock of {instance.name} comes from no port")
            if driver[0] is None:
                break
            net = next(connected for pin, connected in driver[0].pins.items()
                       if pin in driver[0].cell.inputs and pin != "GATE" and pin != "SCE")
        if net not in self.activity or self.activity[net][0] == 0:
            fail(f"no activity for the clock port {net}")
        return self.clock_rate(instance) * self.clock_density / self.activity[net][0]


def fit_slew(run, flops, terms):
    """Slew of the clock pin tables at which flops with still data draw their reported internal power."""
    quiet = []
    for instance in flops:
        clock = run.activity[f"{instance.name}.{next(iter(instance.cell.clock_pins))}"][0]
        still = all(run.activity.get(f"{instance.name}.{pin}", (1e30, 0))[0] < 1e-4 * clock for pin in ("D", "Q"))
        if clock > 0.5 * run.clock_density and still:
            quiet.append(instance)
    if len(quiet) < 20:
        fail(f"only {len(quiet)} flops with a running clock and still data, too few to fit the clock slew")
    best = None
    for step in range(1, 31):
        slew = 0.005 * step
        ratios = sorted(run.power[instance.name][1] / clock_pin_watts(terms[instance.name], slew)
                        for instance in quiet)
        error = abs(ratios[len(ratios) // 2] - 1.0)
        if best is None or error < best[0]:
            best = (error, slew, ratios)
    return best[1], len(quiet), best[2][len(best[2]) // 2]


def classify(run):
    """Class and unit of every instance with power, and the flops' clock pin share."""
    result = {"rows": defaultdict(lambda: defaultdict(float))}
    instances = run.instances
    for name, (cell, *_rest) in run.power.items():
        if name not in instances:
            if run.cells.get(cell) and not run.cells[cell].inputs and not run.cells[cell].outputs \
                    and run.power[name][4] == 0.0:
                continue
            fail(f"power/instances.tsv lists {name} ({cell}), which layout/final.v does not hold")
        if instances[name].cell.name != cell:
            fail(f"{name} is {cell} in power/instances.tsv and {instances[name].cell.name} in layout/final.v")
    for name in run.clock_group | run.sequential_group:
        if name not in run.power:
            fail(f"power/clocks.log groups {name}, which power/instances.tsv does not list")
    missing = [name for name in instances if name not in run.power]
    if missing:
        fail(f"{len(missing)} instances of layout/final.v have no power, for example {missing[0]}")

    # Clock trees
    gate_cells = {name for name in run.clock_group if instances[name].cell.clock_gate}
    expected = {f"u_{gate}_clock_gate.u_cell" for gate in GATES}
    if gate_cells != expected:
        fail(f"clock gates {sorted(gate_cells)} are not the five unit gates {sorted(expected)}")
    below = set()
    frontier = list(gate_cells)
    while frontier:
        instance = instances[frontier.pop()]
        for pin, net in instance.pins.items():
            if pin in instance.cell.outputs:
                for load, _ in run.loads.get(net, []):
                    if load is not None and load.name in run.clock_group and load.name not in below \
                            and load.name not in gate_cells:
                        below.add(load.name)
                        frontier.append(load.name)
    sinks = {}

    def sink_units(name):
        if name in sinks:
            return sinks[name]
        weights = Counter()
        instance = instances[name]
        for pin, net in instance.pins.items():
            if pin not in instance.cell.outputs:
                continue
            for load, load_pin in run.loads.get(net, []):
                if load is None:
                    continue
                if load.name in run.clock_group:
                    weights.update(sink_units(load.name))
                elif load_pin in load.cell.clock_pins:
                    unit = unit_by_name(load.name)
                    if unit is None:
                        fail(f"clock sink {load.name} belongs to no unit")
                    weights[unit] += load.cell.capacitance.get(load_pin, 0.0)
        sinks[name] = weights
        return weights

    units = {}
    for name in instances:
        unit = unit_by_name(name)
        if unit:
            units[name] = unit
    combinational = [name for name in run.power if name in instances and name not in run.clock_group
                     and name not in run.sequential_group and not instances[name].cell.macro]
    unplaced = {name for name in combinational if name not in units}
    placed = attribute_by_connectivity(unplaced, instances, run.drivers, run.loads, units)
    lost = sorted(unplaced - set(placed))
    if lost:
        fail(f"{len(lost)} cells reach no register, memory or port, for example {lost[:5]}")
    units.update(placed)
    result["connectivity"] = len(placed)
    result["connectivity_power"] = sum(run.power[name][4] for name in placed)

    flops = [instances[name] for name in sorted(run.sequential_group) if not instances[name].cell.macro]
    for instance in flops:
        if not instance.cell.clock_power:
            fail(f"{instance.name} ({instance.cell.name}) has no clock pin power in the Liberty")
    terms = {instance.name: clock_pin_terms(instance, run.activity) for instance in flops}
    slew, quiet, median = fit_slew(run, [instance for instance in flops if instance.cell.flop], terms)
    result["slew"], result["quiet"], result["median"] = slew, quiet, median

    rows = result["rows"]
    clock_pins = {}
    for name, (cell, internal, switching, leakage, total) in run.power.items():
        if name not in instances:
            continue
        instance = instances[name]
        if name in run.clock_group:
            weights = sink_units(name)
            if not weights:
                fail(f"clock cell {name} drives no register or memory clock pin")
            if instance.cell.clock_gate:
                kind = "unit gates"
            elif name in below:
                kind = "clock tree below the gates"
            else:
                kind = "clock tree above the gates"
            whole = sum(weights.values())
            for unit, weight in weights.items():
                rows[unit][kind] += total * weight / whole
        elif instance.cell.macro:
            if name not in run.sequential_group:
                fail(f"memory {name} is not in the sign-off's sequential group")
            rows[units[name]]["memories"] += total
        elif name in run.sequential_group:
            if name not in units:
                fail(f"register {name} belongs to no unit")
            pin_watts = clock_pin_watts(terms[name], slew)
            clock_pins[name] = pin_watts
            rows[units[name]]["flop clock pins"] += pin_watts
            rows[units[name]]["flop data"] += total - pin_watts
        else:
            if instance.cell.flop or instance.cell.latch or instance.cell.clock_gate:
                fail(f"{name} ({cell}) is in neither sign-off group")
            rows[units[name]]["combinational"] += total
    result["clock_pins"] = clock_pins
    result["units"] = units
    result["flops"] = flops

    # Gate above each register, and the clock power that opens and closes with it
    domains = {}
    for name in sorted(run.sequential_group):
        instance = instances[name]
        clock = "A_CLK" if instance.cell.macro else next(iter(instance.cell.clock_pins))
        net = instance.pins.get(clock)
        gate = None
        while net is not None:
            driver = run.drivers.get(net)
            if driver is None or driver[0] is None:
                break
            if driver[0].cell.clock_gate:
                gate = driver[0].name.split(".")[0][2:-len("_clock_gate")]
                break
            if driver[0].name not in run.clock_group:
                fail(f"the clock of {name} passes {driver[0].name}, which is not in the clock group")
            net = next(connected for pin, connected in driver[0].pins.items() if pin in driver[0].cell.inputs)
        domains[name] = gate
    result["domains"] = domains
    gated = defaultdict(float)
    for name in sorted(below):
        gate = None
        frontier = [name]
        while frontier and gate is None:
            instance = instances[frontier.pop()]
            for pin, net in instance.pins.items():
                driver = run.drivers.get(net)
                if pin in instance.cell.inputs and driver and driver[0] is not None:
                    if driver[0].cell.clock_gate:
                        gate = driver[0].name.split(".")[0][2:-len("_clock_gate")]
                    elif driver[0].name in below:
                        frontier.append(driver[0].name)
        if gate is None:
            fail(f"clock cell {name} lies below no unit gate")
        gated[gate] += run.power[name][4]
    for gate in GATES:
        gated[gate] += run.power[f"u_{gate}_clock_gate.u_cell"][4]
    for name, watts in clock_pins.items():
        if domains[name]:
            gated[domains[name]] += watts
    result["gated"] = gated
    return result


def register_name(name):
    base = re.sub(r"\$_\w+$", "", name)
    return re.sub(r"(\[\d+\])+$", "", base)


def common_name(names):
    registers = [name for name, _ in Counter(register_name(name) for name in names).most_common()]
    if len(registers) == 1:
        return registers[0]
    parts = [name.split(".") for name in registers]
    shared = 0
    while all(len(part) > shared + 1 for part in parts) and len({part[shared] for part in parts}) == 1:
        shared += 1
    prefix = ".".join(parts[0][:shared])
    leaves = [".".join(part[shared:]) for part in parts]
    shown = ", ".join(leaves[:3]) + (f" and {len(leaves) - 3} more" if len(leaves) > 3 else "")
    return f"{prefix}.{{{shown}}}" if prefix else shown


def register_groups(run, classes):
    """Flops that share the select of a hold multiplexer, with their load and holding figures."""
    groups = defaultdict(list)
    coverage = {}
    alone = []
    for instance in classes["flops"]:
        found = hold_select(run.logic, instance) if instance.cell.flop else None
        if found is None:
            alone.append(instance)
            continue
        key, covered = found
        groups[tuple(sorted(key))].append(instance)
        coverage[instance.name] = covered
    rows = []
    for key, members in groups.items():
        loads = [1.0 - run.net_activity(net)[1] if value else run.net_activity(net)[1] for net, value in key]
        load = min(1.0, sum(loads))
        clocked = sum(run.clocked_share(instance) for instance in members) / len(members)
        rate = sum(run.clock_rate(instance) for instance in members) / len(members)
        pins = sum(classes["clock_pins"][instance.name] for instance in members)
        holding = max(0.0, 1.0 - load / clocked) if clocked > 0 else 0.0
        units = Counter(classes["units"][instance.name] for instance in members)
        domains = Counter(classes["domains"][instance.name] for instance in members)
        rows.append({
            "domain": domains.most_common(1)[0][0],
            "name": common_name([instance.name for instance in members]),
            "unit": units.most_common(1)[0][0],
            "flops": len(members),
            "select": key,
            "load": load,
            "clocked": clocked,
            "rate": rate,
            "pins": pins,
            "holding": pins * holding,
            "covered": min(coverage[instance.name] for instance in members),
        })
    rows.sort(key=lambda row: -row["holding"])
    return rows, alone


def capture_registers(run, classes):
    """Each memory wrapper's capture register, its clock power and its share of cycles with a read due."""
    rows = []
    wrappers = sorted({name.split(".")[0] for name, instance in run.instances.items()
                       if instance.cell.macro})
    for wrapper in wrappers:
        macro = f"{wrapper}.u_macro"
        if macro not in run.instances:
            fail(f"memory wrapper {wrapper} has no u_macro")
        members = [instance for instance in classes["flops"]
                   if re.fullmatch(re.escape(wrapper) + r"\.read_data\[\d+\]\$\w+", instance.name)]
        width = len([pin for pin in run.instances[macro].cell.outputs])
        if len(members) != width:
            fail(f"{wrapper} has {len(members)} capture flops for {width} data outputs")
        enable, write = (run.activity.get(f"{macro}.{pin}") for pin in ("A_MEN", "A_WEN"))
        if enable is None or write is None:
            fail(f"no activity for the enable or write pin of {macro}")
        if write[1] > enable[1]:
            fail(f"{macro} writes in more cycles ({write[1]:.4f}) than it is enabled ({enable[1]:.4f})")
        clocked = sum(run.clocked_share(instance) for instance in members) / len(members)
        rate = sum(run.clock_rate(instance) for instance in members) / len(members)
        pins = sum(classes["clock_pins"][instance.name] for instance in members)
        read = enable[1] - write[1]
        rows.append({"wrapper": wrapper, "unit": classes["units"][macro], "flops": len(members),
                     "access": enable[1], "read": read, "clocked": clocked, "rate": rate, "pins": pins,
                     "idle": pins * max(0.0, 1.0 - read / clocked)})
    return rows


def or_terms(run, net, stop_flops):
    """The net of register_active in the fan-in of net, and the rest of net as a sum of single nets and pairs."""
    logic = run.logic
    stops = set()
    for name in stop_flops:
        found = [instance for instance in run.instances.values()
                 if instance.cell.flop and re.sub(r"\$_\w+$", "", instance.name) == name]
        if len(found) != 1:
            fail(f"no single flop {name} in layout/final.v")
        stops.add(logic.root(found[0].pins["Q"])[0])
    dependent = {}

    def depends(candidate, seen=()):
        if candidate in dependent:
            return dependent[candidate]
        if candidate in stops:
            dependent[candidate] = True
            return True
        instance = logic.gate(candidate)
        if instance is None or candidate in seen:
            dependent[candidate] = False
            return False
        found = any(depends(logic.root(connected)[0], seen + (candidate,))
                    for pin, connected in instance.pins.items() if pin in instance.cell.inputs)
        dependent[candidate] = found
        return found

    top, parity = logic.root(net)
    gates, frontier = {}, [top]
    while frontier:
        candidate = frontier.pop()
        if candidate in gates or candidate in stops or not depends(candidate):
            continue
        instance = logic.gate(candidate)
        inputs = {pin: logic.root(connected) for pin, connected in instance.pins.items()
                  if pin in instance.cell.inputs}
        gates[candidate] = (instance, inputs)
        frontier += [base for base, _ in inputs.values()]
    leaves = sorted({base for _, inputs in gates.values() for base, _ in inputs.values()} - set(gates))
    if len(leaves) > 20:
        fail(f"the enable {net} has {len(leaves)} inputs beside register_active, too many to decompose")
    register = [leaf for leaf in leaves if leaf in stops]
    rest = [leaf for leaf in leaves if leaf not in stops]
    values, ones = truth_tables(gates, register + rest, logic)
    enable = values[top] ^ (ones if parity else 0)
    idle = ones
    for leaf in register:
        idle &= ones ^ values[leaf]
    busy_patterns = enable & idle
    active_patterns = ones ^ idle
    if active_patterns & ~enable & ones:
        fail(f"the enable {net} is not open in every register access")
    register_nets = [(candidate, 0 if values[candidate] == (ones ^ idle) else 1) for candidate in gates
                     if values[candidate] in (ones ^ idle, idle)]
    # Rest as a sum of single nets and pairs
    terms = []
    single = []
    for leaf in rest:
        for value in (0, 1):
            table = values[leaf] if value else ones ^ values[leaf]
            single.append((((leaf, value),), table & idle))
    literal = list(single)
    for first in range(len(single)):
        for second in range(first + 1, len(single)):
            if single[first][0][0][0] != single[second][0][0][0]:
                literal.append((single[first][0] + single[second][0], single[first][1] & single[second][1]))
    left = busy_patterns
    while left:
        fitting = [(popcount(table & left), -len(key), key, table) for key, table in literal
                   if table and not table & ~busy_patterns & idle]
        if not fitting:
            fail(f"the rest of the enable {net} is not a sum of its input nets")
        best = max(fitting)
        if best[0] == 0:
            fail(f"the rest of the enable {net} is not a sum of its input nets")
        terms.append(best[2])
        left &= ~best[3]
    return register_nets, terms


def unit_gates(run):
    """Each unit gate's open share, its enable's nets, and the share of open cycles due to register accesses alone."""
    rows = []
    for gate in GATES:
        name = f"u_{gate}_clock_gate.u_cell"
        instance = run.instances[name]
        open_share = run.activity[f"{name}.GATE"][1]
        root, inverted = run.logic.root(instance.pins["GATE"])
        driver = run.drivers[root][0]
        if driver is None or not driver.cell.flop or inverted:
            fail(f"the enable of {name} does not come straight from a flop")
        register_nets, terms = or_terms(run, driver.pins["D"], REGISTER_ACTIVE)
        if not register_nets:
            fail(f"no net of the enable of {name} is register_active")
        net, low_when_active = register_nets[0]
        duty = run.net_activity(net)[1]
        active = 1.0 - duty if low_when_active else duty
        low, high = 0.0, 0.0
        for term in terms:
            shares = [run.net_activity(term_net)[1] if value else 1.0 - run.net_activity(term_net)[1]
                      for term_net, value in term]
            low = max(low, max(0.0, sum(shares) - (len(shares) - 1)))
            high += min(shares)
        high = min(1.0, high)
        busy = max(0.0, (open_share - active) / (1.0 - active))
        rows.append({"gate": gate, "instance": name, "flop": driver.name, "open": open_share,
                     "register_net": net, "register_active": active, "terms": terms, "busy": (low, high),
                     "busy_estimate": busy, "register_share": (open_share - busy) / open_share,
                     "share_range": (max(0.0, open_share - high) / open_share, max(0.0, open_share - low) / open_share),
                     "power": run.power[name][4]})
    return rows


# Operand registers of the estimator multiplier's and the carrier store's OR buses
OR_BUS = [
    "u_frame_sync.estimator_multiplier_frame_", "u_pilot_estimator.multiplier_cell",
    "u_pilot_estimator.estimator_multiplier_pilot_", "u_time_wiener.multiplier_pilot",
    "u_time_wiener.estimator_multiplier_time_", "u_channel_stats.multiplier_value",
    "u_channel_stats.estimator_multiplier_stats_", "u_freq_wiener.estimator_multiplier_freq_",
    "u_fft_control.cs_fft_", "u_fft_control.u_datapath.write_data", "u_pilot_estimator.cs_pilot_",
    "u_frame_sync.cs_frame_", "u_time_wiener.cs_time_", "u_time_wiener.write_value", "u_freq_wiener.cs_freq_",
    "u_equalizer.cs_equalizer_",
]


def on_or_bus(name):
    return any(name.startswith(prefix) for prefix in OR_BUS)


def plain_registers(run, classes, alone):
    """Registers that load in every clocked cycle, and at most the share of those cycles in which they change."""
    grouped = defaultdict(list)
    for instance in alone:
        unit = classes["units"][instance.name]
        if unit == "spare cells" or re.search(r"^u_\w+\.read_data\[\d+\]\$", instance.name) \
                and f"{instance.name.split('.')[0]}.u_macro" in run.instances:
            continue
        grouped[register_name(instance.name)].append(instance)
    rows = []
    for name, members in grouped.items():
        bits = []
        for instance in members:
            key = f"{instance.name}.Q"
            if key not in run.activity:
                fail(f"no activity for {key}")
            bits.append(run.activity[key][0] * 2 / run.clock_density)
        clocked = sum(run.clocked_share(instance) for instance in members) / len(members)
        rate = sum(run.clock_rate(instance) for instance in members) / len(members)
        change = min(clocked, sum(bits) * clocked / rate) if rate > 0 else 0.0
        pins = sum(classes["clock_pins"][instance.name] for instance in members)
        rows.append({"name": name, "unit": classes["units"][members[0].name], "flops": len(members),
                     "domain": classes["domains"][members[0].name], "rate": rate,
                     "clocked": clocked, "change": change, "pins": pins,
                     "or_bus": on_or_bus(name),
                     "idle": pins * max(0.0, 1.0 - change / clocked) if clocked > 0 else 0.0})
    rows.sort(key=lambda row: -row["idle"])
    return rows


def read_enable_saving(run):
    """Memory clock power that a read enable of enable and not write would save, each access in its own state."""
    rows = []
    for name, instance in sorted(run.instances.items()):
        if not instance.cell.macro:
            continue
        enable = run.activity.get(f"{name}.A_MEN")
        write = run.activity.get(f"{name}.A_WEN")
        if enable is None or write is None or "A_CLK" not in instance.cell.clock_power:
            fail(f"no enable, write or clock power figures for {name}")
        if write[1] > enable[1]:
            fail(f"{name} writes in more cycles than it is enabled")

        # Each state alone: with A_REN following A_MEN, pins taken as independent would hide most reads
        def state(enabled, written, read):
            duties = {"A_MEN": enabled, "A_WEN": written, "A_REN": read}
            return clock_pin_watts(clock_pin_terms(instance, run.activity, "A_CLK", duties), 0.0)

        written = state(1, 1, 1) - state(1, 1, 0)
        idle = state(0, 0, 1) - state(0, 0, 0)
        rows.append({"memory": name, "saving": write[1] * written + (1.0 - enable[1]) * idle,
                     "written": written, "idle": idle, "enable": enable[1], "write": write[1],
                     "power": run.power[name][4]})
    return rows


# Changes and their savings

def changes(classes, groups, captures, gates, plain, memories):
    """Savings of each change with the changes above it made."""
    gate_watts = max(row["power"] for row in gates)
    share = {row["gate"]: row["register_share"] for row in gates}

    def gate_cost(row):
        return gate_watts * row["rate"]

    result = []

    # Own gates for register groups that hold
    chosen = [row for row in groups if row["flops"] >= 8 and row["clocked"] > 0
              and 1.0 - row["load"] / row["clocked"] >= 0.5]
    taken = defaultdict(float)
    for row in chosen:
        taken[row["domain"]] += row["pins"] - gate_cost(row)
    result.append({
        "key": "groups", "count": len(chosen), "flops": sum(row["flops"] for row in chosen),
        "waste": sum(row["holding"] for row in chosen),
        "saving": sum(max(0.0, row["holding"] - gate_cost(row)) for row in chosen)})

    # Register accesses open only the estimator's gate
    low = high = 0.0
    for row in gates:
        saved = share[row["gate"]] * (classes["gated"][row["gate"]] - taken[row["gate"]])
        high += saved
        if row["gate"] != "estimator":
            low += saved
    result.append({"key": "register_active",
                   "waste": sum(share[row["gate"]] * classes["gated"][row["gate"]] for row in gates),
                   "saving": low, "saving_high": high})

    # Capture registers clocked in read cycles
    result.append({
        "key": "captures", "count": len(captures), "flops": sum(row["flops"] for row in captures),
        "waste": sum(row["idle"] for row in captures),
        "saving": sum(max(0.0, row["idle"] - gate_cost(row)) for row in captures)})

    # Load enables for plain registers that seldom change, clocked less once change 2 is made
    chosen = [row for row in plain if row["flops"] >= 8 and not row["or_bus"] and row["clocked"] > 0
              and 1.0 - row["change"] / row["clocked"] >= 0.5]
    saving = 0.0
    for row in chosen:
        kept = 1.0 if row["domain"] in (None, "estimator") else 1.0 - share[row["domain"]]
        idle = row["pins"] * kept * max(0.0, 1.0 - row["change"] / (row["clocked"] * kept))
        saving += max(0.0, idle - gate_cost(row) * kept)
    result.append({
        "key": "plain", "count": len(chosen), "flops": sum(row["flops"] for row in chosen),
        "waste": sum(row["idle"] for row in chosen), "saving": saving})

    # Spare flops off the clock
    spares = [instance for instance in classes["flops"] if classes["units"][instance.name] == "spare cells"]
    pins = sum(classes["clock_pins"][instance.name] for instance in spares)
    result.append({"key": "spares", "count": len(spares), "waste": pins, "saving": pins})

    # Memory read enable
    saving = sum(row["saving"] for row in memories)
    result.append({"key": "read_enable", "count": len(memories), "waste": saving, "saving": saving})
    return result


# Tables

def mw(watts, digits=3):
    return f"{watts * 1e3:.{digits}f}"


def percent(share, digits=1):
    return f"{share * 100:.{digits}f}%"


CLASS_HEADINGS = ["tree above", "tree below", "unit gates", "flop clock", "flop data", "combin.", "memories"]
CHECK_CLASSES = {"clock": "tree above, tree below, unit gates", "sequential": "flop clock, flop data",
                 "combinational": "combin.", "macro": "memories", "total": "all"}
CHANGE_TITLES = {
    "groups": "own clock gate for each register group that holds",
    "register_active": "register accesses open only the estimator's gate",
    "captures": "capture registers clocked only when a read is due",
    "plain": "load enable and clock gate for registers that seldom change",
    "spares": "spare flops off the clock",
    "read_enable": "memory read enable only for reads",
}


def write_tables(run, classes, groups, alone, plain, captures, gates, found, path, heading, name, prefix=""):
    total = run.figures["power_mw"] * 1e-3
    parts = [heading, ""]
    values = {"run_name": name}

    def part(name, text):
        parts.append(f".. {name}-start\n\n{text}\n.. {name}-end\n")

    # Power by unit and class
    rows = []
    sums = Counter()
    for unit, _ in UNITS:
        row = classes["rows"].get(unit, {})
        whole = sum(row.get(kind, 0.0) for kind in CLASSES)
        sums.update({kind: row.get(kind, 0.0) for kind in CLASSES})
        rows.append([unit] + [mw(row.get(kind, 0.0)) for kind in CLASSES] + [mw(whole), percent(whole / total)])
    whole = sum(sums.values())
    if abs(whole - total) > 1e-6 * max(total, 1e-9) + 1e-9:
        fail(f"the classes add up to {whole * 1e3:.4f} mW, the report's power is {total * 1e3:.4f} mW")
    rows.append(["total"] + [mw(sums[kind]) for kind in CLASSES] + [mw(whole), "100.0%"])
    rows.append(["share"] + [percent(sums[kind] / total) for kind in CLASSES] + ["", ""])
    part("power-units", table(["unit"] + CLASS_HEADINGS + ["total", "share"], rows))
    for kind, label in zip(CLASSES, ["tree_above", "tree_below", "unit_gates", "flop_clock", "flop_data",
                                     "combinational", "memories"]):
        values[f"{label}_mw"] = mw(sums[kind], 2)
        values[f"{label}_share"] = percent(sums[kind] / total)
    clock_all = sum(sums[kind] for kind in CLASSES[:4])
    values["clock_all_mw"] = mw(clock_all, 2)
    values["clock_all_share"] = percent(clock_all / total)
    for unit, _ in UNITS:
        row = classes["rows"].get(unit, {})
        key = re.sub(r"\W+", "_", unit.split(",")[0]).strip("_")
        values[f"unit_{key}_mw"] = mw(sum(row.get(kind, 0.0) for kind in CLASSES), 2)
        values[f"unit_{key}_share"] = percent(sum(row.get(kind, 0.0) for kind in CLASSES) / total)

    # Against the report
    checks = [
        ("clock", sums["clock tree above the gates"] + sums["clock tree below the gates"] + sums["unit gates"],
         "clock_power_mw"),
        ("sequential", sums["flop clock pins"] + sums["flop data"], "sequential_power_mw"),
        ("combinational", sums["combinational"], "combinational_power_mw"),
        ("macro", sums["memories"], "macro_power_mw"),
        ("total", whole, "power_mw"),
    ]
    rows = []
    for label, watts, figure in checks:
        reported = run.figures[figure]
        difference = round((watts * 1e3 - reported) * 1e3, 3) + 0.0
        rows.append([label, CHECK_CLASSES[label], mw(watts), f"{reported:.3f}", f"{difference:+.3f}"])
        values[f"report_{label}_difference_uw"] = f"{difference:+.3f}"
    part("power-report", table(["report figure", "classes of the table", "table (mW)", "report.json (mW)",
                                "difference (uW)"], rows))

    # Register groups
    shown = groups[:25]
    rows = [[row["name"], row["unit"], row["flops"], " or ".join(("not " if value else "") + f"``{net}``"
                                                                 for net, value in row["select"]),
             percent(row["load"], 2), percent(row["clocked"]), mw(row["pins"]), mw(row["holding"])]
            for row in shown]
    grouped_flops = sum(row["flops"] for row in groups)
    alone_power = sum(run.power[instance.name][4] for instance in alone)
    alone_pins = sum(classes["clock_pins"][instance.name] for instance in alone)
    part("power-groups", table(["registers", "unit", "flops", "loads when", "load", "clocked", "clock (mW)",
                                "holding (mW)"], rows)
         + f"\nThe table gives the 25 largest of {len(groups)} groups, which hold {grouped_flops:,} flops and "
           f"{mw(sum(row['holding'] for row in groups), 2)} mW of clock power while holding. "
           f"{len(alone):,} flops have no hold multiplexer and draw {mw(alone_power, 2)} mW, "
           f"{mw(alone_pins, 2)} mW of it at their clock pins.\n")
    values.update({
        "groups": str(len(groups)), "grouped_flops": f"{grouped_flops:,}", "alone_flops": f"{len(alone):,}",
        "alone_mw": mw(alone_power, 2), "alone_clock_mw": mw(alone_pins, 2),
        "holding_mw": mw(sum(row["holding"] for row in groups), 2),
        "partial_groups": str(sum(1 for row in groups if row["covered"] < 0.999)),
    })
    for index, row in enumerate(groups[:5], 1):
        values[f"group{index}_name"] = f"``{row['name']}``"
        values[f"group{index}_flops"] = str(row["flops"])
        values[f"group{index}_load"] = percent(row["load"])
        values[f"group{index}_holding_mw"] = mw(row["holding"])

    # Registers without a hold multiplexer
    rows = [[row["name"] + (" (OR bus)" if row["or_bus"] else ""), row["unit"], row["flops"],
             percent(row["clocked"]), percent(row["change"], 2), mw(row["pins"]), mw(row["idle"])]
            for row in plain[:15]]
    part("power-plain", table(["register", "unit", "flops", "clocked", "changes at most", "clock (mW)",
                               "idle (mW)"], rows))

    # Memory capture registers
    rows = [[row["wrapper"], row["unit"], row["flops"], percent(row["access"], 2), percent(row["read"], 2),
             mw(row["pins"]), mw(row["idle"])] for row in captures]
    rows.append(["total", "", sum(row["flops"] for row in captures), "", "", mw(sum(row["pins"] for row in captures)),
                 mw(sum(row["idle"] for row in captures))])
    part("power-captures", table(["wrapper", "unit", "flops", "enabled", "read due", "clock (mW)", "idle (mW)"],
                                 rows))
    values["captures_mw"] = mw(sum(row["pins"] for row in captures), 2)
    values["captures_idle_mw"] = mw(sum(row["idle"] for row in captures), 2)
    for row in captures:
        values[f"read_{row['wrapper'][2:]}"] = percent(row["read"])

    # Unit gates
    rows = []
    for row in gates:
        singles = [term[0] for term in row["terms"] if len(term) == 1]
        if not singles:
            fail(f"the busy term of the {row['gate']} gate has no single net")
        net, value = max(singles, key=lambda item: run.net_activity(item[0])[1] if item[1]
                         else 1.0 - run.net_activity(item[0])[1])
        others = len(row["terms"]) - 1
        rows.append([row["gate"], percent(row["open"]), percent(row["busy_estimate"]),
                     percent(row["register_share"]),
                     f"{percent(row['share_range'][0])} to {percent(row['share_range'][1])}",
                     f"``{net}``" + (f" and {others} more" if others else ""), mw(classes["gated"][row["gate"]])])
        values[f"gate_{row['gate']}_open"] = percent(row["open"])
        values[f"gate_{row['gate']}_register"] = percent(row["register_share"])
    part("power-gates", table(["gate", "open", "busy", "register accesses alone", "range from the nets",
                               "busy nets", "gated clock (mW)"], rows))
    values["register_active"] = percent(gates[0]["register_active"])
    values["register_net"] = f"``{gates[0]['register_net']}``"

    # Changes
    rows = []
    low_total = 0.0
    for number, change in enumerate(found, 1):
        saving = change["saving"]
        low_total += saving
        cell = f"{mw(saving, 2)} ({percent(saving / total)})"
        if "saving_high" in change:
            cell = f"{mw(saving, 2)} to {mw(change['saving_high'], 2)} ({percent(saving / total)} to " \
                   f"{percent(change['saving_high'] / total)})"
        rows.append([number, CHANGE_TITLES[change["key"]], mw(change["waste"], 2), cell])
        values[f"change_{change['key']}_mw"] = mw(saving, 2)
        values[f"change_{change['key']}_pct"] = percent(saving / total)
        if "saving_high" in change:
            values[f"change_{change['key']}_high_mw"] = mw(change["saving_high"], 2)
            values[f"change_{change['key']}_high_pct"] = percent(change["saving_high"] / total)
        if "count" in change:
            values[f"change_{change['key']}_count"] = str(change["count"])
        if "flops" in change:
            values[f"change_{change['key']}_flops"] = f"{change['flops']:,}"
    core = [change for change in found if change["key"] in ("groups", "captures", "plain")]
    values["core_mw"] = mw(sum(change["saving"] for change in core), 2)
    values["core_pct"] = percent(sum(change["saving"] for change in core) / total)
    total_row = ["", "all together", "", f"{mw(low_total, 2)} ({percent(low_total / total)})"]
    values["changes_mw"] = mw(low_total, 2)
    values["changes_pct"] = percent(low_total / total)
    heading_row = ["", "change", "waste (mW)", f"saving on the run (mW, of {run.figures['power_mw']:.2f})"]
    rows.append(total_row)
    part("power-changes", table(heading_row, rows))

    values["gate_uw"] = f"{max(row['power'] for row in gates) * 1e6:.2f}"
    values.update({
        "power_mw": f"{run.figures['power_mw']:.2f}", "slew_ps": f"{classes['slew'] * 1e3:.0f}",
        "quiet_flops": str(classes["quiet"]), "quiet_median": f"{classes['median']:.3f}",
        "connectivity_cells": f"{classes['connectivity']:,}", "connectivity_mw": mw(classes["connectivity_power"], 2),
        "flops": f"{len(classes['flops']):,}",
        "workload_ms": f"{run.figures['workload_ns'] * 1e-6:.2f}",
    })
    definitions = "".join(f".. |{prefix}{key}| replace:: {value}\n" for key, value in sorted(values.items()))
    parts.insert(2, f".. power-values-start\n\n{definitions}\n.. power-values-end\n")
    with open(path, "w") as out:
        out.write("\n".join(parts))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="a sign-off output folder, such as build/signoff/demod")
    parser.add_argument("out", help="the reStructuredText file to write")
    parser.add_argument("--name", help="the run that the folder holds, by default the folder")
    parser.add_argument("--prefix", default="",
                        help="put before every substitution name, so that two runs' tables can stand in one document")
    options = parser.parse_args()
    try:
        run = Run(options.run)
        classes = classify(run)
        groups, alone = register_groups(run, classes)
        plain = plain_registers(run, classes, alone)
        captures = capture_registers(run, classes)
        gates = unit_gates(run)
        memories = read_enable_saving(run)
        found = changes(classes, groups, captures, gates, plain, memories)
        command = " ".join(["python3", "scripts/power_tables.py"] + [
            f"'{word}'" if re.search(r"[^\w/.,=+-]", word) else word for word in sys.argv[1:]])
        heading = f".. Generated by {command} (make power-tables) from {options.name or options.run}, " \
                  f"sign-off {run.name}; do not edit."
        if options.prefix and not re.fullmatch(r"[a-z]+_", options.prefix):
            fail(f"--prefix {options.prefix!r} is not lower-case letters and an underscore")
        write_tables(run, classes, groups, alone, plain, captures, gates, found, options.out, heading,
                     options.name or options.run, options.prefix)
    except Failure as error:
        sys.exit(f"power tables: FAIL, {error}")
    print(f"power tables: {options.out} from {options.run}, {run.figures['power_mw']:.2f} mW, "
          f"{len(groups)} register groups, changes {sum(change['saving'] for change in found) * 1e3:.2f} mW")


if __name__ == "__main__":
    main()
