#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_spares.py : spare-cell edit list for the functional ECO
# ----------------------------------------------------------------------------
"""Usage: eco_spares.py [--rewrite-spares] [--new-synth NETLIST]"""

import argparse
import gzip
import itertools
import json
import math
import os
import random
import re
import sys
import time

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
OLD_SYNTH = "build/synth/frx.v"
NEW_SYNTH = "build/eco/synth/frx.v"
LAYOUT = "build/flow/final/frx.v"
LAYOUT_DEF = "build/flow/final/frx.def"
SETTINGS = "flow/settings.tcl"
OUT_DIR = "build/eco/flow"
EDITS = "build/eco/flow/edits.txt"
PATCHED = "build/eco/flow/frx_patched.v"
SYNTH_PATCHED = "build/eco/flow/frx_synth.v"
TIED = "eco_synth_tie_net"
REPORT = "build/eco/flow/reports/eco_spares.rpt"
SPARES_USED = "eco/spares_used.txt"

CHANGED_UNIT = "u_apb_regs."
MACROS = ("fakeram_256x128", "fakeregfile_128x64")
CONSTANT_INPUTS = {"scan_en": 0}

SEED = 20261
WIDTH = 1 << 14
BATCHES = 4
SEARCH_WIDTH = 1 << 17
MAX_SUPPORT = 6
MAX_CELLS = 3

# One part in sixteen stands in for a rare value, so that a decode of a
# dozen bits (an address of zero) is met in about half of those patterns.
BIAS_TERMS = 4


class EcoError(Exception):
    pass


# ---------------------------------------------------------------- cell functions
def liberty_files():
    home = os.environ.get("FLOW_HOME")
    if not home:
        raise EcoError("FLOW_HOME is not set")
    folder = os.path.join(home, "platforms", "asap7", "lib", "NLDM")
    files = []
    for vt in ("R", "L", "SL"):
        for family, date in (("AO", "211120"), ("INVBUF", "220122"), ("OA", "211120"), ("SIMPLE", "211120")):
            files.append(os.path.join(folder, f"asap7sc7p5t_{family}_{vt}VT_SS_nldm_{date}.lib.gz"))
        files.append(os.path.join(folder, f"asap7sc7p5t_SEQ_{vt}VT_SS_nldm_220123.lib"))
    for path in files:
        if not os.path.isfile(path):
            raise EcoError(f"missing Liberty file {path}")
    return files


def expression_to_python(text):
    """A Liberty function as Python on bit vectors, with M the all-ones mask."""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!*+^()&|']", text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        raise EcoError(f"unparsed Liberty function {text!r}")
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return f"(M ^ {primary()})"
        if token == "(":
            inner = either()
            if take() != ")":
                raise EcoError(f"unbalanced Liberty function {text!r}")
            value = inner
        elif token == "0":
            value = "0"
        elif token == "1":
            value = "M"
        elif re.match(r"[A-Za-z_]", token):
            value = token
        else:
            raise EcoError(f"unparsed Liberty function {text!r}")
        while peek() == "'":
            take()
            value = f"(M ^ {value})"
        return value

    def both():
        value = primary()
        while peek() in ("*", "&") or (peek() is not None and (peek() in "!(01" or peek()[0].isalpha())):
            if peek() in ("*", "&"):
                take()
            value = f"({value} & {primary()})"
        return value

    def differ():
        value = both()
        while peek() == "^":
            take()
            value = f"({value} ^ {both()})"
        return value

    def either():
        value = differ()
        while peek() in ("+", "|"):
            take()
            value = f"({value} | {differ()})"
        return value

    result = either()
    if position != len(tokens):
        raise EcoError(f"unparsed Liberty function {text!r}")
    return result


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.state = None
        self.clock_gate = False

    def compile(self):
        self.functions = {}
        for pin, text in self.outputs.items():
            if text is None:
                continue
            body = expression_to_python(text)
            names = self.inputs + list(self.state[:2] if self.state else [])
            used = [name for name in names if re.search(r"\b" + name + r"\b", body)]
            arguments = ", ".join(["M"] + used)
            self.functions[pin] = (eval(f"lambda {arguments}: ({body}) & M"), used)


def read_liberty(needed):
    cells = {}
    for path in liberty_files():
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text, re.M):
            if match.group(1) not in needed:
                continue
            start = match.end()
            end = text.find("\n  cell (", start)
            body = text[start:end if end > 0 else len(text)]
            cell = Cell(match.group(1))
            cell.clock_gate = "clock_gating_integrated_cell" in body
            for pin in re.finditer(r"^\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)(?=^\s*pin\s*\(|\Z)", body, re.M | re.S):
                name, pin_body = pin.group(1), pin.group(2)
                direction = re.search(r"direction\s*:\s*(\w+)", pin_body)
                if not direction:
                    continue
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                if direction.group(1) == "input":
                    cell.inputs.append(name)
                elif direction.group(1) == "output":
                    cell.outputs[name] = function.group(1) if function else None
            flop = re.search(r"\bff\s*\(\s*(\w+)\s*,\s*(\w+)\s*\)\s*\{(.*?)\}", body, re.S)
            if flop:
                next_state = re.search(r"next_state\s*:\s*\"([^\"]*)\"", flop.group(3)).group(1)
                cell.state = (flop.group(1), flop.group(2), next_state)
            latch = re.search(r"\blatch\s*\(\s*(\w+)\s*,\s*(\w+)\s*\)", body)
            if latch:
                cell.state = (latch.group(1), latch.group(2), None)
            cells[cell.name] = cell
    for cell in cells.values():
        cell.compile()
    for name in MACROS:
        path = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lib", "NLDM", name + ".lib")
        with open(path) as handle:
            text = handle.read()
        macro = Cell(name)
        for match in re.finditer(r"\b(?:pin|bus)\s*\(\s*(\w+)\s*\)\s*\{", text):
            pin = match.group(1)
            direction = re.compile(r"direction\s*:\s*(\w+)").search(text, match.end()).group(1)
            if direction == "output":
                macro.outputs[pin] = None
            else:
                macro.inputs.append(pin)
        macro.functions = {}
        cells[name] = macro
    missing = needed - set(cells)
    if missing:
        raise EcoError(f"no Liberty cell for {', '.join(sorted(missing))}")
    return cells


# ---------------------------------------------------------------- netlists
NET_TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\s*\[\s*\d+\s*\])?|\d+'[bB][01]+")
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
DECLARATION = re.compile(r"^(input|output|wire)\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", re.S)


def net_name(token):
    if token.startswith("\\"):
        return token[1:]
    return re.sub(r"\s+", "", token)


class Instance:
    __slots__ = ("name", "cell", "pins", "spelling")

    def __init__(self, name, cell, pins, spelling):
        self.name = name
        self.cell = cell
        self.pins = pins
        self.spelling = spelling


