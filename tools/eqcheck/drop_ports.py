#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# drop_ports.py : turn output ports of a netlist into wires
# ----------------------------------------------------------------------------
"""Copy a flat gate netlist, with the named output ports of its top module
turned into internal wires, for an equivalence job whose reference lacks them.

Usage: drop_ports.py TOP IN.v OUT.v [PORT ...]
"""

import re
import sys


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    top, source, target = sys.argv[1:4]
    ports = set(sys.argv[4:])
    text = open(source).read()

    header = re.search(r'\bmodule\s+' + re.escape(top) + r'\s*\((.*?)\)\s*;', text, re.S)
    if not header:
        sys.exit(f'drop_ports: module {top} not found in {source}')
    names = [name.strip() for name in header.group(1).split(',')]
    missing = ports - set(names)
    if missing:
        sys.exit(f'drop_ports: {", ".join(sorted(missing))} not among the ports of {top}')
    kept = ', '.join(name for name in names if name not in ports)
    body_start = header.end()
    body_end = text.index('endmodule', body_start)
    body = text[body_start:body_end]

    for port in ports:
        declaration = re.compile(r'^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)' + re.escape(port) + r'\s*;',
                                 re.M)
        body, count = declaration.subn(lambda m: m.group(1) + 'wire' + m.group(2) + port + ';', body, count=1)
        if count != 1:
            sys.exit(f'drop_ports: no single output declaration of {port} in {top}')
        wires = re.findall(r'^\s*wire\s+(?:\[[^\]]*\]\s*)?' + re.escape(port) + r'\s*;', body, re.M)
        if len(wires) > 1:
            body = re.sub(r'^\s*wire\s+(?:\[[^\]]*\]\s*)?' + re.escape(port) + r'\s*;\n', '', body, count=1,
                          flags=re.M)

    out = text[:header.start()] + f'module {top} ({kept});' + body + text[body_end:]
    with open(target, 'w') as handle:
        handle.write(out)


if __name__ == '__main__':
    main()
