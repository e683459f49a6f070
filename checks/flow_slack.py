#!/usr/bin/env python3
"""Holds the flow's stage report to non-negative setup slack at every corner,
unless signoff/pending lists the miss under the key flow_setup_slack."""

import argparse
import pathlib
import re
import sys

LINE = re.compile(r"^(\w+)\s+setup wns\s+(-?[\d.]+) ps\s+tns\s+(-?[\d.]+) ps\s+hold wns\s+(-?[\d.]+) ps$")


def pending_keys(path):
    if not path.exists():
        return set()
    keys = set()
    for line in path.read_text().splitlines():
        if line.strip() and not line.lstrip().startswith("#"):
            keys.add(line.split()[0])
    return keys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", type=pathlib.Path)
    parser.add_argument("--pending", type=pathlib.Path, default=pathlib.Path("signoff/pending"))
    args = parser.parse_args()

    if not args.report.exists():
        print(f"FAIL flow_setup_slack: {args.report} is missing")
        return 1
    corners = {}
    for line in args.report.read_text().splitlines():
        match = LINE.match(line.strip())
        if match:
            corners[match[1]] = float(match[2])
    if not corners:
        print(f"FAIL flow_setup_slack: no slack line in {args.report}")
        return 1

    worst = min(corners, key=corners.get)
    figure = ", ".join(f"{name} {value:.1f} ps" for name, value in corners.items())
    if corners[worst] >= 0.0:
        print(f"PASS flow_setup_slack: {figure}")
        return 0
    if "flow_setup_slack" in pending_keys(args.pending):
        print(f"PENDING flow_setup_slack: {figure} (listed in {args.pending})")
        return 0
    print(f"FAIL flow_setup_slack: {figure}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