class Netlist:
    """A flat gate netlist: instances, ports and the first spelling of each name."""

    def __init__(self, path):
        self.path = path
        self.instances = {}
        self.inputs = []
        self.outputs = []
        self.spelling = {}
        self.statements = []
        with open(path) as handle:
            self.text = handle.read()
        body = re.sub(r"//[^\n]*|/\*.*?\*/", "", self.text, flags=re.S)
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement or statement.startswith("endmodule"):
                continue
            if statement.startswith("module"):
                continue
            declaration = DECLARATION.match(statement)
            if declaration:
                self.declare(declaration)
                continue
            self.add_instance(statement)
        if not self.instances:
            raise EcoError(f"{path}: no instance read")

    def declare(self, match):
        kind, high, low, names = match.groups()
        for name in re.findall(r"\\\S+|[A-Za-z_][\w$]*", names):
            if high is None:
                bits = [net_name(name)]
            else:
                step = -1 if int(high) >= int(low) else 1
                bits = [f"{net_name(name)}[{index}]" for index in range(int(high), int(low) + step, step)]
            if kind == "input":
                self.inputs.extend(bits)
            elif kind == "output":
                self.outputs.extend(bits)
            for bit in bits:
                self.spelling.setdefault(bit, name if name.startswith("\\") else bit)

    def add_instance(self, statement):
        head = re.match(r"(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", statement, re.S)
        if not head:
            raise EcoError(f"{self.path}: unparsed statement {statement[:80]!r}")
        cell, token, connections = head.groups()
        pins = {}
        for pin, expression in PIN.findall(connections):
            nets = [net_name(item) for item in NET_TOKEN.findall(expression)]
            for item in NET_TOKEN.findall(expression):
                self.spelling.setdefault(net_name(item), item if item.startswith("\\") else net_name(item))
            if not nets:
                continue
            pins[pin] = nets[0] if not expression.startswith("{") else nets
        name = net_name(token)
        if name in self.instances:
            raise EcoError(f"{self.path}: instance {name} twice")
        self.instances[name] = Instance(name, cell, pins, token)


# ---------------------------------------------------------------- simulation
class Circuit:
    """The combinational view of a netlist in functional mode: its sources
    (inputs, register states, macro and clock gate outputs), its gates in
    order, and the next-state net of every register."""

    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.driver = {}
        self.loads = {}
        self.sources = {}
        self.constants = {}
        self.registers = {}
        gates = {}
        for net in netlist.inputs:
            if net in CONSTANT_INPUTS:
                self.constants[net] = CONSTANT_INPUTS[net]
            else:
                self.sources[net] = net
            self.driver[net] = None
        for instance in netlist.instances.values():
            cell = cells[instance.cell]
            for pin, nets in instance.pins.items():
                if pin in cell.outputs:
                    for index, net in enumerate(nets if isinstance(nets, list) else [nets]):
                        if net in self.driver:
                            raise EcoError(f"{netlist.path}: net {net} has two drivers")
                        self.driver[net] = (instance.name, pin)
                        if cell.name in MACROS:
                            width = len(nets) if isinstance(nets, list) else 1
                            self.sources[net] = f"{instance.name}/{pin}[{width - 1 - index}]"
                        elif cell.clock_gate:
                            self.sources[net] = f"{instance.name}/{pin}"
                else:
                    for net in nets if isinstance(nets, list) else [nets]:
                        self.loads.setdefault(net, []).append((instance.name, pin))
            if cell.state:
                if cell.state[2]:
                    self.registers[instance.name] = instance.pins.get("D")
                self.sources["state " + instance.name] = instance.name
            if cell.name in MACROS or cell.clock_gate:
                continue
            outputs = []
            for pin, (function, used) in cell.functions.items():
                if pin not in instance.pins:
                    continue
                arguments = []
                for name in used:
                    if cell.state and name in cell.state[:2]:
                        arguments.append(("state " + instance.name, name == cell.state[1]))
                    elif name in instance.pins:
                        arguments.append((instance.pins[name], False))
                    else:
                        raise EcoError(f"{netlist.path}: {instance.name} has no net on {name}")
                outputs.append((function, arguments, instance.pins[pin]))
            if outputs:
                gates[instance.name] = outputs
        self.order = self.sort(gates)

    def sort(self, gates):
        """Gates in an order in which every input is known before its use."""
        known = set(self.sources) | set(self.constants)
        waiting = {}
        ready = []
        for name, outputs in gates.items():
            needs = {net for _, arguments, _ in outputs for net, _ in arguments if net not in known}
            if needs:
                waiting[name] = needs
            else:
                ready.append(name)
        users = {}
        for name, needs in waiting.items():
            for net in needs:
                users.setdefault(net, []).append(name)
        order = []
        while ready:
            name = ready.pop()
            order.append((name, gates[name]))
            for _, _, net in gates[name]:
                for user in users.get(net, []):
                    waiting[user].discard(net)
                    if not waiting[user]:
                        ready.append(user)
                        del waiting[user]
        if waiting:
            loose = sorted(waiting)[:5]
            raise EcoError(f"{self.netlist.path}: {len(waiting)} gates with an undriven input or a loop, "
                           f"such as {', '.join(loose)}")
        return order

    def cone(self, nets):
        """Names of the gates that the given nets depend on."""
        position = {name: index for index, (name, _) in enumerate(self.order)}
        outputs = {net: name for name, gate in self.order for _, _, net in gate}
        needed = set()
        stack = [net for net in nets if net in outputs]
        while stack:
            name = outputs[stack.pop()]
            if name in needed:
                continue
            needed.add(name)
            for _, arguments, _ in self.order[position[name]][1]:
                stack.extend(net for net, _ in arguments if net in outputs)
        return needed

    def support(self, nets):
        """Source names that the given nets depend on."""
        needed = self.cone(nets)
        found = set()
        for name, gate in self.order:
            if name in needed:
                for _, arguments, _ in gate:
                    found.update(self.sources[net] for net, _ in arguments if net in self.sources)
        found.update(self.sources[net] for net in nets if net in self.sources)
        return found

    def simulate(self, patterns, gates=None):
        mask = patterns.mask
        sources = self.sources
        if gates is not None:
            used = {net for name, gate in self.order if name in gates for _, arguments, _ in gate
                    for net, _ in arguments}
            sources = {net: name for net, name in sources.items() if net in used}
        values = {net: patterns.value(name) for net, name in sources.items()}
        values.update({net: mask if value else 0 for net, value in self.constants.items()})
        for name, gate in self.order:
            if gates is not None and name not in gates:
                continue
            for function, arguments, net in gate:
                values[net] = function(mask, *[mask ^ values[source] if invert else values[source]
                                               for source, invert in arguments])
        return values


class Patterns:
    """Biased random source values: every pattern draws its sources with a
    probability of one, of one half or of fifteen in sixteen."""

    def __init__(self, width, batch):
        self.width = width
        self.batch = batch
        self.mask = (1 << width) - 1
        self.cache = {}
        draw = random.Random(f"{SEED}:{batch}:classes")
        classes = [draw.randrange(3) for _ in range(width)]
        self.classes = [int("".join("1" if value == kind else "0" for value in classes), 2) for kind in range(3)]

    def value(self, name):
        if name not in self.cache:
            draw = random.Random(f"{SEED}:{self.batch}:{name}")
            rare = self.mask
            often = 0
            for _ in range(BIAS_TERMS):
                rare &= draw.getrandbits(self.width)
                often |= draw.getrandbits(self.width)
            even = draw.getrandbits(self.width)
            low, middle, high = self.classes
            self.cache[name] = (rare & low) | (even & middle) | (often & high)
        return self.cache[name]


