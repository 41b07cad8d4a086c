#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path

STAGE_LINE = re.compile(
    r"^(slow|fast) setup wns (-?[0-9.]+) tns (-?[0-9.]+) hold wns (-?[0-9.]+)$")
VIOLATIONS = re.compile(r"Number of violations = (\d+)")


def pending_keys(path):
    keys = set()
    for line in path.read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            keys.add(line.split()[0])
    return keys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", type=Path, required=True)
    parser.add_argument("--route-log", type=Path, required=True)
    parser.add_argument("--drc-report", type=Path, required=True)
    parser.add_argument("--pending", type=Path, required=True)
    args = parser.parse_args()

    for path in (args.report, args.route_log, args.drc_report, args.pending):
        if not path.is_file():
            print(f"check_flow: FAIL, missing {path}")
            return 1
    listed = pending_keys(args.pending)
    failures = []

    # slack at both corners
    corners = {}
    for line in args.report.read_text().splitlines()[:2]:
        match = STAGE_LINE.match(line.strip())
        if not match:
            print(f"check_flow: FAIL, line not understood in {args.report}: {line!r}")
            return 1
        corners[match.group(1)] = [float(value) for value in match.groups()[1:]]
    if set(corners) != {"slow", "fast"}:
        print(f"check_flow: FAIL, {args.report} lacks a corner")
        return 1
    for corner, (setup_wns, setup_tns, hold_wns) in corners.items():
        print(f"{corner}: setup wns {setup_wns} ps, tns {setup_tns} ps, hold wns {hold_wns} ps")
        if min(setup_wns, hold_wns) < 0 and "flow_slack" not in listed:
            failures.append(f"negative slack at the {corner} corner")

    # router violations: the last count the router printed, and the markers it wrote
    counts = VIOLATIONS.findall(args.route_log.read_text())
    if not counts:
        print(f"check_flow: FAIL, no violation count in {args.route_log}")
        return 1
    markers = args.drc_report.read_text().count("violation type")
    violations = max(int(counts[-1]), markers)
    print(f"router violations: {violations}")
    if violations and "flow_drc" not in listed:
        failures.append(f"{violations} router DRC violations")

    for failure in failures:
        print(f"check_flow: FAIL, {failure}, not listed in {args.pending}")
    if failures:
        return 1
    print("check_flow: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
