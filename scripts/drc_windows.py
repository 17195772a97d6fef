#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# drc_windows.py : DRC windows drawn by each sign-off seed
# ----------------------------------------------------------------------------
"""Maps the windows of sign-off's DRC runs onto the die's window grid.

Each argument is LABEL=FOLDER, where FOLDER holds the drc/ folder of one
sign-off run. The run clips each layer to the window and a halo, but keeps
whole any shape that reaches in, so a window is placed by the median edges
of the layers no wider than two windows. The grid has the count of windows
that sign-off's note gives, in the columns and rows that fit the die best.
"""

import argparse
import glob
import json
import math
import os
import re
import sys

import klayout.db as db

BOUNDARY_LAYERS = {(235, 0)}


def fail(message):
    print(f"FAIL drc_windows: {message}")
    sys.exit(1)


def median(values):
    values = sorted(values)
    return values[len(values) // 2]


def window_centre(path, step_x, step_y):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    edges = {"x": [], "y": []}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) in BOUNDARY_LAYERS:
            continue
        box = top.dbbox_per_layer(index)
        if box.empty():
            continue
        if box.width() <= 2 * step_x:
            edges["x"].append((box.left, box.right))
        if box.height() <= 2 * step_y:
            edges["y"].append((box.bottom, box.top))
    if not edges["x"] or not edges["y"]:
        return None
    x = (median(low for low, _ in edges["x"]) + median(high for _, high in edges["x"])) / 2
    y = (median(low for low, _ in edges["y"]) + median(high for _, high in edges["y"])) / 2
    return x, y


def run_windows(folder):
    report = os.path.join(folder, "report.json")
    if not os.path.exists(report):
        fail(f"no {report}")
    with open(report) as handle:
        checks = json.load(handle)["checks"]
    drc = checks.get("drc")
    if not drc or drc.get("status") != "pass":
        status = drc.get("status") if drc else "missing"
        fail(f"{folder}: drc {status}")
    markers = drc["figures"]["drc_violations"]["value"]
    total = None
    for note in drc.get("notes", []):
        match = re.search(r"ran on (\d+) of the die's (\d+) windows", note)
        if match:
            drawn, total = int(match.group(1)), int(match.group(2))
    if total is None:
        fail(f"{folder}: no window note in the drc check")
    paths = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")))
    if len(paths) != drawn:
        fail(f"{folder}: {len(paths)} window files, the note says {drawn}")
    return markers, total, paths


def grid_shape(total, width, height):
    best = None
    for columns in range(1, total + 1):
        if total % columns:
            continue
        rows = total // columns
        error = abs(math.log((width / columns) / (height / rows)))
        if best is None or error < best[0]:
            best = (error, columns, rows)
    return best[1], best[2]


def read_regions(path):
    if not os.path.exists(path):
        fail(f"no {path}: run make hold-regions")
    regions = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) > 5 and re.fullmatch(r"[a-z]+[0-9]*", fields[0]) and fields[1] != "-":
                try:
                    regions.append((fields[0], *map(float, fields[1:5])))
                except ValueError:
                    continue
    if not regions:
        fail(f"no regions in {path}")
    return regions


def region_of(regions, x, y):
    for name, x0, y0, x1, y1 in regions:
        if x0 <= x < x1 and y0 <= y < y1:
            return name
    return "edge or macro"


def die_size(path):
    units = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match and units:
                x0, y0, x1, y1 = map(int, match.groups())
                return (x1 - x0) / units, (y1 - y0) / units
            if line.startswith("COMPONENTS"):
                break
    fail(f"no DIEAREA in {path}")


