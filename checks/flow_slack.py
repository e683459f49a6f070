#!/usr/bin/env python3
"""Holds a flow stage report to non-negative setup (and, with --hold, hold)
slack at every corner, and a routed stage to zero router markers and wiring
faults, unless signoff/pending lists the miss under its key."""

import argparse
import pathlib
import re
import sys

LINE = re.compile(r"^(\w+)\s+setup wns\s+(-?[\d.]+) ps\s+tns\s+(-?[\d.]+) ps\s+hold wns\s+(-?[\d.]+) ps$")
FAULTS = re.compile(r"^wiring faults (\d+)$")


def pending_keys(path):
    if not path.exists():
        return set()
    keys = set()
    for line in path.read_text().splitlines():
        if line.strip() and not line.lstrip().startswith("#"):
            keys.add(line.split()[0])
    return keys


def verdict(key, good, figure, pending, source):
    if good:
        print(f"PASS {key}: {figure}")
        return 0
    if key in pending:
        print(f"PENDING {key}: {figure} (listed in {source})")
        return 0
    print(f"FAIL {key}: {figure}")
    return 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", type=pathlib.Path)
    parser.add_argument("--pending", type=pathlib.Path, default=pathlib.Path("signoff/pending"))
    parser.add_argument("--hold", action="store_true", help="hold slack must be met too")
    parser.add_argument("--drc", type=pathlib.Path, help="router marker report that must be empty")
    parser.add_argument("--wiring", action="store_true", help="the report must give zero wiring faults")
    args = parser.parse_args()

    if not args.report.exists():
        print(f"FAIL flow_report: {args.report} is missing")
        return 1
    lines = args.report.read_text().splitlines()
    setup = {}
    hold = {}
    faults = None
    for line in lines:
        match = LINE.match(line.strip())
        if match:
            setup[match[1]] = float(match[2])
            hold[match[1]] = float(match[4])
        match = FAULTS.match(line.strip())
        if match:
            faults = int(match[1])
    if not setup:
        print(f"FAIL flow_report: no slack line in {args.report}")
        return 1

    pending = pending_keys(args.pending)
    failures = 0
    figure = ", ".join(f"{name} {value:.1f} ps" for name, value in setup.items())
    failures += verdict("flow_setup_slack", min(setup.values()) >= 0.0, figure, pending, args.pending)
    if args.hold:
        figure = ", ".join(f"{name} {value:.1f} ps" for name, value in hold.items())
        failures += verdict("flow_hold_slack", min(hold.values()) >= 0.0, figure, pending, args.pending)
    if args.wiring:
        if faults is None:
            print(f"FAIL flow_wiring: no wiring fault line in {args.report}")
            failures += 1
        else:
            failures += verdict("flow_wiring", faults == 0, f"{faults} wiring faults", pending, args.pending)
    if args.drc:
        if not args.drc.exists():
            print(f"FAIL flow_drc: {args.drc} is missing")
            failures += 1
        else:
            markers = sum(1 for line in args.drc.read_text().splitlines() if line.lstrip().startswith("violation type"))
            other = [line for line in args.drc.read_text().splitlines() if line.strip()]
            failures += verdict("flow_drc", not other, f"{markers} router markers", pending, args.pending)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
