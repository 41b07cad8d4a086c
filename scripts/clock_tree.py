#!/usr/bin/env python3
"""Insertion delay and skew of each clock tree at each corner, from the timer's latency report."""
import argparse
import re
import sys

LATENCY = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+latency$")
SKEW = re.compile(r"^\s*(-?\d+\.\d+)\s+skew$")
SKIPPED = re.compile(r"^\s*(-?\d+\.\d+)?\s+(-?\d+\.\d+)?\s*(source|network) latency\b|^\s*min\s+max$|^-+$|^\s*$")


def parse(path):
    found = {}
    problems = []
    corner = clock = edge = None
    with open(path) as report:
        for number, line in enumerate(report, 1):
            line = line.rstrip("\n")
            if line.startswith("corner "):
                corner, clock, edge = line.split()[1], None, None
            elif line.startswith("Clock "):
                clock, edge = line.split()[1], None
            elif line in ("rise -> rise", "fall -> fall"):
                edge = line.split()[0]
            elif LATENCY.match(line) and corner and clock and edge:
                low, high = map(float, LATENCY.match(line).groups())
                found.setdefault((corner, clock), {})[edge] = [low, high, None]
            elif SKEW.match(line) and (corner, clock) in found and edge in found[(corner, clock)]:
                found[(corner, clock)][edge][2] = float(SKEW.match(line).group(1))
            elif not SKIPPED.match(line):
                problems.append(f"line {number} not understood: {line.strip()}")
    return found, problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--clocks", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    args = parser.parse_args()

    try:
        found, problems = parse(args.report)
    except OSError as error:
        print(f"clock_tree: FAIL, {error}")
        return 1
    for corner in args.corners:
        for clock in args.clocks:
            edges = found.get((corner, clock), {})
            for edge in ("rise", "fall"):
                if edge not in edges or edges[edge][2] is None:
                    problems.append(f"no {edge} latency and skew for {clock} at {corner}")
                    continue
                low, high, skew = edges[edge]
                print(f"clock_tree: {clock:9s} {corner:5s} {edge}  insertion {low:7.2f} to {high:7.2f} ps, skew {skew:6.2f} ps")
    for problem in problems:
        print(f"clock_tree: FAIL, {problem}")
    if problems:
        return 1
    print(f"clock_tree: PASS, {len(args.clocks)} clocks at {len(args.corners)} corners")
    return 0


if __name__ == "__main__":
    sys.exit(main())
