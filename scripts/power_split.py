#!/usr/bin/env python3
import argparse
import hashlib
import json
import math
import os
import sys
import tomllib
from collections import defaultdict

from cell_breakdown import APART, ParseError, classify, read_def, read_lef, read_liberty

POWER_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
TOLERANCE_MW = 0.1
MEMORY_CLOCK_BUFFERS = "memory clock buffers"

GROUPS = [
    ("clock tree", ["clock gates", "clock tree buffers", MEMORY_CLOCK_BUFFERS]),
    ("registers", ["registers"]),
    ("logic", ["logic", "hold cells", "port buffers", "other repair buffers", "taps and tie cells"]),
    ("spare cells", ["spare cells"]),
    ("memories, Liberty power", ["memories"]),
]
SUB_ROWS = {
    "clock tree": ["clock gates", "clock tree buffers", MEMORY_CLOCK_BUFFERS],
    "logic": ["hold cells", "port buffers"],
}


def read_power_table(path):
    rows = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != POWER_COLUMNS:
            raise ParseError(f"{path}: header is not {' '.join(POWER_COLUMNS)}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(POWER_COLUMNS) or not fields[0] or not fields[1]:
                raise ParseError(f"{path}:{number}: line not understood: {line.strip()[:120]}")
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                raise ParseError(f"{path}:{number}: line not understood: {line.strip()[:120]}") from None
            # Liberty's internal power tables can go slightly below zero, so only the
            # switching, leakage and total power must be positive
            if not all(math.isfinite(value) for value in values) or min(values[1:]) < 0:
                raise ParseError(f"{path}:{number}: negative or not finite power: {line.strip()[:120]}")
            if fields[0] in rows:
                raise ParseError(f"{path}:{number}: {fields[0]} a second time")
            rows[fields[0]] = (fields[1], values[0], values[1], values[2])
    if not rows:
        raise ParseError(f"{path}: no rows")
    return rows


def read_report(path, def_path):
    with open(path) as report_file:
        try:
            report = json.load(report_file)
        except json.JSONDecodeError as error:
            raise ParseError(f"{path}: not understood, {error}") from None
    power = report.get("figures", {}).get("power_mw")
    if not isinstance(power, (int, float)) or isinstance(power, bool):
        raise ParseError(f"{path}: no power_mw figure, so the power check did not run")

    # The power table belongs to the layout that the sign-off judged, so the DEF must be that one.
    judged = [digest for name, digest in report.get("inputs", {}).items() if name.endswith(".def")]
    if len(judged) != 1:
        raise ParseError(f"{path}: the inputs name {len(judged)} DEF files, not one")
    with open(def_path, "rb") as def_file:
        digest = hashlib.file_digest(def_file, "sha256").hexdigest()
    if digest != judged[0]:
        raise ParseError(f"{def_path} is not the DEF that {path} judged")
    status = report.get("checks", {}).get("power", {}).get("status", "not reported")
    return float(power), status


def read_macro_power(config):
    found = []
    paths = [config]
    while paths:
        path = paths.pop(0)
        with open(path, "rb") as config_file:
            try:
                settings = tomllib.load(config_file)
            except tomllib.TOMLDecodeError as error:
                raise ParseError(f"{path}: not understood, {error}") from None
        if "macro_mw" in settings.get("power", {}):
            found.append((path, settings["power"]["macro_mw"]))
        paths.extend(settings.get("include", []))
    if len(found) != 1:
        raise ParseError(f"power.macro_mw is set in {len(found)} files of {config}, not one")
    path, macro_mw = found[0]
    if not isinstance(macro_mw, dict) or not all(isinstance(value, (int, float)) for value in macro_mw.values()):
        raise ParseError(f"{path}: power.macro_mw is not a table of numbers by macro")
    return macro_mw


def memory_clock_buffers(layout, masters, liberty, kinds):
    # clock tree buffers that drive a clock pin of a memory
    masters_of = {name: master for name, master, *_rest in layout["components"]}
    kind_of = dict(zip(masters_of, kinds))
    clock_pins = {}
    for name, master in masters_of.items():
        if kind_of[name] != "memories":
            continue
        if master not in liberty:
            raise ParseError(f"memory {name} ({master}) has no Liberty")
        clock_pins[name] = {pin for pin, info in liberty[master]["pins"].items() if info["clock"]}
        if not clock_pins[name]:
            raise ParseError(f"memory {name} ({master}) has no clock pin in its Liberty")

    buffers = set()
    for net in layout["nets"]:
        if net["use"] in ("POWER", "GROUND"):
            continue
        if not any(pin in clock_pins.get(instance, ()) for instance, pin in net["pins"]):
            continue
        for instance, pin in net["pins"]:
            if instance == "PIN" or kind_of[instance] != "clock tree buffers":
                continue
            if masters[masters_of[instance]]["pins"][pin]["direction"] == "OUTPUT":
                buffers.add(instance)
    return buffers


def counted(count, noun, plural=None):
    return f"{count:,} {noun}" if count == 1 else f"{count:,} {plural or noun + 's'}"


def listed(names, limit=5):
    names = sorted(names)
    text = ", ".join(names[:limit])
    return text + (f" and {len(names) - limit:,} more" if len(names) > limit else "")


def split(layout, masters, kinds, table, macro_mw):
    placed = {}
    apart = set()
    for (name, master, *_rest), kind in zip(layout["components"], kinds):
        if kind in APART:
            apart.add(name)
        elif kind == "not classified":
            raise ParseError(f"{name} ({master}) is of no known kind, so no group takes it")
        else:
            placed[name] = (master, kind)

    # every placed cell on both sides, fillers and decaps apart
    not_in_def = [name for name, (cell, *_rest) in table.items()
                  if name not in placed and name not in apart
                  and masters.get(cell, {}).get("class") != "CORE SPACER"]
    not_in_table = [name for name in placed if name not in table]
    if not_in_def or not_in_table:
        faults = []
        if not_in_def:
            faults.append(f"{counted(len(not_in_def), 'instance')} of the power table not in the DEF "
                          f"({listed(not_in_def)})")
        if not_in_table:
            faults.append(f"{counted(len(not_in_table), 'placed cell')} of the DEF not in the power table "
                          f"({listed(not_in_table)})")
        raise ParseError(", and ".join(faults))
    other_cell = [f"{name} ({table[name][0]} against {master})" for name, (master, _) in placed.items()
                  if table[name][0] != master]
    if other_cell:
        raise ParseError(f"{counted(len(other_cell), 'instance')} with another cell in the power table "
                         f"than in the DEF: {listed(other_cell)}")
    powered = [name for name, (_, *values) in table.items() if name not in placed and any(values)]
    if powered:
        raise ParseError(f"{counted(len(powered), 'filler or decap', 'fillers or decaps')} with power in the table, "
                         f"which no group takes: {listed(powered)}")

    sums = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    added = 0.0
    added_each = set()
    for name, (master, kind) in placed.items():
        _, internal, switching, leakage = table[name]
        row = sums[kind]
        row[0] += 1
        row[1] += internal * 1e3
        row[2] += switching * 1e3
        row[3] += leakage * 1e3
        if kind == "memories":
            if master not in macro_mw:
                raise ParseError(f"memory {name} ({master}) has no entry in power.macro_mw")
            added += macro_mw[master]
            added_each.add(macro_mw[master])
    return sums, added, added_each


def power_table(sums, added, added_each, title):
    def total(kinds):
        return [sum(sums[kind][column] for kind in kinds) for column in range(4)]

    everything = total(list(sums))
    dynamic = everything[1] + everything[2]
    grand = dynamic + added + everything[3]
    if grand <= 0:
        raise ParseError("the power table holds no power")

    def row(label, cells, internal, switching, power):
        return [label, f"{cells:,}", "" if internal is None else f"{internal:.2f}",
                "" if switching is None else f"{switching:.2f}", f"{power:.2f}", f"{100 * power / grand:.1f}"]

    rows = []
    for group, kinds in GROUPS:
        cells, internal, switching, _ = total(kinds)
        rows.append(row(group, cells, internal, switching, internal + switching))
        for kind in SUB_ROWS.get(group, []):
            cells, internal, switching, _ = sums[kind]
            rows.append(row(f"of which {kind}", cells, internal, switching, internal + switching))
    memories = sums["memories"][0]
    each = f"{next(iter(added_each)):.1f} mW each" if len(added_each) == 1 else "by macro"
    rows.append(row(f"memories, added by the sign-off ({each})", memories, None, None, added))
    rows.append(row("leakage, all groups", everything[0], None, None, everything[3]))
    rows.append(row("total", everything[0], everything[1], everything[2], grand))

    header = ["group", "cells", "internal (mW)", "switching (mW)", "power (mW)", "share (%)"]
    lines = [f".. list-table:: {title}" if title else ".. list-table::", "   :header-rows: 1", ""]
    for cells in [header] + rows:
        lines.append(f"   * - {cells[0]}")
        lines.extend(f"     - {cell}" if cell else "     -" for cell in cells[1:])
    return "\n".join(lines) + "\n", grand


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--instances", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--spare-prefix", required=True)
    parser.add_argument("--title", default="")
    parser.add_argument("--out")
    args = parser.parse_args()

    if args.out and os.path.exists(args.out):
        os.remove(args.out)
    try:
        macro_mw = read_macro_power(args.config)
        power_mw, status = read_report(args.report, args.def_file)
        table = read_power_table(args.instances)
        masters = read_lef(args.lef)
        liberty = read_liberty(args.liberty)
        layout = read_def(args.def_file)
        _, kinds, _ = classify(layout, masters, liberty, args.spare_prefix)
        buffers = memory_clock_buffers(layout, masters, liberty, kinds)
        kinds = [MEMORY_CLOCK_BUFFERS if name in buffers else kind
                 for (name, *_rest), kind in zip(layout["components"], kinds)]
        sums, added, added_each = split(layout, masters, kinds, table, macro_mw)
        text, total = power_table(sums, added, added_each, args.title)
        if abs(total - power_mw) > TOLERANCE_MW:
            raise ParseError(f"the split adds up to {total:.3f} mW and report.json gives power_mw {power_mw:.3f} mW, "
                             f"which disagree by more than {TOLERANCE_MW} mW")
    except (OSError, ParseError, UnicodeDecodeError) as error:
        print(f"power_split: FAIL, {error}")
        return 1

    if args.out:
        with open(args.out, "w") as out:
            out.write(text)
    print(text, end="")
    matched = sum(row[0] for row in sums.values())
    print(f"power_split: {matched:,} placed cells in the DEF and the power table, fillers and decaps apart; "
          f"{counted(len(buffers), 'memory clock buffer')}")
    print(f"power_split: total {total:.3f} mW, report.json power_mw {power_mw:.3f} mW, power check {status}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
