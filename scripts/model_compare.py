#!/usr/bin/env python3
import argparse
import os
import re
import sys

COLUMNS = ["port", "direction", "clock", "setup_ps", "hold_ps"]
CHECKS = {"setup": "setup_ps", "hold": "hold_ps"}


def read_slacks(path, problems):
    rows = {}
    if not os.path.isfile(path):
        problems.append(f"{path}: missing, the session did not run")
        return rows
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            problems.append(f"{path}: header is not {' '.join(COLUMNS)}")
            return rows
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS) or fields[1] not in ("input", "output") or fields[0] in rows:
                problems.append(f"{path} line {number} not understood: {line.strip()}")
                continue
            row = dict(zip(COLUMNS, fields))
            for column in CHECKS.values():
                if row[column] == "untimed":
                    row[column] = None
                    continue
                try:
                    row[column] = float(row[column])
                except ValueError:
                    problems.append(f"{path} line {number} not understood: {line.strip()}")
                    row[column] = None
            rows[fields[0]] = row
    if not rows and not any(path in problem for problem in problems):
        problems.append(f"{path}: no ports")
    return rows


def untimed_rules(entries):
    rules = []
    for entry in entries:
        pattern, _, checks = entry.rpartition(":")
        if not pattern or checks not in ("setup", "hold", "both"):
            sys.exit(f"model_compare: --untimed {entry} is not PATTERN:setup|hold|both")
        rules.append((re.compile(pattern), ["setup", "hold"] if checks == "both" else [checks], entry))
    return rules


def expected_untimed(rules, port, check):
    return any(pattern.fullmatch(port) and check in checks for pattern, checks, _ in rules)


def compare(args):
    problems = []
    rules = untimed_rules(args.untimed)
    used = set()
    report = []
    for corner in args.corners:
        flat = read_slacks(os.path.join(args.dir, f"{corner}_flat.tsv"), problems)
        model = read_slacks(os.path.join(args.dir, f"{corner}_model.tsv"), problems)
        if not flat or not model:
            continue
        if set(flat) != set(model):
            problems.append(f"{corner}: the sessions time different ports, "
                            f"{len(set(flat) ^ set(model))} in one only")
            continue
        for port in args.clock_ports:
            if port not in flat:
                problems.append(f"{corner}: clock port {port} is not a port of the block")
        for check, column in CHECKS.items():
            differences = []
            untimed = 0
            for port in sorted(flat):
                if port in args.clock_ports:
                    continue
                flat_slack, model_slack = flat[port][column], model[port][column]
                listed = expected_untimed(rules, port, check)
                if flat_slack is None and model_slack is None and listed:
                    untimed += 1
                    used.update(entry for pattern, checks, entry in rules
                                if pattern.fullmatch(port) and check in checks)
                    continue
                if flat_slack is None or model_slack is None:
                    session = "flat" if flat_slack is None else "model"
                    problems.append(f"{corner} {check} {port}: cannot be timed in the {session} session")
                    continue
                if listed:
                    problems.append(f"{corner} {check} {port}: timed, though listed as untimed")
                    continue
                differences.append((model_slack - flat_slack, port, flat_slack, model_slack))
            if not differences:
                problems.append(f"{corner} {check}: no port compared")
                continue
            differences.sort()
            optimistic = [row for row in differences if row[0] > 0]
            over = [row for row in differences if row[0] > args.tolerance]
            report.append(f"model_compare: {corner:4s} {check:5s} {len(differences):5d} ports, {untimed:3d} untimed in both, "
                          f"model - flat from {differences[0][0]:+8.2f} ({differences[0][1]}) "
                          f"to {differences[-1][0]:+8.2f} ({differences[-1][1]}) ps, "
                          f"{len(optimistic)} optimistic, {len(over)} by more than {args.tolerance} ps")
            for difference, port, flat_slack, model_slack in reversed(over):
                problems.append(f"{corner} {check} {port}: model optimistic by {difference:.2f} ps "
                                f"(flat {flat_slack:.2f}, model {model_slack:.2f})")
    for pattern, checks, entry in rules:
        if entry not in used:
            problems.append(f"--untimed {entry}: matches no port left untimed in both sessions")
    return report, problems


