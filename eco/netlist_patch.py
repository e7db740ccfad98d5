"""Functional netlist patch for the ECO.

The old and new synthesized netlists are compared endpoint by endpoint: every
input pin of a register, clock gate or memory, and every output port. Both
are simulated on the same random values at their ports and sequential
outputs, with 16,384 patterns in four groups whose ones are 50%, 50%, 12.5% and
87.5% likely, so that wide decodes are also hit. An endpoint whose value moved,
or which is new, has changed. The synthesis tool restructures logic far from
the change, so the structure alone would flag thousands of endpoints.

The fan-in cone of each changed endpoint is then copied from the new netlist.
Copying stops at every net whose values equal a net of the old netlist whose
driver the start layout still has, since that driver's output pin carries the
same function whatever buffers the flow added behind it. A net that is
constant under the patterns is never matched so. Random patterns can match
two different functions, so the patched netlist must be proved equal to the
new one afterwards. New registers take the clock, reset and scan enable nets
of their sibling register (same name, next lower index) in the layout.

The result is a list of commands for eco/apply_patch.tcl: new nets, new instances,
pins to rewire, and new registers with their sibling.
"""

import argparse
import random
import re
import sys
from collections import defaultdict

SEQUENTIAL = re.compile(r"^sg13g2_(s?df|dl|s?lgcp)|^RM_")
TIE = {"sg13g2_tielo": "0", "sg13g2_tiehi": "1"}
BUFFER = re.compile(r"^sg13g2_buf_\d+$")
SCAN_MASTER = {
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
}


def read_directions(paths):
    """Output pins of every cell, from Liberty"""
    outputs = defaultdict(set)
    for path in paths:
        cell = None
        pin = None
        for line in open(path):
            found = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if found:
                cell = found.group(1)
                continue
            found = re.match(r"\s*(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
            if found:
                pin = found.group(2)
                continue
            if cell and pin and re.match(r"\s*direction\s*:\s*\"?output", line):
                outputs[cell].add(pin)
    return outputs


class Netlist:
    def __init__(self):
        self.masters = {}
        self.pins = {}
        self.drivers = {}
        self.loads = defaultdict(list)
        self.inputs = set()
        self.outputs = set()

    def add(self, name, master, connections, outputs):
        self.masters[name] = master
        self.pins[name] = connections
        base_outputs = outputs.get(master, set())
        for pin, net in connections.items():
            if pin.split("[")[0] in base_outputs:
                self.drivers[net] = (name, pin)
            else:
                self.loads[net].append((name, pin))

    def is_output(self, master, pin, outputs):
        return pin.split("[")[0] in outputs.get(master, set())


def verilog_name(token):
    token = token.strip()
    if token.startswith("\\"):
        return token[1:].strip()
    return token


def split_concat(text):
    text = text.strip()
    if text.startswith("{"):
        parts = []
        for part in re.findall(r"\\\S+\s|[^,\s{}]+", text[1:-1]):
            parts.append(verilog_name(part))
        return parts
    return [verilog_name(text)]


def read_verilog(path, outputs):
    netlist = Netlist()
    text = open(path).read()
    for kind, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?([^;]+);", text, re.M):
        for name in names.split(","):
            name = verilog_name(name)
            bits = [name]
            if width:
                high, low = map(int, re.findall(r"\d+", width))
                bits = [f"{name}[{bit}]" for bit in range(low, high + 1)]
            for bit in bits:
                (netlist.inputs if kind == "input" else netlist.outputs).add(bit)
                if kind == "input":
                    netlist.drivers[bit] = ("port", bit)
                else:
                    netlist.loads[bit].append(("port", bit))
    if re.search(r"^\s*assign\s", text, re.M):
        raise SystemExit(f"netlist_patch: {path} has assign statements, which are not read")
    instance = re.compile(r"^\s*(\w+)\s+(\\\S+\s|\S+)\s*\((.*?)\);", re.M | re.S)
    for master, name, body in instance.findall(text):
        if master in ("module", "input", "output", "wire"):
            continue
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\(((?:[^()]|\{[^}]*\})*)\)", body):
            bits = split_concat(net)
            if len(bits) == 1 and not net.strip().startswith("{"):
                connections[pin] = bits[0]
            else:
                for index, bit in enumerate(bits):
                    connections[f"{pin}[{len(bits) - 1 - index}]"] = bit
        netlist.add(verilog_name(name), master, connections, outputs)
    return netlist


def def_name(token):
    return token.replace("\\", "")