def changed_windows(path, nets, cells, step_x, step_y):
    """Windows that hold a point of the named nets' wiring or a named cell."""
    units = None
    section = None
    current = None
    windows = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            if line.startswith(("COMPONENTS", "NETS")):
                section = line.split()[0]
                continue
            if line.startswith("END "):
                section = None
                continue
            if section == "COMPONENTS" and line.startswith("    - ") and line.split()[1] in cells:
                match = re.search(r"\( (-?\d+) (-?\d+) \)", line)
                x, y = int(match.group(1)) / units, int(match.group(2)) / units
                windows.setdefault((int(x // step_x), int(y // step_y)), set()).add(line.split()[1])
            if section == "NETS":
                if line.startswith("    - "):
                    current = line.split()[1] if line.split()[1] in nets else None
                if current and ("ROUTED" in line or "NEW" in line):
                    last = None
                    for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)\s*(?:\S+\s*)?\)", line):
                        x = last[0] if x == "*" else int(x)
                        y = last[1] if y == "*" else int(y)
                        last = (x, y)
                        windows.setdefault((int(x / units // step_x), int(y / units // step_y)), set()).add(current)
    found = {name for names in windows.values() for name in names}
    missing = (set(nets) | set(cells)) - found
    if missing:
        fail(f"{path}: no wiring or place for {', '.join(sorted(missing)[:3])}")
    return windows


def read_names(path):
    with open(path) as handle:
        return {line.strip() for line in handle if line.strip() and not line.startswith("#")}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF, for the die")
    parser.add_argument("--regions", required=True, help="hold_regions report with the region boxes")
    parser.add_argument("--changed-nets", help="nets that a metal-only change rerouted, one a line")
    parser.add_argument("--changed-cells", help="cells that a metal-only change wired in, one a line")
    parser.add_argument("runs", nargs="+", help="LABEL=FOLDER")
    options = parser.parse_args()

    width, height = die_size(options.def_file)
    regions = read_regions(options.regions)
    union = set()
    total = None
    rows_out = []
    drawn_by = {}
    for argument in options.runs:
        label, _, folder = argument.partition("=")
        markers, run_total, paths = run_windows(folder)
        if total is not None and run_total != total:
            fail(f"{folder}: {run_total} windows on the die, other runs {total}")
        total = run_total
        columns, rows = grid_shape(total, width, height)
        step_x, step_y = width / columns, height / rows
        drawn = set()
        for path in paths:
            centre = window_centre(path, step_x, step_y)
            if centre is None:
                fail(f"{path}: no shape to place the window by")
            drawn.add((int(centre[0] // step_x), int(centre[1] // step_y)))
        new = len(drawn - union)
        union |= drawn
        rows_out.append((label, len(paths), len(drawn), new, len(union), markers))
        drawn_by[label] = drawn

    print(f"die {width:.3f} x {height:.3f} um, {total} windows in {columns} columns and {rows} rows "
          f"of {step_x:.2f} x {step_y:.2f} um")
    print(f"{'run':<12} {'drawn':>6} {'placed':>6} {'new':>5} {'union':>6} {'cover':>6} {'markers':>8}")
    for label, count, placed, new, size, markers in rows_out:
        print(f"{label:<12} {count:6d} {placed:6d} {new:5d} {size:6d} {100.0 * size / total:5.1f}% {markers:8d}")

    never = {}
    for column in range(columns):
        for row in range(rows):
            if (column, row) in union:
                continue
            x, y = (column + 0.5) * step_x, (row + 0.5) * step_y
            never.setdefault(region_of(regions, x, y), []).append(f"c{column}r{row}")
    print()
    print(f"never drawn: {total - len(union)} windows")
    for name in sorted(never):
        print(f"  {name:<14} {len(never[name]):4d}  {' '.join(never[name])}")

    if options.changed_nets or options.changed_cells:
        nets = read_names(options.changed_nets) if options.changed_nets else set()
        cells = read_names(options.changed_cells) if options.changed_cells else set()
        changed = changed_windows(options.def_file, nets, cells, step_x, step_y)
        print()
        print(f"changed windows: {len(changed)}, with the wiring of {len(nets)} nets and {len(cells)} cells")
        undrawn = 0
        for key in sorted(changed):
            labels = [label for label, drawn in drawn_by.items() if key in drawn]
            undrawn += not labels
            x, y = (key[0] + 0.5) * step_x, (key[1] + 0.5) * step_y
            print(f"  c{key[0]}r{key[1]:<4} {region_of(regions, x, y):<14} {len(changed[key]):3d} objects  "
                  f"{'drawn by ' + ' '.join(labels) if labels else 'not drawn, not checked by the DRC deck'}")
        print(f"changed windows drawn: {len(changed) - undrawn} of {len(changed)}")

    markers = sum(row[5] for row in rows_out)
    if markers:
        print(f"FAIL drc_windows: {markers} markers in the draws")
        sys.exit(1)
    print(f"PASS drc_windows: {len(rows_out)} draws, {len(union)} of {total} windows "
          f"({100.0 * len(union) / total:.1f}%), no marker")


if __name__ == "__main__":
    main()