def input_hold(args):
    report = []
    problems = []
    for corner in args.corners:
        rows = read_slacks(os.path.join(args.dir, f"{corner}_budgets.tsv"), problems)
        timed = [row for row in rows.values() if row["direction"] == "input" and row["hold_ps"] is not None
                 and row["port"] not in args.clock_ports]
        if rows and not timed:
            problems.append(f"{corner} budgets: no input with a hold check")
            continue
        missing = sorted((row["hold_ps"], row["port"]) for row in timed if row["hold_ps"] < 0)
        least = min(timed, key=lambda row: row["hold_ps"]) if timed else None
        if least:
            report.append(f"input_hold: {corner:4s} {len(timed)} inputs, least hold slack {least['hold_ps']:+.2f} ps "
                          f"({least['port']}), {len(missing)} below zero")
        for slack, port in missing:
            report.append(f"input_hold: {corner:4s} {port} {slack:+.2f} ps")
    return report, problems


def shift(args):
    """Copy of a model with the values of one check arc of one pin moved by a fixed amount."""
    pin_line = re.compile(r'^\s*pin\("' + re.escape(args.port) + r'"\)\s*\{')
    state = "pin"
    depth = 0
    shifted = 0
    with open(args.liberty) as source, open(args.out, "w") as out:
        for line in source:
            if state == "pin" and pin_line.match(line):
                state = "timing"
                out.write(line)
                continue
            if state == "timing" and line.strip() == "timing() {":
                state, depth, group = "group", 0, []
            if state == "group":
                group.append(line)
                depth += line.count("{") - line.count("}")
                if depth == 0:
                    if any(f"timing_type : {args.arc};" in entry for entry in group):
                        for entry in group:
                            if entry.startswith(' values("') or entry.startswith(' "'):
                                text = entry.split('"')
                                text[1] = ",".join(f"{float(value) + args.by:.2f}" for value in text[1].split(","))
                                shifted += len(text[1].split(","))
                                entry = '"'.join(text)
                            out.write(entry)
                        state = "done"
                    else:
                        out.writelines(group)
                        state = "timing"
                continue
            if state == "timing" and re.match(r"^\s*pin\(", line):
                break
            out.write(line)
    if state != "done" or shifted == 0:
        os.remove(args.out)
        sys.exit(f"model_compare: no {args.arc} arc of {args.port} in {args.liberty}")
    print(f"model_compare: {shifted} values of the {args.arc} arc of {args.port} moved by {args.by:+.2f} ps in {args.out}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    for name in ("compare", "input_hold"):
        command = commands.add_parser(name)
        command.add_argument("--dir", required=True)
        command.add_argument("--corners", nargs="+", required=True)
        command.add_argument("--clock-ports", nargs="+", required=True)
        command.add_argument("--tolerance", type=float, default=1.0)
        command.add_argument("--untimed", nargs="*", default=[])
    command = commands.add_parser("shift")
    command.add_argument("--liberty", required=True)
    command.add_argument("--port", required=True)
    command.add_argument("--arc", required=True)
    command.add_argument("--by", type=float, required=True)
    command.add_argument("--out", required=True)
    args = parser.parse_args()

    if args.command == "shift":
        shift(args)
        return
    report, problems = compare(args) if args.command == "compare" else input_hold(args)
    name = "model_compare" if args.command == "compare" else args.command
    print("\n".join(report))
    for problem in problems:
        print(f"{name}: FAIL {problem}")
    if problems:
        sys.exit(1)
    print(f"{name}: pass")


if __name__ == "__main__":
    main()
