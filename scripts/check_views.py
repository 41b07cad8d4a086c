#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path


class ParseError(Exception):
    pass


def netlist_ports(path, top):
    text = path.read_text()
    match = re.search(r"^module\s+%s\s*\((.*?)^endmodule" % re.escape(top), text, re.M | re.S)
    if not match:
        raise ParseError(f"no module {top} in {path}")
    ports = {}
    for declaration in re.finditer(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);",
                                   match.group(1), re.M):
        direction, left, right, names = declaration.groups()
        for name in names.split(","):
            name = name.strip()
            if not re.fullmatch(r"\w+", name):
                raise ParseError(f"port declaration not understood in {path}: {declaration.group(0).strip()}")
            if left is None:
                ports[name] = direction
                continue
            step = 1 if int(right) >= int(left) else -1
            for bit in range(int(left), int(right) + step, step):
                ports[f"{name}[{bit}]"] = direction
    if not ports:
        raise ParseError(f"module {top} in {path} has no ports")
    return ports


def lef_macro(path, top):
    text = path.read_text()
    match = re.search(r"^\s*MACRO\s+%s\s*$(.*?)^\s*END\s+%s\s*$" % (re.escape(top), re.escape(top)),
                      text, re.M | re.S)
    if not match:
        raise ParseError(f"no macro {top} in {path}")
    body = match.group(1)
    size = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", body, re.M)
    if not size:
        raise ParseError(f"macro {top} in {path} has no SIZE")
    ports = {}
    for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+(\S+)\s*$", body, re.M | re.S):
        name, content, closing = pin.groups()
        if closing != name:
            raise ParseError(f"pin {name} in {path} ends as {closing}")
        use = re.search(r"^\s*USE\s+(\w+)\s*;", content, re.M)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        direction = re.search(r"^\s*DIRECTION\s+(\w+)\s*;", content, re.M)
        if not direction:
            raise ParseError(f"pin {name} in {path} has no DIRECTION")
        ports[name] = direction.group(1).lower()
    return float(size.group(1)), float(size.group(2)), ports


def def_die(path):
    units = None
    with path.open() as handle:
        for line in handle:
            match = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", line)
            if match:
                units = int(match.group(1))
            if line.lstrip().startswith("DIEAREA"):
                points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
                if units is None or len(points) < 2:
                    raise ParseError(f"DIEAREA before UNITS or without points in {path}")
                width = max(x for x, _ in points) - min(x for x, _ in points)
                height = max(y for _, y in points) - min(y for _, y in points)
                return width, height, units
            if line.startswith("COMPONENTS"):
                break
    raise ParseError(f"no DIEAREA in the head of {path}")


LIBERTY_OPEN = re.compile(r'^(\w+)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{$')
LIBERTY_ATTRIBUTE = re.compile(r"^(\w+)\s*:\s*(.*?)\s*;$")
LIBERTY_COMPLEX = re.compile(r"^\w+\s*\(.*\)\s*;$")


def liberty_ports(path, top):
    """Pins of the cell with their direction and clock flag; bits of a bus take its direction."""
    stack = []
    ports = {}
    clocks = set()
    found = False
    continued = False
    comment = False
    for number, raw in enumerate(path.read_text().splitlines(), 1):
        line = raw.strip()
        if comment:
            comment = "*/" not in line
            continue
        if line.startswith("/*"):
            comment = "*/" not in line
            continue
        if continued:
            continued = line.endswith("\\")
            continue
        if not line:
            continue
        opened = LIBERTY_OPEN.match(line)
        if opened:
            kind, name = opened.groups()
            stack.append([kind, name, None])
            if kind == "cell" and name == top:
                found = True
            continue
        if line == "}":
            if not stack:
                raise ParseError(f"{path}:{number}: unbalanced brace")
            kind, name, direction = stack.pop()
            if kind == "pin" and len(stack) >= 2 and stack[1][:2] == ["cell", top] and direction is None:
                ports[name] = stack[-1][2] if stack[-1][0] == "bus" else None
            continue
        attribute = LIBERTY_ATTRIBUTE.match(line)
        if attribute:
            key, value = attribute.groups()
            inside = len(stack) >= 3 and stack[1][:2] == ["cell", top]
            if inside and stack[-1][0] in ("pin", "bus"):
                name = stack[-1][1]
                if key == "direction":
                    stack[-1][2] = value
                    if stack[-1][0] == "pin":
                        ports[name] = value
                elif key == "clock" and value == "true":
                    clocks.add(name)
            continue
        if LIBERTY_COMPLEX.match(line):
            continue
        if re.match(r"^\w+\s*\(", line) and line.endswith("\\"):
            continued = True
            continue
        raise ParseError(f"{path}:{number}: line not understood: {line[:80]}")
    if stack:
        raise ParseError(f"{path}: {len(stack)} groups left open at the end")
    if not found:
        raise ParseError(f"no cell {top} in {path}")
    return ports, clocks