def read_def(path, outputs):
    """Instances and connections of the start layout"""
    netlist = Netlist()
    section = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            if line.startswith(("COMPONENTS", "NETS", "PINS", "SPECIALNETS")):
                section = line.split()[0]
                statement = ""
                continue
            if line.startswith("END "):
                section = None
                continue
            if section == "COMPONENTS":
                found = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                if found:
                    netlist.masters[def_name(found.group(1))] = found.group(2)
                    netlist.pins[def_name(found.group(1))] = {}
            elif section == "PINS":
                found = re.match(r"\s*-\s+(\S+)\s+\+\s+NET\s+(\S+).*DIRECTION\s+(\w+)", line)
                if found:
                    pin, net, direction = def_name(found.group(1)), def_name(found.group(2)), found.group(3)
                    if direction == "INPUT":
                        netlist.inputs.add(pin)
                        netlist.drivers[net] = ("port", pin)
                    else:
                        netlist.outputs.add(pin)
                        netlist.loads[net].append(("port", pin))
            elif section == "NETS":
                if re.match(r"\s*-\s", line):
                    statement = line
                elif statement:
                    statement += line
                if statement and ("+" in statement or ";" in statement):
                    head = re.split(r"\s\+\s|;", statement)[0]
                    found = re.match(r"\s*-\s+(\S+)", head)
                    net = def_name(found.group(1))
                    for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                        if inst == "PIN":
                            continue
                        inst = def_name(inst)
                        pin = def_name(pin)
                        netlist.pins[inst][pin] = net
                        if netlist.is_output(netlist.masters[inst], pin, outputs):
                            netlist.drivers[net] = (inst, pin)
                        else:
                            netlist.loads[net].append((inst, pin))
                    statement = ""
    return netlist


def function(master):
    return re.sub(r"_\d+$", "", master)


def unscanned(master):
    """Function of a cell, with a scan flop taken as its plain flop"""
    return function(master).replace("sg13g2_sdf", "sg13g2_df")


PATTERNS = 16384
GROUPS = 4
MASK = (1 << PATTERNS) - 1


def read_functions(paths):
    """Output functions of the combinational cells, as Python expressions"""
    functions = {}
    for path in paths:
        cell = None
        pin = None
        for line in open(path):
            found = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if found:
                cell, pin = found.group(1), None
                continue
            found = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if found:
                pin = found.group(1)
                continue
            found = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
            if cell and pin and found:
                text = found.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                functions[(cell, pin)] = compile(text, f"{cell}.{pin}", "eval")
    return functions


def leaf_value(name):
    """The same random patterns for a leaf in both netlists: four groups of
    which the ones are 50%, 50%, 12.5% and 87.5% likely, so that wide
    decodes are hit too"""
    generator = random.Random(name)
    size = PATTERNS // GROUPS
    words = [generator.getrandbits(size) for _ in range(7)]
    groups = [words[0], words[1], words[2] & words[3] & words[4], words[4] | words[5] | words[6]]
    value = 0
    for index, bits in enumerate(groups):
        value |= bits << (index * size)
    return value


class Simulation:
    """Values of every net under the patterns"""

    def __init__(self, netlist, functions, leaves):
        self.netlist = netlist
        self.functions = functions
        self.leaves = leaves
        self.of_net = {}

    def leaf(self, key):
        if key not in self.leaves:
            self.leaves[key] = leaf_value(key)
        return self.leaves[key]

    def net(self, net):
        if net in self.of_net:
            return self.of_net[net]
        open_nets = set()
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            if current in self.of_net:
                continue
            driver = self.netlist.drivers.get(current)
            if driver is None:
                self.of_net[current] = 0
                continue
            inst, pin = driver
            if inst == "port":
                self.of_net[current] = self.leaf(f"port {pin}")
                continue
            master = self.netlist.masters[inst]
            if master in TIE:
                self.of_net[current] = MASK if TIE[master] == "1" else 0
                continue
            if SEQUENTIAL.match(master):
                self.of_net[current] = self.leaf(f"{inst} {pin}")
                continue
            inputs = [(p, n) for p, n in self.netlist.pins[inst].items()
                      if (inst, p) in self.netlist.loads.get(n, ())]
            if not expanded:
                open_nets.add(current)
                stack.append((current, True))
                for _, n in inputs:
                    if n in open_nets and n not in self.of_net:
                        raise SystemExit(f"netlist_patch: combinational loop through {n}")
                    if n not in self.of_net:
                        stack.append((n, False))
                continue
            open_nets.discard(current)
            code = self.functions.get((master, pin))
            if code is None:
                raise SystemExit(f"netlist_patch: no function for {master} {pin}")
            values = {p: self.of_net[n] for p, n in inputs}
            self.of_net[current] = eval(code, {}, values) & MASK
        return self.of_net[net]


def endpoints(netlist):
    """Every input pin of a sequential cell, and every output port"""
    for inst, master in netlist.masters.items():
        if SEQUENTIAL.match(master):
            for pin, net in netlist.pins[inst].items():
                if (inst, pin) in netlist.loads.get(net, ()):
                    yield (inst, pin), net
    for port in netlist.outputs:
        yield ("port", port), port