# ---------------------------------------------------------------- layout
def def_name(spelling):
    """The DEF's name of a netlist name, as the router knows it."""
    if spelling.startswith("\\"):
        return re.sub(r"([\[\]/])", r"\\\1", spelling[1:].rstrip())
    return spelling


class Layout:
    """Cell centres in um from the DEF and the kit LEF, and the DEF's names."""

    def __init__(self, path):
        home = os.environ["FLOW_HOME"]
        sizes = {}
        lef_files = [f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
        for name in lef_files + [macro + ".lef" for macro in MACROS]:
            with open(os.path.join(home, "platforms", "asap7", "lef", name)) as handle:
                text = handle.read()
            for macro, width, height in re.findall(r"^MACRO\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text,
                                                    re.M | re.S):
                sizes[macro] = (float(width), float(height))
        self.centre = {}
        self.master = {}
        self.nets = set()
        self.upper = set()
        self.length = {}
        units = None
        section = None
        net = None
        with open(path) as handle:
            for line in handle:
                if section == "nets" and net and ("ROUTED" in line or "NEW" in line):
                    words = line.split()
                    if UPPER_WIRING.intersection(words):
                        self.upper.add(net)
                    points = re.findall(r"\(\s*(\S+)\s+(\S+)\s*(?:\S+\s*)?\)", line)
                    if len(points) == 2 and units:
                        (x0, y0), (x1, y1) = points
                        x1 = x0 if x1 == "*" else x1
                        y1 = y0 if y1 == "*" else y1
                        self.length[net] = self.length.get(net, 0.0) + \
                            (abs(int(x1) - int(x0)) + abs(int(y1) - int(y0))) / units
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = float(line.split()[3])
                elif line.startswith("COMPONENTS"):
                    section = "components"
                elif line.startswith("NETS"):
                    section = "nets"
                elif line.startswith("END "):
                    section = None
                elif section == "components" and line.startswith("    - "):
                    parts = line.split()
                    if parts[2].startswith(("FILLER", "TAPCELL", "DECAP")):
                        continue
                    place = parts.index("PLACED") if "PLACED" in parts else parts.index("FIXED")
                    self.master[parts[1]] = parts[2]
                    width, height = sizes.get(parts[2], (0.0, 0.0))
                    if parts[place + 5] not in ("N", "S", "FN", "FS"):
                        width, height = height, width
                    self.centre[parts[1]] = (int(parts[place + 2]) / units + width / 2,
                                             int(parts[place + 3]) / units + height / 2)
                elif section == "nets" and line.startswith("    - "):
                    net = line.split()[1]
                    self.nets.add(net)
        if not units or not self.centre or not self.nets:
            raise EcoError(f"{path}: no units, components or nets read")


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


# ---------------------------------------------------------------- spares
def spare_kinds():
    with open(SETTINGS) as handle:
        text = handle.read()
    prefix = re.search(r"^set\s+SPARE_PREFIX\s+(\S+)", text, re.M)
    group = re.search(r"^set\s+SPARE_GROUP\s*\{(.*?)\}", text, re.M | re.S)
    if not prefix or not group:
        raise EcoError(f"{SETTINGS}: no SPARE_PREFIX or SPARE_GROUP")
    words = group.group(1).split()
    kinds = {}
    for master, count in zip(words[0::2], words[1::2]):
        kinds[re.sub(r"_ASAP7.*$", "", master).lower()] = (master, int(count))
    return prefix.group(1), kinds


class Reach:
    """Every logic cell stays within the reach of a free spare of each kind,
    as the spare check measures it (centre to centre), so that a spare is
    taken only where another of its kind still covers its neighbours."""

    def __init__(self, layout, groups, prefix, reach):
        self.reach = reach
        self.logic = {}
        for name, centre in layout.centre.items():
            master = layout.master[name]
            if name.startswith(prefix) or master.startswith("TIE") or master in MACROS:
                continue
            self.logic.setdefault(self.key(centre), []).append(centre)
        self.spares = {}
        for group in groups.values():
            for kind, entries in group.cells.items():
                for _, name in entries:
                    self.spares[name] = (kind, layout.centre[def_name(name)])

        self.alone = {}

    def key(self, place):
        return int(place[0] // self.reach), int(place[1] // self.reach)

    def near(self, bins, place):
        column, row = self.key(place)
        for i in range(column - 1, column + 2):
            for j in range(row - 1, row + 2):
                yield from bins.get((i, j), [])

    def keeps(self, taken):
        """Whether the taken spares of each kind leave their neighbours covered."""
        by_kind = {}
        for name in taken:
            by_kind.setdefault(self.spares[name][0], set()).add(name)
        for names in by_kind.values():
            key = frozenset(names)
            if key not in self.alone:
                self.alone[key] = all(self.keeps_all({name}) for name in names) and self.keeps_all(names)
            if not self.alone[key]:
                return False
        return True

    def keeps_all(self, taken):
        """Whether the cells near each taken spare keep a free one of its kind."""
        for kind in {self.spares[name][0] for name in taken}:
            free = {}
            for name, (other, place) in self.spares.items():
                if other == kind and name not in taken:
                    free.setdefault(self.key(place), []).append(place)
            for name in taken:
                if self.spares[name][0] != kind:
                    continue
                for cell in self.near(self.logic, self.spares[name][1]):
                    if math.dist(cell, self.spares[name][1]) > self.reach:
                        continue
                    if not any(math.dist(cell, place) <= self.reach for place in self.near(free, cell)):
                        return False
        return True


def spare_reach():
    with open(SETTINGS) as handle:
        match = re.search(r"^set\s+SPARE_REACH\s+([\d.]+)", handle.read(), re.M)
    if not match:
        raise EcoError(f"{SETTINGS}: no SPARE_REACH")
    return float(match.group(1))


class Group:
    def __init__(self, number):
        self.number = number
        self.cells = {}
        self.tie_net = None
        self.centre = None


def read_spares(netlist, cells, layout, prefix, kinds):
    """Spare groups by number, each cell checked to be unused: its inputs
    on the group's tie net, its outputs on no net."""
    groups = {}
    pattern = re.compile(re.escape(prefix) + r"g(\d+)_(\w+?)_(\d+)$")
    for instance in netlist.instances.values():
        match = pattern.match(instance.name)
        if not match:
            continue
        number, kind, index = int(match.group(1)), match.group(2), int(match.group(3))
        group = groups.setdefault(number, Group(number))
        group.tie_net = f"{prefix}g{number}_tie_net"
        cell = cells[instance.cell]
        for pin, net in instance.pins.items():
            if pin in cell.outputs:
                raise EcoError(f"spare {instance.name} drives {net} in release 1.3")
            if pin != "CLK" and net != group.tie_net:
                raise EcoError(f"spare {instance.name}/{pin} is on {net}, not on its tie net")
        group.cells.setdefault(kind, []).append((index, instance.name))
    if not groups:
        raise EcoError(f"{netlist.path}: no spare cells named {prefix}g<N>_<kind>_<index>")
    for group in groups.values():
        for kind, (master, count) in kinds.items():
            if len(group.cells.get(kind, [])) != count:
                raise EcoError(f"spare group g{group.number} holds {len(group.cells.get(kind, []))} {kind}, "
                               f"not {count}")
        members = [layout.centre[def_name(netlist.instances[name].spelling)]
                   for entries in group.cells.values() for _, name in entries]
        group.centre = (sum(x for x, _ in members) / len(members), sum(y for _, y in members) / len(members))
        for kind in group.cells:
            group.cells[kind].sort()
    return groups


# ---------------------------------------------------------------- changed logic
def compare_points(circuit, cells):
    """Register next states, outputs and macro and clock gate inputs, by name."""
    points = {f"register {name}": net for name, net in circuit.registers.items()}
    points.update({f"output {net}": net for net in circuit.netlist.outputs})
    for instance in circuit.netlist.instances.values():
        cell = cells[instance.cell]
        if cell.name in MACROS or cell.clock_gate:
            for pin in cell.inputs:
                nets = instance.pins.get(pin)
                for index, net in enumerate(nets if isinstance(nets, list) else [nets] if nets else []):
                    width = len(nets) if isinstance(nets, list) else 1
                    points[f"input {instance.name}/{pin}[{width - 1 - index}]"] = net
    return points


def changed_points(old, new, cells):
    old_points = compare_points(old, cells)
    new_points = compare_points(new, cells)
    if set(old_points) != set(new_points):
        missing = sorted(set(old_points) ^ set(new_points))[:5]
        raise EcoError(f"the synthesized netlists differ in their registers or ports: {', '.join(missing)}")
    changed = set()
    for batch in range(BATCHES):
        patterns = Patterns(WIDTH, batch)
        old_values = old.simulate(patterns)
        new_values = new.simulate(patterns)
        for point in old_points:
            if old_values[old_points[point]] != new_values[new_points[point]]:
                changed.add(point)
    return sorted(changed)


# ---------------------------------------------------------------- support search
class Tap:
    """A class of layout nets with one signature: members of either polarity."""

    def __init__(self, signature, mask):
        self.key = min(signature, mask ^ signature)
        self.same = []
        self.inverted = []

    def add(self, net, signature):
        (self.same if signature == self.key else self.inverted).append(net)

    def members(self):
        return self.same + self.inverted


def allowed_gates(circuit, support):
    """Gates of the layout whose inputs all stem from the given sources."""
    known = {net for net, name in circuit.sources.items() if name in support} | set(circuit.constants)
    gates = set()
    for name, gate in circuit.order:
        if all(net in known for _, arguments, _ in gate for net, _ in arguments):
            gates.add(name)
            known.update(net for _, _, net in gate)
    return gates, known


def entropy(part, target, mask):
    ones = (part & target).bit_count()
    zeros = (part & ~target & mask).bit_count()
    total = ones + zeros
    return sum(-count * math.log(count / total) for count in (ones, zeros) if count)


def conflicts(part, target, mask):
    return min((part & target).bit_count(), (part & ~target & mask).bit_count())


def split(parts, signature, target, mask):
    pieces = []
    for part in parts:
        for piece in (part & signature, part & ~signature & mask):
            if piece and conflicts(piece, target, mask):
                pieces.append(piece)
    return pieces


def find_support(target, taps, first, closeness, mask):
    """Taps on which the target depends, chosen greedily by the entropy that
    is left, nearest first among equals; the present D net is the first."""
    chosen = [first]
    parts = split([mask], first.key, target, mask)
    left = {first: sum(conflicts(part, target, mask) for part in parts)}
    while parts:
        if len(chosen) == MAX_SUPPORT:
            raise EcoError(f"no support of {MAX_SUPPORT} nets found")
        best = None
        for tap in taps:
            if tap in chosen:
                continue
            score = sum(entropy(part & tap.key, target, mask) + entropy(part & ~tap.key & mask, target, mask)
                        for part in parts)
            rank = (round(score, 6), closeness(tap))
            if best is None or rank < best[0]:
                best = (rank, tap)
        chosen.append(best[1])
        parts = split(parts, best[1].key, target, mask)
        left[best[1]] = sum(conflicts(part, target, mask) for part in parts)
    for tap in list(reversed(chosen[1:])):
        rest = [other for other in chosen if other is not tap]
        parts = [mask]
        for other in rest:
            parts = split(parts, other.key, target, mask)
        if not parts:
            chosen = rest
    return chosen, left


def truth_table(target, chosen, mask):
    """Onset and care set over the chosen taps, minterm m having bit i for tap i."""
    onset = 0
    care = 0
    for minterm in range(1 << len(chosen)):
        part = mask
        for index, tap in enumerate(chosen):
            part &= tap.key if minterm >> index & 1 else mask ^ tap.key
        if part:
            care |= 1 << minterm
            if part & target:
                onset |= 1 << minterm
    return onset, care


# ---------------------------------------------------------------- mapping
class Mapper:
    """Smallest chains of spare gates for a function with don't cares. Each
    gate takes sources (taps of either polarity that exist, or the tie net)
    and the gate below it, on any number of its pins."""

    HOLE = -1

    def __init__(self, kinds, cells, sources, variables):
        self.sources = sources
        self.full = (1 << (1 << variables)) - 1
        self.kinds = {}
        for kind, (master, count) in kinds.items():
            cell = cells[master]
            if cell.state or kind.startswith("buf") or len(cell.functions) != 1:
                continue
            output, (function, pins) = next(iter(cell.functions.items()))
            self.kinds[kind] = (function, pins, count, output)
        self.assignments = {kind: self.canonical(kind) for kind in self.kinds}
        self.levels = [None, {}]
        for kind, (plain, _) in self.assignments.items():
            for assignment in plain:
                value = self.evaluate(kind, assignment, 0)
                self.levels[1].setdefault(value, []).append(((kind, assignment),))

    def canonical(self, kind):
        """Pin assignments up to the pin swaps that leave the gate's function
        unchanged, without and with the hole."""
        function, pins = self.kinds[kind][:2]
        size = len(pins)
        projections = [sum(1 << m for m in range(1 << size) if m >> pin & 1) for pin in range(size)]
        mask = (1 << (1 << size)) - 1
        reference = function(mask, *projections)
        swaps = [order for order in itertools.permutations(range(size))
                 if function(mask, *[projections[pin] for pin in order]) == reference]
        plain = []
        holed = []
        symbols = list(range(len(self.sources))) + [self.HOLE]
        for assignment in itertools.product(symbols, repeat=size):
            if assignment != min(tuple(assignment[pin] for pin in order) for order in swaps):
                continue
            (holed if self.HOLE in assignment else plain).append(assignment)
        return plain, holed

    def evaluate(self, kind, assignment, below):
        function = self.kinds[kind][0]
        return function(self.full, *[below if symbol == self.HOLE else self.sources[symbol][0]
                                     for symbol in assignment])

    def fits(self, chain):
        used = {}
        for kind, _ in chain:
            used[kind] = used.get(kind, 0) + 1
        return all(count <= self.kinds[kind][2] for kind, count in used.items())

    def level(self, size):
        while len(self.levels) <= size:
            below = self.levels[-1]
            above = {}
            for kind, (_, holed) in self.assignments.items():
                for assignment in holed:
                    for value, chains in below.items():
                        result = self.evaluate(kind, assignment, value)
                        for chain in chains:
                            grown = chain + ((kind, assignment),)
                            if self.fits(grown):
                                above.setdefault(result, []).append(grown)
            self.levels.append(above)
        return self.levels[size]

    def solve(self, onset, care, rank):
        low = onset & care
        high = onset | (self.full & ~care)
        for size in range(1, MAX_CELLS + 1):
            found = []
            if size == 1:
                for value, chains in self.levels[1].items():
                    if value & low == low and not value & ~high:
                        found.extend(chains)
            else:
                below = self.level(size - 1)
                for kind, (_, holed) in self.assignments.items():
                    for assignment in holed:
                        zero = self.evaluate(kind, assignment, 0)
                        one = self.evaluate(kind, assignment, self.full)
                        zero_ok = self.full & ~(low & ~zero) & ~(zero & ~high)
                        one_ok = self.full & ~(low & ~one) & ~(one & ~high)
                        if zero_ok | one_ok != self.full:
                            continue
                        need = self.full & ~zero_ok
                        for value, chains in below.items():
                            if value & need == need and not value & ~one_ok:
                                found.extend(chain + ((kind, assignment),) for chain in chains
                                             if self.fits(chain + ((kind, assignment),)))
            if found:
                return sorted(set(found), key=rank)
        return []


# ---------------------------------------------------------------- choices
SEARCH_PATTERNS = {}

# A net that a port buffer drives counts this much farther, so that an
# internal copy of the same signal near the spares is taken first.
PORT_BUFFER_PENALTY = 25.0

# A tapped net is routed again from scratch, so its release wiring counts as
# distance. Nets with wires or vias on M5 or above are left out while
# another support can be found, so that the change leaves those masks alone.
UPPER_WIRING = {"M5", "M6", "M7", "M8", "M9", "VIA45", "VIA56", "VIA67", "VIA78", "VIA89"}


class Change:
    """One changed register: its new D function on taps, the gates that
    make it, and the spares that it takes."""

    def __init__(self, register):
        self.register = register
        self.short = re.sub(r"[\[\]]", "", register[len(CHANGED_UNIT):].split("$")[0]).replace(".", "_")
        self.taps = []
        self.chain = None
        self.group = None
        self.spares = []
        self.tap_nets = {}


def net_cost(net, layout, buffered):
    """Distance that a tap adds besides its own: port buffer and release wiring."""
    name = def_name(net)
    return (PORT_BUFFER_PENALTY if net in buffered else 0.0) + layout.length.get(name, 0.0)


def net_places(circuit, layout, net):
    instances = [name for name, _ in circuit.loads.get(net, [])]
    driver = circuit.driver.get(net)
    if driver:
        instances.append(driver[0])
    return [layout.centre[def_name(circuit.netlist.instances[name].spelling)] for name in instances]


def excluded_nets(circuit, cells, spare_prefix):
    """Ports, clocks, scan enables and chain hops, ties and the spares' own nets."""
    netlist = circuit.netlist
    excluded = set(netlist.inputs) | set(netlist.outputs)
    for instance in netlist.instances.values():
        cell = cells[instance.cell]
        for pin, nets in instance.pins.items():
            nets = nets if isinstance(nets, list) else [nets]
            clock = pin in ("CLK", "SE", "SI", "GCLK", "clk", "rclk", "wclk") or cell.clock_gate
            tie = not cell.inputs and not cell.state and cell.name not in MACROS
            if clock or tie or instance.name.startswith(spare_prefix):
                excluded.update(nets)
    return excluded


def port_buffers(circuit, cells):
    """Nets driven by a buffer whose input is a port."""
    netlist = circuit.netlist
    driven = set()
    for instance in netlist.instances.values():
        cell = cells[instance.cell]
        if len(cell.inputs) == 1 and any(instance.pins.get(pin) in netlist.inputs for pin in cell.inputs):
            driven.update(net for pin, net in instance.pins.items() if pin in cell.outputs)
    return driven


def chain_ranking(first_symbols, tie_symbol):
    """Fewest cells, then the present D net as near the register as can be,
    then fewest connections."""
    def rank(chain):
        depth = 0
        for level, (_, assignment) in enumerate(reversed(chain)):
            if any(symbol in first_symbols for symbol in assignment):
                depth = level + 1
                break
        connections = sum(1 for _, assignment in chain for symbol in assignment if symbol != tie_symbol)
        return len(chain), depth, connections, repr(chain)
    return rank


def express(change, circuits, layout, cells, kinds, excluded, buffered):
    """Support search and mapping for one changed register."""
    old, new, laid = circuits
    register = change.register
    new_d = new.registers[register]
    old_d = laid.registers[register]
    support = new.support([new_d]) | laid.support([old_d])
    missing = support - set(laid.sources.values())
    if missing:
        raise EcoError(f"{register}: the new function needs {', '.join(sorted(missing)[:3])}, "
                       f"which the layout lacks")

    gates, known = allowed_gates(laid, support)
    patterns = SEARCH_PATTERNS.setdefault("search", Patterns(SEARCH_WIDTH, "search"))
    mask = patterns.mask
    target = new.simulate(patterns, new.cone([new_d]))[new_d]
    values = laid.simulate(patterns, gates)
    release_d = old.registers[register]
    if values[old_d] != old.simulate(patterns, old.cone([release_d]))[release_d]:
        raise EcoError(f"{register}: the layout's D net {old_d} differs from release 1.3's synthesis")

    for avoid_upper in (True, False):
        try:
            express_on(change, circuits, layout, cells, kinds, excluded, buffered, known, values, target, mask,
                       avoid_upper)
            return
        except EcoError as error:
            if not avoid_upper:
                raise
            print(f"{register}: {error}; taps with wiring on M5 or above are allowed next")


def express_on(change, circuits, layout, cells, kinds, excluded, buffered, known, values, target, mask,
               avoid_upper):
    """Support and mapping over the taps allowed, the present D net always."""
    old, new, laid = circuits
    register = change.register
    new_d = new.registers[register]
    old_d = laid.registers[register]
    taps = {}
    for net in sorted(known):
        value = values.get(net)
        if net.startswith("state ") or net in excluded or value in (None, 0, mask):
            continue
        name = def_name(laid.netlist.spelling.get(net, net))
        if name not in layout.nets or (avoid_upper and name in layout.upper and net != old_d):
            continue
        taps.setdefault(min(value, mask ^ value), Tap(value, mask)).add(net, value)
    first = taps[min(values[old_d], mask ^ values[old_d])]
    change.layout = layout
    change.upper_allowed = not avoid_upper

    places = {}
    for tap in taps.values():
        for net in tap.members():
            places[net] = net_places(laid, layout, net)
    centre = layout.centre[def_name(laid.netlist.instances[register].spelling)]

    def closeness(tap):
        return min(min(distance(centre, place) for place in places[net]) + net_cost(net, layout, buffered)
                   for net in tap.members())

    change.taps, change.left = find_support(target, list(taps.values()), first, closeness, mask)
    change.old_d = old_d
    change.new_d = new_d
    change.centre = centre
    change.places = places
    change.candidates = len(taps)
    change.onset, change.care = truth_table(target, change.taps, mask)

    variables = len(change.taps)
    full = (1 << (1 << variables)) - 1
    change.sources = [(0, None, False)]
    for index, tap in enumerate(change.taps):
        column = sum(1 << minterm for minterm in range(1 << variables) if minterm >> index & 1)
        if tap.same:
            change.sources.append((column, index, False))
        if tap.inverted:
            change.sources.append((full ^ column, index, True))
    first_symbols = {symbol for symbol, (_, index, _) in enumerate(change.sources) if index == 0}
    change.mapper = Mapper(kinds, cells, change.sources, variables)
    change.rank = chain_ranking(first_symbols, 0)
    change.chains = change.mapper.solve(change.onset, change.care, change.rank)
    if not change.chains:
        raise EcoError(f"{register}: no chain of at most {MAX_CELLS} spare gates makes the new function")


def place(change, groups, used, buffered, coverage):
    """The smallest chains in the group nearest the register and its taps
    that still has their kinds; the present D net stays nearest the
    register first."""
    best = None
    for number in sorted(groups):
        group = groups[number]
        free = {kind: [name for _, name in entries if name not in used] for kind, entries in group.cells.items()}
        reach = {}
        for symbol, (_, index, inverted) in enumerate(change.sources):
            if symbol == 0:
                continue
            tap = change.taps[index]
            reach[symbol] = min((min(distance(group.centre, place) for place in change.places[net]) +
                                 net_cost(net, change.layout, buffered), net)
                                for net in (tap.inverted if inverted else tap.same))
        for chain in change.chains:
            need = {}
            for kind, _ in chain:
                need[kind] = need.get(kind, 0) + 1
            if any(len(free.get(kind, [])) < count for kind, count in need.items()):
                continue
            taken = set(used)
            for kind, count in need.items():
                taken.update(free[kind][:count])
            if not coverage.keeps(taken):
                continue
            symbols = {symbol for _, assignment in chain for symbol in assignment if symbol > 0}
            cost = distance(group.centre, change.centre) + sum(reach[symbol][0] for symbol in symbols)
            rank = change.rank(chain)
            key = (rank[1], round(cost, 3), rank)
            if best is None or key < best[0]:
                best = (key, cost, group, chain, {symbol: reach[symbol][1] for symbol in symbols}, free)
    if best is None:
        raise EcoError(f"{change.register}: no spare group has the kinds of any smallest chain "
                       f"and keeps the reach of the spares left")
    _, change.cost, change.group, change.chain, change.tap_nets, free = best
    change.spares = []
    for kind, _ in change.chain:
        name = free[kind].pop(0)
        used.add(name)
        change.spares.append(name)


# ---------------------------------------------------------------- edits
def change_edits(change, mapper):
    """create_net and connect lines, in netlist names, bottom gate first."""
    edits = []
    nets = []
    for level in range(len(change.chain)):
        last = level == len(change.chain) - 1
        nets.append(f"eco_{change.short}_d" if last else f"eco_{change.short}_{level + 1}")
    change.new_nets = nets
    edits.extend(("create_net", net) for net in nets)
    for level, ((kind, assignment), spare) in enumerate(zip(change.chain, change.spares)):
        pins = mapper.kinds[kind][1]
        for pin, symbol in zip(pins, assignment):
            if symbol == Mapper.HOLE:
                edits.append(("connect", spare, pin, nets[level - 1]))
            elif symbol != 0:
                edits.append(("connect", spare, pin, change.tap_nets[symbol]))
        edits.append(("connect", spare, mapper.kinds[kind][3], nets[level]))
    edits.append(("connect", change.register, "D", nets[-1]))
    return edits


def apply_edits(netlist, edits):
    """The netlist's text with the edits made: touched instances rewritten."""
    pins = {}
    created = []
    for edit in edits:
        if edit[0] == "create_net":
            if edit[1] in netlist.spelling:
                raise EcoError(f"new net {edit[1]} exists already")
            created.append(edit[1])
            continue
        _, instance, pin, net = edit
        if instance not in netlist.instances:
            raise EcoError(f"edit names a missing instance {instance}")
        pins.setdefault(instance, dict(netlist.instances[instance].pins))[pin] = net

    def spell(net):
        text = netlist.spelling.get(net, net)
        return text + " " if text.startswith("\\") else text

    text = netlist.text
    for name, connections in pins.items():
        instance = netlist.instances[name]
        statement = re.compile(r"^[ \t]*" + re.escape(instance.cell) + r"[ \t]+" + re.escape(instance.spelling) +
                               r"\s*\(.*?\);\n", re.M | re.S)
        found = list(statement.finditer(text))
        if len(found) != 1:
            raise EcoError(f"{netlist.path}: {len(found)} statements of {name}")
        body = ",\n    ".join(f".{pin}({spell(net)})" for pin, net in connections.items())
        gap = " " if instance.spelling.startswith("\\") else ""
        text = text[:found[0].start()] + f" {instance.cell} {instance.spelling}{gap} ({body});\n" + \
            text[found[0].end():]
    wires = list(re.finditer(r"^[ \t]*wire [^;\n]*;\n", text, re.M))
    if not wires:
        raise EcoError(f"{netlist.path}: no wire declaration")
    at = wires[-1].end()
    return text[:at] + "".join(f" wire {net};\n" for net in created) + text[at:]


def synth_patch(edits, old, laid, cells, created):
    """Release 1.3's synthesized netlist with the same gates, each tap on the
    net of equal function there (through an inverter where only the
    complement exists). Sign-off proves the changed layout equal to this
    netlist, whose other cones are those that release 1.3's layout was
    proved against; a fresh synthesis of the patched RTL restructures
    other units, whose proof then stays open."""
    spares = {edit[1] for edit in edits if edit[0] == "connect" and edit[1] not in laid.registers}
    taps = sorted({edit[3] for edit in edits if edit[0] == "connect" and edit[3] not in created})
    patterns = Patterns(WIDTH, "synthesis")
    laid_values = laid.simulate(patterns, laid.cone(taps))
    support = laid.support(taps)
    old_values = old.simulate(patterns, allowed_gates(old, support)[0])
    by_value = {}
    for net in sorted(old_values, key=lambda net: (net.startswith("state "), net)):
        if not net.startswith("state "):
            by_value.setdefault(old_values[net], net)
    mask = patterns.mask
    netlist = old.netlist
    mapped = {}
    added = []
    for tap in taps:
        value = laid_values[tap]
        if tap in old_values and old_values[tap] == value:
            mapped[tap] = tap
        elif value in by_value:
            mapped[tap] = by_value[value]
        elif mask ^ value in by_value:
            inverted = f"eco_synth_{len(added)}_n"
            added.append(("INVx1_ASAP7_75t_R", f"eco_synth_{len(added)}",
                          {"A": by_value[mask ^ value], "Y": inverted}))
            mapped[tap] = inverted
        else:
            raise EcoError(f"no net of release 1.3's synthesis carries the tap {tap}")

    def spell(net):
        text = netlist.spelling.get(net, net)
        return text + " " if text.startswith("\\") else text

    pins = {}
    register_edits = []
    for edit in edits:
        if edit[0] != "connect":
            continue
        _, instance, pin, net = edit
        if instance in spares:
            pins.setdefault(instance, {})[pin] = net
        else:
            register_edits.append(edit)
    for instance in sorted(spares):
        cell = cells[laid.netlist.instances[instance].cell]
        connections = {pin: TIED for pin in cell.inputs}
        for pin, net in pins[instance].items():
            connections[pin] = net if net in created else mapped[net]
        added.append((cell.name, instance, connections))

    if any(TIED in connections.values() for _, _, connections in added):
        added.append(("TIELOx1_ASAP7_75t_R", "eco_synth_tie", {"L": TIED}))
    text = apply_edits(netlist, [("create_net", net) for net in sorted(created)] + register_edits)
    def written(net):
        return net if net in created or net.startswith("eco_synth_") else spell(net)

    statements = []
    for cell, name, connections in added:
        body = ", ".join(f".{pin}({written(net)})" for pin, net in sorted(connections.items()))
        statements.append(f" {cell} {name} ({body});\n")
    wires = "".join(f" wire {net};\n" for net in sorted({net for _, _, connections in added
                                                          for net in connections.values()
                                                          if net.startswith("eco_synth_")}))
    at = text.rindex("endmodule")
    return text[:at] + wires + "".join(statements) + text[at:], mapped


def touched_nets(netlist, edits):
    """Every net named in an edit and every net that loses a pin."""
    nets = set()
    for edit in edits:
        nets.add(edit[-1])
        if edit[0] == "connect":
            present = netlist.instances[edit[1]].pins.get(edit[2])
            if present:
                nets.add(present)
    return nets


# ---------------------------------------------------------------- checks
def differences(netlist_circuit, synth_circuit, cells, batch):
    """Compare points of a layout netlist that differ from a synthesized one,
    scan outputs and clock gates aside."""
    ours = compare_points(netlist_circuit, cells)
    theirs = compare_points(synth_circuit, cells)
    common = [point for point in theirs if not point.startswith("output scan_out") and
              not (point.startswith("input ") and cells[synth_circuit.netlist.instances[
                  point[6:].split("/")[0]].cell].clock_gate)]
    lacking = [point for point in common if point not in ours]
    if lacking:
        raise EcoError(f"the layout netlist lacks {', '.join(lacking[:3])}")
    patterns = Patterns(WIDTH, batch)
    ours_values = netlist_circuit.simulate(patterns)
    theirs_values = synth_circuit.simulate(patterns)
    return sorted(point for point in common if ours_values[ours[point]] != theirs_values[theirs[point]])


def read_spares_used():
    if not os.path.isfile(SPARES_USED):
        return None
    with open(SPARES_USED) as handle:
        return [line.strip() for line in handle if line.strip() and not line.startswith("#")]


def write_spares_used(names):
    with open(SPARES_USED, "w") as handle:
        handle.write("# " + "-" * 76 + "\n")
        handle.write("# spares_used.txt : spare cells that release 1.3.1 takes\n")
        handle.write("# " + "-" * 76 + "\n")
        handle.write("# Generated by scripts/eco_spares.py --rewrite-spares from release 1.3's layout.\n")
        for name in names:
            handle.write(name + "\n")


# ---------------------------------------------------------------- report
def formula(change, mapper, cells, kinds):
    """The chain as a Boolean expression of its tap nets."""
    text = None
    for kind, assignment in change.chain:
        master = kinds[kind][0]
        function_text = cells[master].outputs[mapper.kinds[kind][3]]
        names = []
        for symbol in assignment:
            if symbol == Mapper.HOLE:
                names.append(f"({text})")
            elif symbol == 0:
                names.append("0")
            else:
                names.append(def_name_of(change, symbol))
        pins = mapper.kinds[kind][1]
        text = re.sub(r"\b(" + "|".join(pins) + r")\b", lambda match: names[pins.index(match.group(1))],
                      function_text)
    return text


def def_name_of(change, symbol):
    return change.def_names[change.tap_nets[symbol]]


def write_report(changes, edits, touched, layout, laid, cells, kinds, buffered, checks, elapsed):
    width = SEARCH_WIDTH
    lines = ["eco_spares: release 1.3.1 as a change of release 1.3's spare cells",
             "Names are the DEF's. Positions are cell centres in um, distances Manhattan in um.", ""]

    def title(text):
        lines.extend(["# " + "-" * 64 + " " + text, ""])

    title("changed registers")
    lines.append(f"{'register':40} {'clock':9} {'x_um':>8} {'y_um':>8} {'taps':>4} {'cells':>5} {'group':>6} "
                 f"{'wire_um':>8}")
    for change in changes:
        lines.append(f"{change.def_register:40} {change.domain:9} {change.centre[0]:8.3f} {change.centre[1]:8.3f} "
                     f"{len(change.taps):4d} {len(change.chain):5d} {'g' + str(change.group.number):>6} "
                     f"{change.cost:8.1f}")
    lines.append("")

    title("functions")
    for change in changes:
        lines.append(f"{change.def_register}")
        lines.append(f"  D = {formula(change, change.mapper, cells, kinds)}")
        seen = bin(change.care).count("1")
        lines.append(f"  {len(change.taps)} taps, {seen} of {1 << len(change.taps)} tap values seen in "
                     f"{width} patterns; the rest are don't cares")
        lines.append("")

    title("spares")
    lines.append(f"{'group':6} {'kind':8} {'instance':24} {'x_um':>8} {'y_um':>8} {'to_um':>6}  serves")
    for change in changes:
        for level, ((kind, _), spare) in enumerate(zip(change.chain, change.spares)):
            place = layout.centre[spare]
            if level == len(change.chain) - 1:
                serves = change.def_register
                reach = distance(place, change.centre)
            else:
                serves = change.spares[level + 1]
                reach = distance(place, layout.centre[serves])
            lines.append(f"g{change.group.number:<5} {kind:8} {spare:24} {place[0]:8.3f} {place[1]:8.3f} "
                         f"{reach:6.1f}  {serves}")
    lines.append("")

    title("taps")
    lines.append(f"{'net':34} {'spare/pin':30} {'to_um':>6}  why")
    for change in changes:
        for level, ((kind, assignment), spare) in enumerate(zip(change.chain, change.spares)):
            pins = change.mapper.kinds[kind][1]
            for pin, symbol in zip(pins, assignment):
                if symbol <= 0:
                    continue
                net = change.tap_nets[symbol]
                _, index, inverted = change.sources[symbol]
                tap = change.taps[index]
                reach = min(distance(layout.centre[spare], place) for place in change.places[net])
                driver = laid.driver.get(net)
                role = "present D net" if index == 0 else \
                    f"support step {index}, {change.left[tap]} of {width} patterns left unexplained"
                origin = laid.netlist.instances[driver[0]].cell if driver else "a source"
                if net in buffered:
                    origin = "a port buffer, the only net with this signal" if len(tap.members()) == 1 else \
                        "a port buffer"
                support = sorted(name.split("$")[0] for name in laid.support([net]))
                shown = ", ".join(support[:4]) + (f" and {len(support) - 4} more" if len(support) > 4 else "")
                lines.append(f"{change.def_names[net]:34} {spare + '/' + pin:30} {reach:6.1f}  {role}; "
                             f"nearest of {len(tap.members())} nets with it or its complement; driven by {origin}; "
                             f"from {shown}")
    lines.append("")

    title("new nets")
    for change in changes:
        lines.extend(change.new_nets)
    lines.append("")

    title("checks")
    lines.extend(checks)
    lines.append(f"run time {elapsed:.0f} s")
    lines.append("")

    title("edits")
    lines.extend(edits)
    lines.append("")

    title("touched nets")
    lines.append("begin touched_nets")
    lines.extend(sorted(touched))
    lines.append("end touched_nets")
    os.makedirs(os.path.dirname(REPORT), exist_ok=True)
    with open(REPORT, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# ---------------------------------------------------------------- main
def check_flops(cells):
    """Every flop in use takes D as its next state while scan enable is low."""
    for cell in cells.values():
        if not cell.state or not cell.state[2]:
            continue
        body = expression_to_python(cell.state[2])
        names = {name: 0 for name in cell.inputs}
        names.update({"M": 3, "D": 1, "SI": 2})
        if "D" not in cell.inputs or eval(body, {}, names) & 3 != 2:
            raise EcoError(f"{cell.name}: next state {cell.state[2]!r} is not the D input while SE is low")


def clock_periods():
    with open("design.json") as handle:
        return {clock["port"]: clock["period_ns"] for clock in json.load(handle)["clocks"]}


def run(options, start):
    for path in (OLD_SYNTH, options.new_synth, LAYOUT, LAYOUT_DEF, SETTINGS):
        if not os.path.isfile(path):
            raise EcoError(f"missing {path}")
    netlists = [Netlist(path) for path in (OLD_SYNTH, options.new_synth, LAYOUT)]
    prefix, kinds = spare_kinds()
    needed = {instance.cell for netlist in netlists for instance in netlist.instances.values()}
    cells = read_liberty(needed | {master for master, _ in kinds.values()})
    check_flops(cells)
    circuits = [Circuit(netlist, cells) for netlist in netlists]
    old, new, laid = circuits

    # registers whose next state changed
    changed = changed_points(old, new, cells)
    if not changed:
        raise EcoError("the synthesized netlists of release 1.3 and of the patched RTL do not differ")
    for point in changed:
        print(f"changed: {point}")
    unexpected = [point for point in changed if not point.startswith("register " + CHANGED_UNIT)]
    if unexpected:
        raise EcoError(f"unexpected changes outside {CHANGED_UNIT.rstrip('.')}: {', '.join(unexpected[:5])}")

    # functions, gates and spares
    layout = Layout(LAYOUT_DEF)
    groups = read_spares(laid.netlist, cells, layout, prefix, kinds)
    coverage = Reach(layout, groups, prefix, spare_reach())
    excluded = excluded_nets(laid, cells, prefix)
    buffered = port_buffers(laid, cells)
    periods = clock_periods()
    changes = []
    for point in changed:
        change = Change(point[len("register "):])
        change.domain = old.netlist.instances[change.register].pins.get("CLK", "?")
        changes.append(change)
    changes.sort(key=lambda change: (periods.get(change.domain, float("inf")), change.register))
    used = set()
    for change in changes:
        express(change, circuits, layout, cells, kinds, excluded, buffered)
        place(change, groups, used, buffered, coverage)
        change.def_register = def_name(laid.netlist.instances[change.register].spelling)
        change.def_names = {net: def_name(laid.netlist.spelling.get(net, net)) for net in change.tap_nets.values()}
        print(f"{change.register}: {len(change.taps)} taps, {len(change.chain)} cells in g{change.group.number}: "
              f"{', '.join(change.spares)}")

    if not coverage.keeps_all(used):
        raise EcoError("the spares taken together leave a logic cell beyond the reach of their kind")

    # edit list in the DEF's names
    edits = []
    for change in changes:
        edits.extend(change_edits(change, change.mapper))
    netlist = laid.netlist
    created = {edit[1] for edit in edits if edit[0] == "create_net"}

    def named(net):
        name = net if net in created else def_name(netlist.spelling.get(net, net))
        if (net in created) == (name in layout.nets):
            raise EcoError(f"net {name} is {'already' if net in created else 'not'} in the DEF")
        return name

    def placed(instance):
        name = def_name(netlist.instances[instance].spelling)
        if name not in layout.centre:
            raise EcoError(f"instance {name} is not in the DEF")
        return name

    lines = [f"create_net {named(edit[1])}" if edit[0] == "create_net" else
             f"connect {placed(edit[1])} {edit[2]} {named(edit[3])}" for edit in edits]
    touched = {named(net) for net in touched_nets(netlist, edits)}
    os.makedirs(OUT_DIR, exist_ok=True)
    with open(EDITS, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # patched netlist and its check against the patched RTL's synthesis
    with open(PATCHED, "w") as handle:
        handle.write(apply_edits(netlist, edits))
    patched = Circuit(Netlist(PATCHED), cells)
    remaining = differences(patched, new, cells, "check")
    if remaining:
        raise EcoError(f"the patched netlist still differs at {', '.join(remaining[:5])}")
    unpatched = differences(laid, new, cells, "check")
    if unpatched != changed:
        raise EcoError(f"release 1.3's layout differs at {', '.join(unpatched[:5])}, not at the changed registers")
    checks = [f"patched netlist against the patched synthesis: 0 of {len(compare_points(new, cells))} compare "
              f"points differ in {WIDTH} patterns",
              f"unpatched layout against the patched synthesis: {len(unpatched)} differ, the changed registers"]

    # release 1.3's synthesis with the same gates, for sign-off's equivalence check
    text, mapped = synth_patch(edits, old, laid, cells, created)
    with open(SYNTH_PATCHED, "w") as handle:
        handle.write(text)
    remaining = differences(Circuit(Netlist(SYNTH_PATCHED), cells), new, cells, "check")
    if remaining:
        raise EcoError(f"{SYNTH_PATCHED} still differs from the patched synthesis at {', '.join(remaining[:5])}")
    renamed = sum(1 for tap, net in mapped.items() if tap != net)
    checks.append(f"release 1.3's synthesis with the same gates ({SYNTH_PATCHED}): 0 compare points differ, "
                  f"{len(mapped)} taps, {renamed} of them on a net of another name")

    # spares in use against the committed list
    spares = sorted(name for change in changes for name in change.spares)
    committed = read_spares_used()
    if options.rewrite_spares:
        write_spares_used(spares)
        checks.append(f"{SPARES_USED} rewritten")
    elif committed != spares:
        write_report(changes, lines, touched, layout, laid, cells, kinds, buffered, checks, time.time() - start)
        raise EcoError(f"the spares in use ({', '.join(spares)}) differ from {SPARES_USED} "
                       f"({', '.join(committed) if committed else 'missing'}); rerun with --rewrite-spares "
                       f"once the change is meant")
    else:
        checks.append(f"spares in use match {SPARES_USED}")

    write_report(changes, lines, touched, layout, laid, cells, kinds, buffered, checks, time.time() - start)
    print(f"{len(lines)} edits in {EDITS}, report {REPORT}, {time.time() - start:.0f} s")


def main():
    parser = argparse.ArgumentParser(description="Spare-cell edit list of the functional ECO")
    parser.add_argument("--rewrite-spares", action="store_true", help=f"write {SPARES_USED} from this run")
    parser.add_argument("--new-synth", help=f"synthesized netlist of the patched RTL, {NEW_SYNTH} by default")
    options = parser.parse_args()
    options.new_synth = os.path.abspath(options.new_synth) if options.new_synth else NEW_SYNTH
    os.chdir(ROOT)
    try:
        run(options, time.time())
    except EcoError as error:
        sys.exit(f"eco_spares: {error}")


if __name__ == "__main__":
    main()
