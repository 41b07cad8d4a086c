#!/usr/bin/env python3
"""Insertion delay and skew of each clock tree at each corner, from the timer's latency report,
and the spread of the registers on port paths around their mean clock arrival at SS."""
import argparse
import re
import statistics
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


def port_registers(path, listed):
    columns = ["register", "side", "clock", "arrival_ss_ps", "depth", "clock_gate"]
    by_clock = {}
    problems = []
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != columns:
            return {}, [f"{path}: header is not {' '.join(columns)}"]
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                name, side, clock, arrival, depth, gate = fields
                row = (float(arrival), name, side, int(depth), gate)
            except ValueError:
                problems.append(f"{path} line {number} not understood: {line.strip()}")
                continue
            by_clock.setdefault(clock, []).append(row)
    for clock, rows in sorted(by_clock.items()):
        mean = statistics.mean(row[0] for row in rows)
        late = max(rows)[0] - mean
        early = min(rows)[0] - mean
        print(f"port_registers: {clock:9s} {len(rows)} registers, mean {mean:7.2f} ps at SS, "
              f"latest {late:+6.2f}, earliest {early:+6.2f}")
        bins = {}
        for row in rows:
            low = int((row[0] - mean) // 5) * 5
            bins[low] = bins.get(low, 0) + 1
        print("port_registers:   ps from mean: " + ", ".join(f"{low:+d}..{low + 5:+d} {count}" for low, count in sorted(bins.items())))
        ordered = sorted(rows, reverse=True)
        for title, chosen in (("latest", ordered[:listed]), ("earliest", ordered[::-1][:listed])):
            print(f"port_registers:   {title} {len(chosen)}")
            for arrival, name, side, depth, gate in chosen:
                print(f"port_registers:     {arrival - mean:+7.2f}  depth {depth:2d}  {side:4s}  {name}  gate {gate}")
    if not by_clock:
        problems.append(f"{path}: no registers")
    return by_clock, problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report")
    parser.add_argument("--clocks", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--port-registers")
    parser.add_argument("--listed", type=int, default=20)
    args = parser.parse_args()

    if not args.report and not args.port_registers:
        print("clock_tree: FAIL, neither a latency report nor a port register table")
        return 1
    found, problems = {}, []
    if args.report:
        try:
            found, problems = parse(args.report)
        except OSError as error:
            print(f"clock_tree: FAIL, {error}")
            return 1
    for corner in args.corners if args.report else []:
        for clock in args.clocks:
            edges = found.get((corner, clock), {})
            for edge in ("rise", "fall"):
                if edge not in edges or edges[edge][2] is None:
                    problems.append(f"no {edge} latency and skew for {clock} at {corner}")
                    continue
                low, high, skew = edges[edge]
                print(f"clock_tree: {clock:9s} {corner:5s} {edge}  insertion {low:7.2f} to {high:7.2f} ps, skew {skew:6.2f} ps")
    if args.port_registers:
        try:
            by_clock, table_problems = port_registers(args.port_registers, args.listed)
        except OSError as error:
            by_clock, table_problems = {}, [str(error)]
        problems += table_problems
        for clock in args.clocks:
            if clock not in by_clock:
                problems.append(f"no port registers of {clock}")
    for problem in problems:
        print(f"clock_tree: FAIL, {problem}")
    if problems:
        return 1
    print(f"clock_tree: PASS, {len(args.clocks)} clocks at {len(args.corners)} corners")
    return 0


if __name__ == "__main__":
    sys.exit(main())
