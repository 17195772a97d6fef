#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_def_splice.py : routed wiring of touched nets from the scratch DEF
# ----------------------------------------------------------------------------
"""Take the wiring of the touched nets out of the scratch route's DEF.

Usage: eco_def_splice.py EDITED.def ROUTED.def TOUCHED.txt OUT.def

EDITED.def is the edited layout before the route, ROUTED.def the scratch
session's result, in which every other net is special, and TOUCHED.txt
names the touched nets. OUT.def holds the NETS section of the touched nets
alone. The route must have left cells, pins, vias and connections as the
edit made them, and routed only the touched nets.
"""

import re
import sys

ENTRY = re.compile(r"^    - (\S+)", re.M)
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def section(text, name, path):
    match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}\n", text, re.M | re.S)
    if not match:
        if name == "VIAS":
            return ""
        sys.exit(f"eco_def_splice.py: no {name} section in {path}")
    return match.group(0)


def net_entries(nets_section):
    starts = [match.start() for match in ENTRY.finditer(nets_section)]
    end = nets_section.rindex("END NETS")
    entries = {}
    for index, start in enumerate(starts):
        stop = starts[index + 1] if index + 1 < len(starts) else end
        entry = nets_section[start:stop]
        entries[entry.split()[1]] = entry
    return entries


def connections(entry):
    return sorted(CONNECTION.findall(entry.split("+", 1)[0]))


# Only the forms that the writer gives a plain routed net are taken. Any
# other keyword stops the splice, so that nothing is dropped.
WIRE_TOKEN = re.compile(r"\(|\)|;|[^\s();]+")


def check_wiring(name, wiring):
    tokens = WIRE_TOKEN.findall(wiring)
    if tokens[:2] != ["+", "ROUTED"] or tokens[-1] != ";":
        sys.exit(f"eco_def_splice.py: net {name} has wiring that is not one ROUTED part")
    for token in tokens[2:-1]:
        if token in ("+", "TAPER", "TAPERRULE", "STYLE", "MASK", "VIRTUAL", "SHAPE"):
            sys.exit(f"eco_def_splice.py: net {name} has wiring with {token}")


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__.strip())
    edited_path, routed_path, touched_path, out_path = sys.argv[1:]
    with open(edited_path) as source:
        edited = source.read()
    with open(routed_path) as source:
        routed = source.read()
    with open(touched_path) as source:
        touched = source.read().split()
    if not touched:
        sys.exit(f"eco_def_splice.py: {touched_path} names no net")

    # Cells, pins and vias as the edit left them
    for name in ("VIAS", "COMPONENTS", "PINS"):
        if section(edited, name, edited_path) != section(routed, name, routed_path):
            sys.exit(f"eco_def_splice.py: the route changed the {name} section")

    edited_nets = net_entries(section(edited, "NETS", edited_path))
    routed_nets = net_entries(section(routed, "NETS", routed_path))

    # Nothing but the touched nets was routed
    others = [name for name, entry in routed_nets.items()
              if name not in touched and "+ ROUTED" in entry]
    if others:
        sys.exit(f"eco_def_splice.py: {len(others)} held nets have regular wiring, "
                 f"such as {others[0]}")

    out = []
    for name in touched:
        if name not in edited_nets or name not in routed_nets:
            sys.exit(f"eco_def_splice.py: touched net {name} is missing from a DEF")
        if connections(edited_nets[name]) != connections(routed_nets[name]):
            sys.exit(f"eco_def_splice.py: the route changed the connections of {name}")
        entry = routed_nets[name]
        pins = len(connections(entry))
        options = re.findall(r"\+ (\S+)", entry.split("+ ROUTED", 1)[0])
        if set(options) - {"USE"}:
            sys.exit(f"eco_def_splice.py: net {name} has options {' '.join(options)}")
        if "+ ROUTED" not in entry:
            if pins >= 2:
                sys.exit(f"eco_def_splice.py: touched net {name} was not routed")
            print(f"net {name} has {pins} pin and no wiring")
        else:
            check_wiring(name, entry[entry.index("+ ROUTED"):])
        out.append(entry.rstrip("\n"))

    header = re.search(r"^VERSION .*?^UNITS [^\n]*\n", routed, re.M | re.S)
    if not header:
        sys.exit(f"eco_def_splice.py: no header in {routed_path}")
    with open(out_path, "w") as target:
        target.write(header.group(0))
        target.write(f"NETS {len(out)} ;\n")
        target.write("\n".join(out) + "\n")
        target.write("END NETS\nEND DESIGN\n")
    print(f"eco_def_splice.py: wiring of {len(out)} nets written to {out_path}")


if __name__ == "__main__":
    main()
