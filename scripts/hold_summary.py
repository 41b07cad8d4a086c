#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

HOLD_KINDS = ["input", "scan", "register", "output", "untimed"]
PORT_BUFFER = "port buffer"
CELL_COLUMNS = ["cell", "master", "kind", "startpoint", "endpoint"]
PORT_COLUMNS = ["port", "direction", "cell", "master", "pins"]
HOLD_NAME = re.compile(r"^(eco_)?hold\d*$")


class TableError(Exception):
    pass


def read_table(path, columns):
    rows = []
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != columns:
            raise TableError(f"{path}: header is not {' '.join(columns)}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(columns) or not all(fields):
                raise TableError(f"{path} line {number} not understood: {line.strip()}")
            rows.append((number, fields))
    if not rows:
        raise TableError(f"{path}: no rows")
    return rows


def summarize(cells_path, ports_path):
    hold = Counter()
    port_cells = {}
    for number, (cell, master, kind, start, end) in read_table(cells_path, CELL_COLUMNS):
        if kind == PORT_BUFFER:
            port_cells[cell] = master
        elif kind in HOLD_KINDS:
            hold[kind] += 1
        else:
            raise TableError(f"{cells_path} line {number}: unknown kind {kind!r} of {cell}")

    listed = {}
    unbuffered = Counter()
    unconnected = 0
    for number, (port, direction, cell, master, pins) in read_table(ports_path, PORT_COLUMNS):
        if direction not in ("INPUT", "OUTPUT") or not pins.isdigit() or (cell == "-") != (master == "-"):
            raise TableError(f"{ports_path} line {number} not understood")
        if cell == "-":
            unbuffered[direction] += 1
            unconnected += pins == "0"
        else:
            listed[cell] = master

    # both tables come from one run, so their port buffers must agree
    if listed != port_cells:
        missing = sorted(set(listed) ^ set(port_cells))[:5]
        changed = sorted(cell for cell in set(listed) & set(port_cells) if listed[cell] != port_cells[cell])[:5]
        raise TableError(f"port buffers differ between {cells_path} and {ports_path}: "
                         f"in one only {missing}, other master {changed}")
    return hold, port_cells, unbuffered, unconnected


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cells", required=True)
    parser.add_argument("--ports", required=True)
    args = parser.parse_args()

    try:
        hold, port_cells, unbuffered, unconnected = summarize(args.cells, args.ports)
    except (OSError, TableError, UnicodeDecodeError) as error:
        print(f"hold_report: FAIL, {error}")
        return 1

    print("hold_report: hold cells by the path they pad")
    for kind in HOLD_KINDS:
        print(f"hold_report:   {kind:24s} {hold[kind]:7,}")
    print("hold_report: port buffers by master")
    for master, count in sorted(Counter(port_cells.values()).items()):
        print(f"hold_report:   {master:24s} {count:7,}")
    hold_named = sum(bool(HOLD_NAME.match(cell)) for cell in port_cells)
    print(f"hold_report:   {'all':24s} {len(port_cells):7,} ({hold_named:,} of them named as hold cells)")
    print(f"hold_report: ports without a buffer {sum(unbuffered.values()):,} "
          f"({unbuffered['INPUT']:,} inputs, {unbuffered['OUTPUT']:,} outputs, {unconnected:,} of them unconnected), "
          "clock ports apart")
    print(f"hold_report: hold cells without port buffers {sum(hold.values()):,}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
