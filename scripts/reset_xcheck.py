#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# reset_xcheck.py : file lists and verdict of the reset X check
# ----------------------------------------------------------------------------
"""Usage:
  reset_xcheck.py rtl-files [--root DIR]
  reset_xcheck.py bad-rtl --patch FILE --out DIR
  reset_xcheck.py verdict --log LOG --status N
"""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys

SIGNALS = [
    "fab_hdr_valid", "fab_dat_valid", "fab_dat_sop", "fab_dat_eop", "fab_dat_dwen",
    "tx_ack_valid", "tx_ack_nak", "tx_rack_valid", "tx_rack_nak", "tx_fc_valid",
    "apb_pready", "apb_pslverr",
]

# Each must be above zero, or the run did not do what it is for.
REQUIRED_FIGURES = {
    "unknown_at_start": "the run did not start from an unknown state",
    "headers_out": "no header reached the fabric",
    "beats_out": "no data beat reached the fabric",
    "acks_out": "no ACK was sent",
    "naks_out": "no NAK was sent",
    "racks_out": "no far-end ACK or NAK was forwarded",
    "fcs_out": "no flow-control update was forwarded",
    "apb_done": "no APB access completed",
    "apb_errors": "no APB access ended in an error",
}


def rtl_files(root=".", design="design.json"):
    with open(design) as handle:
        files = json.load(handle)["files"]
    return [os.path.join(root, name) for name in files]


def command_rtl_files(options):
    for path in rtl_files(options.root, options.design):
        if not os.path.isfile(path):
            sys.exit(f"reset_xcheck: missing RTL file {path}")
        print(path)


def command_bad_rtl(options):
    """A copy of the RTL with the patch applied; the patch must apply."""
    if os.path.isdir(options.out):
        shutil.rmtree(options.out)
    os.makedirs(options.out)
    for path in rtl_files():
        target = os.path.join(options.out, path)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copyfile(path, target)
    with open(options.patch) as handle:
        result = subprocess.run(["patch", "-p1", "--forward", "--no-backup-if-mismatch",
                                 "-d", options.out], stdin=handle, capture_output=True, text=True)
    sys.stdout.write(result.stdout)
    if result.returncode != 0 or "FAILED" in result.stdout or "fuzz" in result.stdout:
        sys.stderr.write(result.stderr)
        sys.exit(f"reset_xcheck: {options.patch} does not apply cleanly")


LINE_SIGNAL = re.compile(r"^XCHECK signal (\w+) unknown_samples (\d+)\s*$")
LINE_FIGURE = re.compile(r"^XCHECK figure (\w+) (\d+)\s*$")
LINE_FIRST = re.compile(r"^XCHECK unknown (\w+) ")


def command_verdict(options):
    failures = []
    notes = []
    counts = {}
    figures = {}
    first = {}
    done = False
    if options.status != 0:
        failures.append(f"the simulator ended with status {options.status}, see {options.log}")
    if not os.path.isfile(options.log):
        failures.append(f"no simulation log {options.log}")
    else:
        with open(options.log, errors="replace") as handle:
            for line in handle:
                line = line.rstrip()
                if LINE_SIGNAL.match(line):
                    name, count = LINE_SIGNAL.match(line).groups()
                    counts[name] = int(count)
                elif LINE_FIGURE.match(line):
                    name, value = LINE_FIGURE.match(line).groups()
                    figures[name] = int(value)
                elif LINE_FIRST.match(line):
                    first.setdefault(LINE_FIRST.match(line).group(1), line)
                elif line.startswith("XCHECK ERROR"):
                    failures.append(line)
                elif line.startswith("XCHECK APB access"):
                    notes.append(line)
                elif line.startswith("XCHECK DONE"):
                    done = True
    if not done:
        failures.append("the run did not finish")

    print("signal          unknown samples")
    for name in SIGNALS:
        count = counts.get(name)
        print(f"{name:15s} {'-' if count is None else count:>15}")
        if count is None:
            failures.append(f"{name}: no result in the log")
        elif count:
            failures.append(f"{name} unknown in {count} samples, {first.get(name, 'first not shown')}")
    print("figure          value")
    for name, value in sorted(figures.items()):
        print(f"{name:15s} {value:>5}")
    for name, reason in REQUIRED_FIGURES.items():
        if figures.get(name, 0) == 0:
            failures.append(f"{name} is 0: {reason}")
    # An access that never completes would hang the bus.
    if "apb_timeouts" not in figures:
        failures.append("apb_timeouts: no result in the log")
    elif figures["apb_timeouts"]:
        failures.append(f"{figures['apb_timeouts']} APB accesses did not complete")

    for note in notes:
        print(f"NOTE {note}")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print("RESET XCHECK FAIL")
        return 1
    print("RESET XCHECK PASS")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    step = commands.add_parser("rtl-files")
    step.add_argument("--root", default=".")
    step.add_argument("--design", default="design.json")
    step = commands.add_parser("bad-rtl")
    step.add_argument("--patch", required=True)
    step.add_argument("--out", required=True)
    step = commands.add_parser("verdict")
    step.add_argument("--log", required=True)
    step.add_argument("--status", type=int, required=True)
    options = parser.parse_args()

    if options.command == "rtl-files":
        command_rtl_files(options)
        return 0
    if options.command == "bad-rtl":
        command_bad_rtl(options)
        return 0
    return command_verdict(options)


if __name__ == "__main__":
    sys.exit(main())
