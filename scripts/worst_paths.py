#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# worst_paths.py : worst setup and hold paths from sign-off's reports
# ----------------------------------------------------------------------------
"""Usage: worst_paths.py SIGNOFF_DIR [COUNT]

Prints, for each mode, the COUNT worst setup paths at SS and the COUNT worst
hold paths at the mode's worst hold corner, from the path reports that
sign-off writes under timing/MODE/CORNER/.
"""

import pathlib
import re
import sys

MODES = ("func", "shift", "capture")
CORNERS = ("SS", "TT", "FF")


def paths(report):
    text = report.read_text()
    found = []
    for block in re.split(r"\n(?=Startpoint: )", text):
        start = re.search(r"^Startpoint: (.+)$", block, re.M)
        end = re.search(r"^Endpoint: (.+)$", block, re.M)
        group = re.search(r"^Path Group: (.+)$", block, re.M)
        slack = re.search(r"^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if start and end and slack:
            found.append((float(slack.group(1)), start.group(1), end.group(1),
                          group.group(1) if group else ""))
        elif start or slack:
            sys.exit(f"{report}: a path could not be read")
    if not found:
        sys.exit(f"{report}: no path found")
    return sorted(found)


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit(__doc__)
    root = pathlib.Path(sys.argv[1]) / "timing"
    count = int(sys.argv[2]) if len(sys.argv) == 3 else 5
    for mode in MODES:
        setup = paths(root / mode / "SS" / "setup.rpt")
        holds = {corner: paths(root / mode / corner / "hold.rpt") for corner in CORNERS}
        corner = min(CORNERS, key=lambda name: holds[name][0][0])
        for kind, where, rows in (("setup", "SS", setup), ("hold", corner, holds[corner])):
            print(f"{mode} {kind} at {where}")
            for slack, start, end, group in rows[:count]:
                print(f"  {1000 * slack:+8.1f} ps  {start}  ->  {end}  [{group}]")


if __name__ == "__main__":
    main()
