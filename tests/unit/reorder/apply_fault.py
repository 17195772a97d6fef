# ----------------------------------------------------------------------------
# apply_fault.py : copies the RTL with one listed fault applied
# ----------------------------------------------------------------------------
"""Usage: apply_fault.py FAULTS NAME OUTDIR; prints the bench that must fail."""

import shutil
import sys
from pathlib import Path


def main():
    faults, name, outdir = sys.argv[1], sys.argv[2], Path(sys.argv[3])
    for line in Path(faults).read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        fault, bench, file, rest = line.split(None, 3)
        if fault != name:
            continue
        text, replacement = rest.split(" => ", 1)
        if outdir.exists():
            shutil.rmtree(outdir)
        shutil.copytree("rtl", outdir)
        target = outdir / file
        source = target.read_text()
        if source.count(text) != 1:
            sys.exit(f"fault {name}: text found {source.count(text)} times in {file}")
        target.write_text(source.replace(text, replacement))
        print(bench)
        return
    sys.exit(f"fault {name}: not listed")


if __name__ == "__main__":
    main()