def sdc_clock_ports(path):
    ports = re.findall(r"^create_clock\b.*\[get_ports\s+\{?([^}\]]+?)\}?\]", path.read_text(), re.M)
    if not ports:
        raise ParseError(f"no create_clock on a port in {path}")
    return sorted(set(ports))


def compare(kind, reference, view, failures, limit=5):
    missing = sorted(set(reference) - set(view))
    extra = sorted(set(view) - set(reference))
    turned = sorted(name for name in set(reference) & set(view) if reference[name] != view[name])
    if missing:
        failures.append(f"{kind} lacks {len(missing)} of the netlist's ports, such as {' '.join(missing[:limit])}")
    if extra:
        failures.append(f"{kind} has ports that the netlist lacks ({len(extra)}), such as {' '.join(extra[:limit])}")
    if turned:
        examples = " ".join(f"{name} (netlist {reference[name]}, view {view[name]})" for name in turned[:limit])
        failures.append(f"{kind} gives another direction than the netlist for {len(turned)} ports, such as {examples}")


def main():
    parser = argparse.ArgumentParser(description="Hold the hand-off views of a block to each other.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--lef", type=Path, required=True)
    parser.add_argument("--def", dest="def_path", type=Path, required=True)
    parser.add_argument("--sdc", type=Path, required=True)
    parser.add_argument("--liberty", type=Path, nargs="+", required=True)
    parser.add_argument("--files", type=Path, nargs="+", required=True, help="every view, none of them empty")
    args = parser.parse_args()
    failures = []

    # every view is there and holds something
    for path in args.files:
        if not path.is_file():
            failures.append(f"{path} is missing")
        elif path.stat().st_size == 0:
            failures.append(f"{path} is empty")
    for path in [args.netlist, args.lef, args.def_path, args.sdc, *args.liberty]:
        if not path.is_file() or path.stat().st_size == 0:
            print(f"check_views: FAIL, {path} is missing or empty")
            return 1

    try:
        ports = netlist_ports(args.netlist, args.top)
        width, height, lef_ports = lef_macro(args.lef, args.top)
        die_width, die_height, units = def_die(args.def_path)
        clocks = sdc_clock_ports(args.sdc)
        libraries = {path: liberty_ports(path, args.top) for path in args.liberty}
    except (ParseError, OSError, UnicodeDecodeError) as error:
        print(f"check_views: FAIL, {error}")
        return 1
    print(f"netlist: {len(ports)} ports, clocks {' '.join(clocks)}")

    # ports of the abstract
    compare(f"LEF {args.lef.name}", ports, lef_ports, failures)

    # abstract against the die
    lef_size = (round(width * units), round(height * units))
    print(f"LEF size {width} x {height} um, die {die_width / units} x {die_height / units} um")
    if lef_size != (die_width, die_height):
        failures.append(f"LEF size {width} x {height} um differs from the die, "
                        f"{die_width / units} x {die_height / units} um")

    # ports and clock pins of each timing model
    for path, (liberty, clock_pins) in libraries.items():
        print(f"{path.name}: {len(liberty)} pins, clock pins {' '.join(sorted(clock_pins)) or 'none'}")
        compare(f"Liberty {path.name}", ports, liberty, failures)
        for clock in clocks:
            if clock not in clock_pins:
                failures.append(f"Liberty {path.name} has no clock pin {clock}")

    for failure in failures:
        print(f"check_views: FAIL, {failure}")
    if failures:
        return 1
    print(f"check_views: PASS, {len(args.files)} views")
    return 0


if __name__ == "__main__":
    sys.exit(main())
