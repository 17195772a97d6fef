#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# power_bad.py : scan-mode power reports with planted faults
# ----------------------------------------------------------------------------
# expect: status check_ir figure_macro_power_mw power_mode ir_VSS chains
"""Usage: power_bad.py GOOD_DIR OUT_DIR

Copies the report and workload log of the power_shift and power_capture
runs under GOOD_DIR to OUT_DIR, with one fault planted in each item.
"""

import json
import pathlib
import re
import shutil
import sys


def copy_run(good, planted, mode):
    source = good / f"power_{mode}"
    target = planted / f"power_{mode}"
    (target / "activity").mkdir(parents=True)
    shutil.copy(good / f"power_{mode}.status", planted / f"power_{mode}.status")
    shutil.copy(source / "activity" / "run.log", target / "activity" / "run.log")
    return json.loads((source / "report.json").read_text()), target


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__.strip())
    good, planted = pathlib.Path(sys.argv[1]), pathlib.Path(sys.argv[2])

    # shift: no SRAM power figure, one chain not shifting
    report, target = copy_run(good, planted, "shift")
    del report["figures"]["macro_power_mw"]
    (target / "report.json").write_text(json.dumps(report))
    log = target / "activity" / "run.log"
    text, count = re.subn(r"^FIGURE shift_chains_following 8$", "FIGURE shift_chains_following 7",
                          log.read_text(), flags=re.M)
    if count != 1:
        sys.exit("power_bad.py: no chain count in the good shift log")
    log.write_text(text)

    # capture: run failed, ir failed with no VSS drop, power in the wrong mode
    report, target = copy_run(good, planted, "capture")
    (planted / "power_capture.status").write_text("1\n")
    report["checks"]["ir"]["status"] = "fail"
    report["checks"]["ir"]["items"] = [item for item in report["checks"]["ir"]["items"]
                                       if item["name"] != "drop/VSS"]
    for item in report["checks"]["power"]["items"]:
        if item["name"] == "total":
            item["text"] = item["text"].replace("mode capture", "mode func")
    (target / "report.json").write_text(json.dumps(report))


if __name__ == "__main__":
    main()
