#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_shift_sim.py : scan chain trace, shift vectors and verdict
# ----------------------------------------------------------------------------
"""Usage:
  scan_shift_sim.py prepare --netlist V --chains TXT --cells V [--cells V] --out DIR
  scan_shift_sim.py verdict --out DIR --log LOG --status N
"""

import argparse
import fnmatch
import json
import os
import re
import sys

CHAINS = 8
SCAN_IN = "scan_in"
SCAN_OUT = "scan_out"
SETTINGS = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "settings.tcl")

# The pattern runs this many bits past the longest chain, and its tail
# holds one marker bit per chain, so that a delay error of any size shows.
TAIL_BITS = 64
MARKER_STEP = 7
MARKER_START = 4


class NetlistError(Exception):
    pass


# ---------------------------------------------------------------- reading
TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<number>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<symbol>[()\[\]{}.,;:=#])
  | (?P<other>.)
""", re.VERBOSE | re.DOTALL)


def tokens(text, path):
    line = 1
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        value = match.group()
        if kind == "other":
            raise NetlistError(f"{path}:{line}: unexpected character {value!r}")
        if kind not in ("space", "comment"):
            if kind == "escaped":
                value = value[1:]
            yield kind, value, line
        line += value.count("\n") if kind in ("space", "comment") else 0


class Reader:
    def __init__(self, text, path):
        self.items = list(tokens(text, path))
        self.index = 0
        self.path = path

    def peek(self, offset=0):
        position = self.index + offset
        return self.items[position] if position < len(self.items) else (None, None, None)

    def take(self, expected=None):
        kind, value, line = self.peek()
        if kind is None:
            raise NetlistError(f"{self.path}: unexpected end of file")
        if expected is not None and value != expected:
            raise NetlistError(f"{self.path}:{line}: expected {expected!r}, found {value!r}")
        self.index += 1
        return kind, value, line

    def fail(self, message):
        line = self.peek()[2]
        raise NetlistError(f"{self.path}:{line}: {message}")


def read_net(reader):
    """A net expression: name, name[bit], constant, {list} or nothing."""
    kind, value, _ = reader.peek()
    if value == ")":
        return []
    if value == "{":
        reader.take("{")
        nets = []
        while True:
            nets.extend(read_net(reader))
            if reader.peek()[1] == ",":
                reader.take(",")
                continue
            reader.take("}")
            return nets
    if kind == "number":
        reader.take()
        return [None]
    if kind not in ("name", "escaped"):
        reader.fail(f"unexpected {value!r} in a connection")
    reader.take()
    if reader.peek()[1] == "[":
        reader.take("[")
        _, bit, _ = reader.take()
        if reader.peek()[1] == ":":
            reader.fail(f"part select of {value} in a connection")
        reader.take("]")
        value = f"{value}[{bit}]"
    return [value]


def read_declaration(reader):
    """input/output/wire [msb:lsb] a, b; returns the direction and bit names."""
    _, direction, _ = reader.take()
    if reader.peek()[1] in ("wire", "reg"):
        reader.take()
    width = None
    if reader.peek()[1] == "[":
        reader.take("[")
        msb = int(reader.take()[1])
        reader.take(":")
        lsb = int(reader.take()[1])
        reader.take("]")
        width = (msb, lsb)
    names = []
    while True:
        kind, name, _ = reader.take()
        if kind not in ("name", "escaped"):
            reader.fail(f"bad name {name!r} in a declaration")
        names.append(name)
        if reader.peek()[1] != ",":
            break
        reader.take(",")
    reader.take(";")
    bits = []
    for name in names:
        if width is None:
            bits.append(name)
        else:
            step = -1 if width[0] >= width[1] else 1
            bits.extend(f"{name}[{bit}]" for bit in range(width[0], width[1] + step, step))
    return direction, bits


class Netlist:
    def __init__(self):
        self.ports = {}
        self.cells = {}
        self.pins = {}
        self.assigns = {}


def read_netlist(path, top):
    with open(path) as handle:
        reader = Reader(handle.read(), path)
    netlist = None
    while reader.peek()[0] is not None:
        reader.take("module")
        _, name, _ = reader.take()
        module = Netlist()
        reader.take("(")
        while reader.take()[1] != ")":
            pass
        reader.take(";")
        while reader.peek()[1] != "endmodule":
            kind, value, _ = reader.peek()
            if value in ("input", "output", "inout", "wire"):
                direction, bits = read_declaration(reader)
                if direction != "wire":
                    for bit in bits:
                        module.ports[bit] = direction
                continue
            if value == "assign":
                reader.take("assign")
                target = read_net(reader)
                reader.take("=")
                source = read_net(reader)
                reader.take(";")
                if len(target) != 1 or len(source) != 1 or target[0] is None:
                    reader.fail("only single-bit assignments are understood")
                module.assigns[target[0]] = source[0]
                continue
            if kind not in ("name", "escaped"):
                reader.fail(f"unexpected {value!r} in module {name}")
            _, cell, _ = reader.take()
            _, instance, _ = reader.take()
            if instance in module.cells:
                reader.fail(f"instance {instance} appears twice")
            reader.take("(")
            pins = {}
            while reader.peek()[1] != ")":
                reader.take(".")
                _, pin, _ = reader.take()
                reader.take("(")
                pins[pin] = read_net(reader)
                reader.take(")")
                if reader.peek()[1] == ",":
                    reader.take(",")
            reader.take(")")
            reader.take(";")
            module.cells[instance] = cell
            module.pins[instance] = pins
        reader.take("endmodule")
        if name == top:
            netlist = module
    if netlist is None:
        raise NetlistError(f"{path}: no module {top}")
    return netlist


MODULE = re.compile(r"^\s*module\s+(\w+)", re.MULTILINE)
OUTPUT = re.compile(r"\boutput\b\s*(?:wire|reg)?\s*(?:\[[^\]]*\])?\s*([\w\s,]+?)\s*[;)]")


def read_outputs(paths):
    """Output pins of every cell and macro model, by module name."""
    outputs = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        starts = [(match.start(), match.group(1)) for match in MODULE.finditer(text)]
        for index, (start, name) in enumerate(starts):
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            body = text[start:end]
            pins = set()
            for match in OUTPUT.finditer(body):
                pins.update(pin.strip() for pin in match.group(1).split(",") if pin.strip())
            outputs[name] = pins
    return outputs


# ---------------------------------------------------------------- chain order
def unescape(name):
    """The chain order escapes brackets in names, and the netlist does not."""
    return re.sub(r"\\(.)", r"\1", name)


def read_chain_report(path):
    """Chain members in shift order, from scan_in to scan_out."""
    chains = {}
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if line.startswith("chain "):
                if len(fields) != 5 or fields[3] != f"{SCAN_IN}[{fields[1]}]" \
                        or fields[4] != f"{SCAN_OUT}[{fields[1]}]":
                    raise NetlistError(f"{path}:{number}: unreadable chain line")
                current = int(fields[1])
                chains[current] = {"length": int(fields[2]), "members": []}
            elif line.startswith("  ") and current is not None and len(fields) == 2:
                chains[current]["members"].append(("flop", unescape(fields[0])))
            elif line.startswith("  ") and current is not None and len(fields) == 3:
                chains[current]["members"].append(("lockup", unescape(fields[0])))
            else:
                raise NetlistError(f"{path}:{number}: unreadable line")
    if sorted(chains) != list(range(CHAINS)):
        raise NetlistError(f"{path}: expected chains 0 to {CHAINS - 1}, found {sorted(chains)}")
    for chain, entry in chains.items():
        flops = sum(1 for kind, _ in entry["members"] if kind == "flop")
        if flops != entry["length"]:
            raise NetlistError(f"{path}: chain {chain} lists {flops} flops, header says {entry['length']}")
    return chains


# ---------------------------------------------------------------- left out
def read_settings(path):
    """Spare prefix and the reset synchronizers' patterns of the layout flow."""
    with open(path) as handle:
        text = handle.read()
    prefix = re.search(r"^set SPARE_PREFIX\s+(\S+)\s*$", text, re.MULTILINE)
    exclude = re.search(r"^set SCAN_EXCLUDE\s+\{([^}]*)\}\s*$", text, re.MULTILINE)
    if not prefix or not exclude or not exclude.group(1).split():
        raise NetlistError(f"{path} gives no SPARE_PREFIX or SCAN_EXCLUDE")
    return prefix.group(1), exclude.group(1).split()


# ---------------------------------------------------------------- trace
def base_cell(cell):
    return re.sub(r"_ASAP7_75t_\w+$", "", cell)


def build_drivers(netlist, outputs):
    drivers = {}
    for instance, cell in netlist.cells.items():
        if cell not in outputs:
            raise NetlistError(f"no model gives the pins of {cell} ({instance})")
        for pin, nets in netlist.pins[instance].items():
            if pin not in outputs[cell]:
                continue
            for net in nets:
                if net is None:
                    continue
                if net in drivers:
                    raise NetlistError(f"net {net} has two drivers")
                drivers[net] = (instance, pin)
    return drivers


def input_net(netlist, instance, pin):
    nets = netlist.pins[instance].get(pin, [])
    if len(nets) != 1 or nets[0] is None:
        raise NetlistError(f"pin {pin} of {instance} is not connected to one net")
    return nets[0]


def trace_chain(netlist, drivers, chain):
    """Walk back from scan_out through buffers, inverters, lockups and
    scan flops to scan_in."""
    net = f"{SCAN_OUT}[{chain}]"
    target = f"{SCAN_IN}[{chain}]"
    members = []
    inversions = 0
    seen = set()
    while net != target:
        if net in seen:
            raise NetlistError(f"chain {chain}: scan path loops at {net}")
        seen.add(net)
        if netlist.ports.get(net) == "input":
            raise NetlistError(f"chain {chain} reaches input {net} instead of {target}")
        if net in netlist.assigns:
            net = netlist.assigns[net]
            if net is None:
                raise NetlistError(f"chain {chain} is tied to a constant")
            continue
        if net not in drivers:
            raise NetlistError(f"chain {chain}: net {net} has no driver")
        instance, pin = drivers[net]
        cell = base_cell(netlist.cells[instance])
        if cell.startswith("SDF"):
            if pin != "QN":
                raise NetlistError(f"chain {chain}: scan flop {instance} drives through {pin}")
            members.append(("flop", instance))
            inversions += 1
            net = input_net(netlist, instance, "SI")
        elif cell.startswith(("DLL", "DHL")):
            members.append(("lockup", instance))
            net = input_net(netlist, instance, "D")
        elif cell.startswith(("BUF", "HB")):
            net = input_net(netlist, instance, "A")
        elif cell.startswith(("INV", "CKINV")):
            inversions += 1
            net = input_net(netlist, instance, "A")
        else:
            raise NetlistError(f"chain {chain}: scan path passes through {instance} ({cell})")
    members.reverse()
    return members, inversions


def compare_members(chain, traced, expected):
    """First difference between the traced chain and the stitched order."""
    for position, (found, wanted) in enumerate(zip(traced, expected)):
        if found != wanted:
            return (f"chain {chain} position {position}: netlist has {found[0]} {found[1]}, "
                    f"chain order has {wanted[0]} {wanted[1]}")
    if len(traced) != len(expected):
        return f"chain {chain}: netlist has {len(traced)} elements, chain order has {len(expected)}"
    return None


# ---------------------------------------------------------------- vectors
def pattern_bit(chain, index, body_bits):
    if index < body_bits:
        return 1 if (index + chain) % 4 >= 2 else 0
    return 1 if index - body_bits == MARKER_START + MARKER_STEP * chain else 0


def write_vectors(path, lengths, polarities):
    longest = max(lengths)
    pattern_bits = longest + TAIL_BITS
    body_bits = longest
    cycles = pattern_bits + longest
    with open(path, "w") as handle:
        handle.write("// Generated by scripts/scan_shift_sim.py: scan_in, check mask, expected scan_out\n")
        for cycle in range(cycles):
            drive = 0
            mask = 0
            expect = 0
            for chain in range(CHAINS):
                if cycle < pattern_bits:
                    drive |= pattern_bit(chain, cycle, body_bits) << chain
                shifted = cycle - lengths[chain]
                if shifted >= 0:
                    mask |= 1 << chain
                    bit = pattern_bit(chain, shifted, body_bits) if shifted < pattern_bits else 0
                    expect |= (bit ^ polarities[chain]) << chain
            handle.write(f"{drive:02x}{mask:02x}{expect:02x}\n")
    return cycles


# ---------------------------------------------------------------- commands
def prepare(options):
    os.makedirs(options.out, exist_ok=True)
    chains = read_chain_report(options.chains)
    netlist = read_netlist(options.netlist, "frx")
    drivers = build_drivers(netlist, read_outputs(options.cells))

    faults = []
    summary = []
    traced_flops = set()
    for chain in range(CHAINS):
        expected = chains[chain]["members"]
        length = chains[chain]["length"]
        lockups = sum(1 for kind, _ in expected if kind == "lockup")
        try:
            traced, inversions = trace_chain(netlist, drivers, chain)
        except NetlistError as error:
            faults.append(str(error))
            traced, inversions = [], length
        difference = compare_members(chain, traced, expected) if traced else None
        if difference:
            faults.append(difference)
        traced_flops.update(name for kind, name in traced if kind == "flop")
        summary.append({"chain": chain, "length": length, "lockups": lockups,
                         "traced_flops": sum(1 for kind, _ in traced if kind == "flop"),
                         "inversions": inversions, "polarity": inversions % 2})

    # Every flip-flop, plain or scan, must be traced, but for the reset
    # synchronizers and the spares, which are left out by name.
    spare_prefix, excluded = read_settings(SETTINGS)
    flops = {name for name, cell in netlist.cells.items() if base_cell(cell).startswith(("DFF", "SDF"))}
    spares = {name for name in flops if name.startswith(spare_prefix)}
    synchronizers = {name for name in flops - spares
                     if any(fnmatch.fnmatchcase(name, pattern) for pattern in excluded)}
    scan_flops = flops - spares - synchronizers
    missing = sorted(scan_flops - traced_flops)
    if missing:
        faults.append(f"{len(missing)} flops are on no chain: {' '.join(missing[:3])}")

    cycles = write_vectors(os.path.join(options.out, "vectors.hex"),
                           [entry["length"] for entry in summary],
                           [entry["polarity"] for entry in summary])
    with open(os.path.join(options.out, "sim.args"), "w") as handle:
        handle.write(f"+vectors={os.path.join(options.out, 'vectors.hex')}\n+cycles={cycles}\n")
    record = {"netlist": options.netlist, "cycles": cycles, "scan_flops": len(scan_flops),
              "chains": summary, "faults": faults}
    with open(os.path.join(options.out, "chains.json"), "w") as handle:
        json.dump(record, handle, indent=1)

    for entry in summary:
        print(f"chain {entry['chain']}  flops {entry['length']:5d}  lockups {entry['lockups']}  "
              f"inversions {entry['inversions']:5d}  polarity {entry['polarity']}")
    print(f"left out by name: {len(synchronizers)} reset synchronizer flops, {len(spares)} spare flops")
    for fault in faults:
        print(f"FAULT {fault}")
    print(f"{cycles} shift cycles written")


SIM_CHAIN = re.compile(r"^SCAN chain (\d+) checked (\d+) mismatches (\d+)\s*$")
SIM_MISMATCH = re.compile(r"^SCAN mismatch ")


def verdict(options):
    with open(os.path.join(options.out, "chains.json")) as handle:
        record = json.load(handle)
    failures = list(record["faults"])
    if options.status != 0:
        failures.append(f"the simulator ended with status {options.status}, see {options.log}")

    results = {}
    done = False
    mismatch_lines = []
    if not os.path.isfile(options.log):
        failures.append(f"no simulation log {options.log}")
    else:
        with open(options.log, errors="replace") as handle:
            for line in handle:
                match = SIM_CHAIN.match(line)
                if match:
                    results[int(match.group(1))] = (int(match.group(2)), int(match.group(3)))
                elif SIM_MISMATCH.match(line) and len(mismatch_lines) < 16:
                    mismatch_lines.append(line.rstrip())
                elif line.startswith("SCAN DONE"):
                    done = True
    if not done:
        failures.append("the simulation did not finish")

    print("chain  flops  lockups  polarity  checked  mismatches")
    for entry in record["chains"]:
        chain = entry["chain"]
        wanted = record["cycles"] - entry["length"]
        checked, mismatches = results.get(chain, (0, None))
        print(f"{chain:5d}  {entry['length']:5d}  {entry['lockups']:7d}  {entry['polarity']:8d}  "
              f"{checked:7d}  {'-' if mismatches is None else mismatches:>10}")
        if mismatches is None:
            failures.append(f"chain {chain}: no result in the log")
        elif checked != wanted:
            failures.append(f"chain {chain}: {checked} bits checked, {wanted} expected")
        elif mismatches:
            failures.append(f"chain {chain}: {mismatches} of {checked} bits wrong at scan_out")
    for line in mismatch_lines:
        print(line)
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print("SCAN SHIFT FAIL")
        return 1
    print(f"SCAN SHIFT PASS: {CHAINS} chains, {record['scan_flops']} scan flops, "
          f"{record['cycles']} shift cycles")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    step = commands.add_parser("prepare")
    step.add_argument("--netlist", required=True)
    step.add_argument("--chains", required=True)
    step.add_argument("--cells", action="append", required=True)
    step.add_argument("--out", required=True)
    step = commands.add_parser("verdict")
    step.add_argument("--out", required=True)
    step.add_argument("--log", required=True)
    step.add_argument("--status", type=int, required=True)
    options = parser.parse_args()

    try:
        if options.command == "prepare":
            prepare(options)
            return 0
        return verdict(options)
    except (NetlistError, OSError, ValueError, KeyError) as error:
        print(f"FAIL {error}")
        print("SCAN SHIFT FAIL")
        return 1


if __name__ == "__main__":
    sys.exit(main())
