#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# merge_gds.py : final DEF and cell layouts merged into one GDS
# ----------------------------------------------------------------------------
import argparse
import re
import sys

import klayout.db as kdb


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tech")
    parser.add_argument("def_file")
    parser.add_argument("out")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--allow-empty", default="^$")
    args = parser.parse_args()

    tech = kdb.Technology()
    tech.load(args.tech)
    options = tech.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False

    # Cells that a GDS holds take their drawn layout in place of the LEF view.
    cell_layouts = []
    drawn = set()
    for path in args.gds:
        layout = kdb.Layout()
        layout.read(path)
        cell_layouts.append(layout)
        drawn.update(cell.name for cell in layout.each_cell())
    options.lefdef_config.macro_layouts = cell_layouts
    options.lefdef_config.macro_resolution_mode = 2

    layout = kdb.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # Every placed master needs a drawn layout, except the black boxes.
    allow_empty = re.compile(args.allow_empty)
    missing = set()
    for index in top.each_child_cell():
        name = layout.cell(index).name
        base = name.split("$")[0]
        # The DEF's own vias come in as cells of their own.
        if base.upper().startswith("VIA"):
            continue
        if base not in drawn and not allow_empty.match(base):
            missing.add(base)
    if missing:
        print("no drawn layout for: " + " ".join(sorted(missing)), file=sys.stderr)
        return 1

    layout.write(args.out)
    print(f"wrote {args.out}: top {top.name}, {len(list(top.each_child_cell()))} masters")
    return 0


if __name__ == "__main__":
    sys.exit(main())