def sibling(name, known):
    """The same register with the next lower index, if the start has it"""
    found = re.match(r"^(.*)\[(\d+)\](.*)$", name)
    if not found:
        return None
    stem, index, tail = found.groups()
    for lower in range(int(index) - 1, -1, -1):
        candidate = f"{stem}[{lower}]{tail}"
        if candidate in known:
            return candidate
        for other in known:
            if other.startswith(f"{stem}[{lower}]"):
                return other
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="netlist that the start layout was built from")
    parser.add_argument("--new", required=True, help="netlist of the patched RTL")
    parser.add_argument("--start", required=True, help="DEF of the start layout")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    outputs = read_directions(arguments.lib)
    functions = read_functions(arguments.lib)
    old = read_verilog(arguments.old, outputs)
    new = read_verilog(arguments.new, outputs)
    start = read_def(arguments.start, outputs)
    leaves = {}
    old_values = Simulation(old, functions, leaves)
    new_values = Simulation(new, functions, leaves)

    # Old nets by value, the first with a driver that the start still has
    old_by_value = {}
    for net, (inst, pin) in old.drivers.items():
        if inst != "port" and BUFFER.match(old.masters[inst]):
            continue
        if inst != "port" and start.masters.get(inst) is None:
            continue
        if inst != "port" and unscanned(start.masters[inst]) != unscanned(old.masters[inst]):
            continue
        value = old_values.net(net)
        if value in (0, MASK):
            continue
        old_by_value.setdefault(value, (inst, pin))

    old_endpoints = {key: old_values.net(net) for key, net in endpoints(old)}
    changed = []
    for key, net in endpoints(new):
        value = new_values.net(net)
        if old_endpoints.get(key) != value:
            changed.append((key, net))
    new_registers = sorted({inst for (inst, _), _ in changed if inst != "port" and inst not in old.masters})

    commands = []
    created = {}
    copied = []

    def reference(net):
        """A start-layout reference for a net of the new netlist"""
        value = new_values.net(net)
        driver = new.drivers.get(net)
        if driver and driver[0] in new_registers:
            return f"{{new {arguments.prefix}{net}}}"
        if value in old_by_value:
            inst, pin = old_by_value[value]
            if inst == "port":
                return f"{{port {pin}}}"
            return f"{{at {inst} {pin}}}"
        if driver is None or driver[0] == "port":
            raise SystemExit(f"netlist_patch: net {net} has no counterpart in the start layout")
        inst, pin = driver
        master = new.masters[inst]
        if SEQUENTIAL.match(master):
            raise SystemExit(f"netlist_patch: register output {net} has no counterpart in the start layout")
        if BUFFER.match(master):
            inputs = [n for p, n in new.pins[inst].items() if (inst, p) in new.loads.get(n, ())]
            return reference(inputs[0])
        if net not in created:
            name = f"{arguments.prefix}{net}"
            created[net] = name
            if master in TIE:
                commands.append(f"eco_net {{{name}}}")
                commands.append(f"eco_instance {{{arguments.prefix}{inst}}} {master} {{{pin} {{new {name}}}}}")
                copied.append(inst)
                return f"{{new {name}}}"
            connections = []
            for input_pin, input_net in sorted(new.pins[inst].items()):
                if input_pin == pin:
                    continue
                connections.append(f"{input_pin} {reference(input_net)}")
            commands.append(f"eco_net {{{name}}}")
            connections.append(f"{pin} {{new {name}}}")
            commands.append(f"eco_instance {{{arguments.prefix}{inst}}} {master} {{{' '.join(connections)}}}")
            copied.append(inst)
        return f"{{new {created[net]}}}"

    # New registers first, so that cones can read their outputs
    for inst in new_registers:
        master = new.masters[inst]
        related = sibling(inst, start.masters)
        if related is None or related not in old.masters:
            raise SystemExit(f"netlist_patch: new register {inst} has no sibling in the start layout")
        register_outputs = []
        for pin, net in new.pins[inst].items():
            if (inst, pin) not in new.loads.get(net, ()):
                commands.append(f"eco_net {{{arguments.prefix}{net}}}")
                created[net] = f"{arguments.prefix}{net}"
                register_outputs.append(f"{pin} {{new {arguments.prefix}{net}}}")
        commands.append(f"eco_register {{{inst}}} {SCAN_MASTER.get(master, master)} {{{related}}} "
                        f"{{{' '.join(register_outputs)}}}")

    for (inst, pin), net in changed:
        if inst == "port":
            raise SystemExit(f"netlist_patch: output port {pin} changed, which the patch does not handle")
        if inst in new_registers:
            related = sibling(inst, start.masters)
            if old_values.net(old.pins[related][pin]) == new_values.net(net) and pin != "D":
                commands.append(f"eco_connect {{{inst}}} {pin} {{at {related} {pin}}}")
                continue
            commands.append(f"eco_connect {{{inst}}} {pin} {reference(net)}")
            continue
        commands.append(f"eco_connect {{{inst}}} {pin} {reference(net)}")

    with open(arguments.out, "w") as handle:
        handle.write("# Generated by eco/netlist_patch.py from\n")
        handle.write(f"#   {arguments.old}\n#   {arguments.new}\n#   {arguments.start}\n")
        for (inst, pin), _ in changed:
            handle.write(f"# changed: {inst} {pin}\n")
        handle.write("\n".join(commands) + "\n")

    print(f"netlist patch: {len(changed)} changed endpoints, {len(new_registers)} new registers, "
          f"{len(copied)} gates copied")
    for (inst, pin), _ in changed:
        print(f"netlist patch: changed {inst} {pin}")


if __name__ == "__main__":
    main()
