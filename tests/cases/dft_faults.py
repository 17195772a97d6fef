#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# dft_faults.py : faulty netlist copies for the scan and reset checks
# ----------------------------------------------------------------------------
"""Usage: dft_faults.py CASE --netlist V --chains TXT --out V"""

import argparse
import os
import re
import sys

LINK_CHAIN, LINK_POSITION = 3, 1000
ENABLE_CHAIN, ENABLE_POSITION = 5, 1200
HOLD_FLOP = re.compile(r"^u_hdr_queue\.hold_valid\$")
SETTINGS = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "flow", "settings.tcl")


def chain_flops(path, chain):
    flops = []
    current = None
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if line.startswith("chain "):
                current = int(fields[1])
            elif current == chain and len(fields) == 2:
                flops.append(re.sub(r"\\(.)", r"\1", fields[0]))
    if not flops:
        sys.exit(f"dft_faults: chain {chain} not found in {path}")
    return flops


def verilog_name(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else "\\" + name + " "


def instance_span(text, name):
    pattern = re.compile(r"^ \w+ " + re.escape(verilog_name(name)) + r"\s*\(.*?\);$",
                         re.MULTILINE | re.DOTALL)
    matches = list(pattern.finditer(text))
    if len(matches) != 1:
        sys.exit(f"dft_faults: instance {name} found {len(matches)} times")
    return matches[0].span()


def pin_net(text, span, pin):
    block = text[span[0]:span[1]]
    match = re.search(r"\." + pin + r"\((.*?)\)[,)]", block, re.DOTALL)
    if not match:
        sys.exit(f"dft_faults: no pin {pin} in {block.split('(')[0].strip()}")
    return match.group(1)


def set_pin(text, span, pin, net):
    block = text[span[0]:span[1]]
    changed, count = re.subn(r"\." + pin + r"\((.*?)\)([,)])",
                             lambda match: f".{pin}({net}){match.group(2)}", block,
                             count=1, flags=re.DOTALL)
    if count != 1:
        sys.exit(f"dft_faults: pin {pin} not replaced")
    return text[:span[0]] + changed + text[span[1]:]


def add_lines(text, declarations, cells):
    """Declarations go before the first wire, cells before endmodule."""
    first_wire = text.find("\n wire ")
    end = text.rfind("endmodule")
    if first_wire < 0 or end < 0:
        sys.exit("dft_faults: netlist layout not recognized")
    return (text[:first_wire + 1] + declarations + text[first_wire + 1:end] + cells
            + text[end:])


# ---------------------------------------------------------------- cases
# One flop of chain 3 takes the scan input of its predecessor, which drops
# out of the chain.
def link_skip(text, chains):
    flops = chain_flops(chains, LINK_CHAIN)
    victim = flops[LINK_POSITION]
    before = flops[LINK_POSITION - 1]
    skipped_net = pin_net(text, instance_span(text, before), "SI")
    text = set_pin(text, instance_span(text, victim), "SI", skipped_net)
    print(f"chain {LINK_CHAIN}: {victim} now bypasses {before}")
    return text


# One flop of chain 5 captures its functional input during shift.
def enable_low(text, chains):
    victim = chain_flops(chains, ENABLE_CHAIN)[ENABLE_POSITION]
    text = set_pin(text, instance_span(text, victim), "SE", "dft_fault_low")
    text = add_lines(text, " wire dft_fault_low;\n",
                     " TIELOx1_ASAP7_75t_R dft_fault_tie (.L(dft_fault_low));\n")
    print(f"chain {ENABLE_CHAIN}: scan enable of {victim} tied low")
    return text


# The header queue's hold_valid flop loads its own value, as if it had
# neither reset nor function.
def hold_stuck(text, chains):
    names = [name for name in re.findall(r"^ SDF\w+ \\(\S+) ", text, re.MULTILINE)
             if HOLD_FLOP.match(name)]
    if len(names) != 1:
        sys.exit(f"dft_faults: {len(names)} flops match {HOLD_FLOP.pattern}")
    span = instance_span(text, names[0])
    own = pin_net(text, span, "QN")
    text = set_pin(text, span, "D", "dft_fault_hold")
    text = add_lines(text, " wire dft_fault_hold;\n",
                     f" INVx1_ASAP7_75t_R dft_fault_inverter (.A({own}),\n    .Y(dft_fault_hold));\n")
    print(f"{names[0]} now loads its own value")
    return text


# A plain flop that no chain passes, as if the scan swap had missed it, and
# a spare flop beside it that the check must leave out by its name.
def plain_flop(text, chains):
    with open(SETTINGS) as handle:
        prefix = re.search(r"^set SPARE_PREFIX\s+(\S+)\s*$", handle.read(), re.MULTILINE)
    if not prefix:
        sys.exit(f"dft_faults: no SPARE_PREFIX in {SETTINGS}")
    spare = prefix.group(1) + "dft_fault_flop"
    cells = " TIELOx1_ASAP7_75t_R dft_fault_tie (.L(dft_fault_low));\n"
    for name in ("dft_fault_plain_flop", spare):
        cells += f" DFFHQNx1_ASAP7_75t_R {name} (.CLK(clk_core),\n    .D(dft_fault_low));\n"
    text = add_lines(text, " wire dft_fault_low;\n", cells)
    print(f"dft_fault_plain_flop and {spare} on no chain")
    return text


CASES = {"link-skip": link_skip, "enable-low": enable_low, "hold-stuck": hold_stuck,
         "plain-flop": plain_flop}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("case", choices=sorted(CASES))
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    with open(options.netlist) as handle:
        text = handle.read()
    text = CASES[options.case](text, options.chains)
    with open(options.out, "w") as handle:
        handle.write(f"// Fault copy made by tests/cases/dft_faults.py {options.case}\n")
        handle.write(text)


if __name__ == "__main__":
    main()
