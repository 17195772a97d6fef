#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# power_figures.py : power and IR drop of the scan modes
# ----------------------------------------------------------------------------
"""Print the power and IR figures of sign-off runs, one run a mode.

Usage: power_figures.py [--copies N] [--chains MODE=COUNT] MODE=FOLDER ...

FOLDER is the --out folder of `signoff run --only power,ir`, and the file
FOLDER.status beside it holds the run's exit status. With --chains, the
workload of that mode must report COUNT scan chains following scan_in.
Every failure is printed as 'FAIL <item> <mode>: <reason>', and any
failure exits 1.
"""

import argparse
import json
import pathlib
import re
import sys

FIGURES = ("power_mw", "macro_power_mw", "ir_drop_pct", "ir_drop_mv")
RAILS = ("VDD", "VSS")
DROP = re.compile(r"^([0-9.eE+-]+) % \(at most [0-9.]+\), ([0-9.eE+-]+) mV at (.+)$")
TOTAL = re.compile(r"^[0-9.]+ mW on the run (.+), mode (\S+), corner (\S+)$")
CHAINS = re.compile(r"^FIGURE shift_chains_following (\d+)$", re.M)


def read_run(mode, folder, chains, failures):
    run = {"mode": mode}

    def fail(item, reason):
        failures.append(f"FAIL {item} {mode}: {reason}")

    status_file = pathlib.Path(f"{folder}.status")
    if not status_file.is_file():
        fail("status", f"no {status_file}")
    elif status_file.read_text().strip() != "0":
        fail("status", f"sign-off exited with {status_file.read_text().strip()}")

    report_file = pathlib.Path(folder) / "report.json"
    try:
        report = json.loads(report_file.read_text())
    except (OSError, ValueError) as error:
        fail("report", f"{report_file} unreadable ({error})")
        return run

    # checks
    checks = report.get("checks", {})
    for name in ("power", "ir"):
        status = checks.get(name, {}).get("status")
        if status != "pass":
            fail(f"check_{name}", f"sign-off's {name} check is {status or 'missing'}")

    # figures
    figures = report.get("figures", {})
    for name in FIGURES:
        value = figures.get(name)
        if isinstance(value, (int, float)) and not isinstance(value, bool):
            run[name] = float(value)
        else:
            fail(f"figure_{name}", f"no figure {name}")

    # mode and workload of the power run
    items = {item.get("name"): item.get("text", "") for item in checks.get("power", {}).get("items", [])}
    total = TOTAL.match(items.get("total", ""))
    if not total:
        fail("power_total", f"unparsed power total '{items.get('total')}'")
    else:
        run["workload"], run["power_mode"], run["corner"] = total.groups()
        if run["power_mode"] != mode:
            fail("power_mode", f"power ran in mode {run['power_mode']}")

    # drop on each rail
    items = {item.get("name"): item.get("text", "") for item in checks.get("ir", {}).get("items", [])}
    for rail in RAILS:
        drop = DROP.match(items.get(f"drop/{rail}", ""))
        if not drop:
            fail(f"ir_{rail}", f"no parsed drop on {rail} ('{items.get(f'drop/{rail}')}')")
        else:
            run[f"{rail}_pct"] = float(drop.group(1))
            run[f"{rail}_mv"] = float(drop.group(2))
            run[f"{rail}_place"] = drop.group(3)

    # The bench checks that the netlist shifted in the workload itself, and
    # reports it in the simulation's log.
    if chains is not None:
        log_file = pathlib.Path(folder) / "activity" / "run.log"
        found = CHAINS.findall(log_file.read_text()) if log_file.is_file() else []
        if len(found) != 1:
            fail("chains", f"no count of following chains in {log_file}")
        elif int(found[0]) != chains:
            fail("chains", f"{found[0]} of {chains} scan chains follow scan_in in the workload")
        else:
            run["chains"] = chains
    return run


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--copies", type=int, default=18)
    parser.add_argument("--chains", action="append", default=[], metavar="MODE=COUNT")
    parser.add_argument("runs", nargs="+", metavar="MODE=FOLDER")
    args = parser.parse_args()

    chains = {}
    for entry in args.chains:
        mode, _, count = entry.partition("=")
        if not count.isdigit():
            sys.exit(f"power_figures.py: '{entry}' is not MODE=COUNT")
        chains[mode] = int(count)

    failures = []
    runs = []
    for entry in args.runs:
        mode, _, folder = entry.partition("=")
        if not folder:
            sys.exit(f"power_figures.py: '{entry}' is not MODE=FOLDER")
        runs.append(read_run(mode, folder, chains.get(mode), failures))

    # one copy
    print(f"{'mode':<9}{'power_mw':>10}{'macro_power_mw':>16}{'cell_mw':>10}"
          f"{'VDD_pct':>9}{'VDD_mv':>8}{'VSS_pct':>9}{'VSS_mv':>8}{'ir_drop_mv':>12}  workload")
    for run in runs:
        power = run.get("power_mw")
        macro = run.get("macro_power_mw")
        cells = power - macro if power is not None and macro is not None else None
        columns = [(power, 10, 2), (macro, 16, 2), (cells, 10, 2),
                   (run.get("VDD_pct"), 9, 3), (run.get("VDD_mv"), 8, 2),
                   (run.get("VSS_pct"), 9, 3), (run.get("VSS_mv"), 8, 2),
                   (run.get("ir_drop_mv"), 12, 2)]
        text = "".join(f"{value:>{width}.{digits}f}" if value is not None else f"{'-':>{width}}"
                       for value, width, digits in columns)
        print(f"{run['mode']:<9}{text}  {run.get('workload', '-')}")

    # all copies
    print()
    print(f"{'mode':<9}{'copies':>7}{'power_mw':>11}{'macro_power_mw':>16}{'cell_mw':>10}")
    for run in runs:
        values = [run.get(name) for name in ("power_mw", "macro_power_mw")]
        if None in values:
            print(f"{run['mode']:<9}{args.copies:>7}{'-':>11}{'-':>16}{'-':>10}")
            continue
        power, macro = (args.copies * value for value in values)
        print(f"{run['mode']:<9}{args.copies:>7}{power:>11.1f}{macro:>16.1f}{power - macro:>10.1f}")

    for failure in failures:
        print(failure)
    if failures:
        print(f"TEST POWER FAIL: {len(failures)} failures")
        sys.exit(1)
    print("TEST POWER PASS")


if __name__ == "__main__":
    main()
