#!/usr/bin/env python3
import argparse
import gzip
import re
import sys
from collections import Counter, defaultdict


class ParseError(Exception):
    pass


UNITS = [
    ("probe lanes", re.compile(r"^g_lane\[\d+\]\.u_lane[./]")),
    ("bank ports", re.compile(r"^g_lane\[\d+\]\.u_bank_port[./]")),
    ("hash lanes", re.compile(r"^g_hash_lane\[\d+\][./]")),
    ("dispatch", re.compile(r"^u_dispatch[./]")),
    ("key batch", re.compile(r"^u_key_batch[./]")),
    ("packer and result buffer", re.compile(r"^u_(packer|result_buf)[./]")),
    ("always-on", re.compile(r"^u_ao[./]")),
    ("other units", re.compile(r"^[ug]_\w+(\[\d+\])?[./]")),
]
BETWEEN_UNITS = "between units"
NO_UNIT = "no unit"
UNIT_COLUMNS = [name for name, _ in UNITS] + [BETWEEN_UNITS, NO_UNIT]

KINDS = ["logic", "registers", "clock gates", "clock tree buffers", "hold cells", "port buffers",
         "other repair buffers", "taps and tie cells", "spare cells", "memories", "not classified"]
APART = ["fillers", "decaps"]

# names that the layout steps give the cells they add
HOLD_NAME = re.compile(r"^(eco_)?hold\d+$")
PORT_NAME = re.compile(r"^(input|output|eco_port)\d+$")
PORT_BUFFER_MASTER = re.compile(r"^(BUF|HB)")
HOLD_CELL = re.compile(r"^HB[0-9]")
REPAIR_NAME = re.compile(r"^(rebuffer|load_slew)\d+$")
# logic cones that timing repair rebuilt, inverters included
REBUILT_NAME = re.compile(r"^remap\d+$")
SYNTHESIS_NAME = re.compile(r"^_\d+_$")


def unescape(name):
    return name.replace("\\", "")


def read_lef(paths):
    masters = {}
    for path in paths:
        name = pin = None
        with open(path) as lef:
            for number, line in enumerate(lef, 1):
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name, pin = words[1], None
                    masters[name] = {"class": None, "size": None, "pins": {}}
                elif name is None:
                    continue
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    if masters[name]["class"] is None or masters[name]["size"] is None:
                        raise ParseError(f"{path}:{number}: macro {name} has no CLASS or SIZE")
                    name = None
                elif words[0] == "CLASS" and pin is None:
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE":
                    if len(words) < 4 or words[2] != "BY":
                        raise ParseError(f"{path}:{number}: SIZE not understood: {line.strip()}")
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    masters[name]["pins"][pin] = {"direction": None, "use": "SIGNAL"}
                elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "DIRECTION" and pin is not None:
                    masters[name]["pins"][pin]["direction"] = words[1]
                elif words[0] == "USE" and pin is not None:
                    masters[name]["pins"][pin]["use"] = words[1]
        if name is not None:
            raise ParseError(f"{path}: macro {name} has no END")
    if not masters:
        raise ParseError("no macros in " + " ".join(paths))
    return masters


LIB_CELL = re.compile(r"^\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)")
LIB_PIN = re.compile(r"^\s*pin\s*\(\s*\"?(\w+)\"?\s*\)")
LIB_BUS = re.compile(r"^\s*(bus|bundle)\s*\(")
LIB_DIRECTION = re.compile(r"^\s*direction\s*:\s*\"?(\w+)")
LIB_FUNCTION = re.compile(r"^\s*function\s*:\s*\"([^\"]*)\"")
LIB_STORAGE = re.compile(r"^\s*(ff|latch|ff_bank|latch_bank)\s*\(")
LIB_GATE = re.compile(r"^\s*clock_gating_integrated_cell\s*:")
LIB_CLOCK = re.compile(r"^\s*clock\s*:\s*\"?true\b")


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as lib:
            for line in lib:
                match = LIB_CELL.match(line)
                if match:
                    cell = cells.setdefault(match.group(1), {"pins": {}, "storage": False, "gate": False})
                    pin = None
                    continue
                if cell is None:
                    continue
                match = LIB_PIN.match(line)
                if match:
                    pin = cell["pins"].setdefault(match.group(1), {"direction": None, "function": None, "clock": False})
                elif LIB_BUS.match(line):
                    # the memories' buses are not read, and their attributes must not reach the pin before them
                    pin = None
                elif LIB_STORAGE.match(line):
                    cell["storage"] = True
                elif LIB_GATE.match(line):
                    cell["gate"] = True
                elif pin is not None and LIB_DIRECTION.match(line):
                    pin["direction"] = LIB_DIRECTION.match(line).group(1)
                elif pin is not None and LIB_FUNCTION.match(line):
                    pin["function"] = LIB_FUNCTION.match(line).group(1)
                elif pin is not None and LIB_CLOCK.match(line):
                    pin["clock"] = True
    if not cells:
        raise ParseError("no cells in " + " ".join(paths))
    return cells


def liberty_role(cell):
    if cell["gate"]:
        return "clock gate"
    if cell["storage"]:
        return "register"
    inputs = [name for name, pin in cell["pins"].items() if pin["direction"] == "input"]
    outputs = [pin for pin in cell["pins"].values() if pin["direction"] == "output"]
    if len(inputs) == 1 and len(outputs) == 1 and outputs[0]["function"] is not None:
        function = re.sub(r"[\s()]", "", outputs[0]["function"])
        if function in (inputs[0], "!" + inputs[0]):
            return "buffer"
    return "logic"


COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)\s.*\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)\s*;$")
RECT = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)")
SECTION = re.compile(r"^(COMPONENTS|PINS|NETS|REGIONS|BLOCKAGES)\s+(\d+)\s*;$")
PIN_PLACED = re.compile(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def read_def(path, nets=True):
    layout = {"dbu": None, "die": None, "components": [], "pins": {}, "nets": [], "regions": {}, "blockages": []}
    section = None
    expected = {}
    statements = Counter()
    statement = ""
    net = None
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            if section is None:
                match = SECTION.match(text)
                if match:
                    section = match.group(1)
                    expected[section] = int(match.group(2))
                    statement = ""
                elif text.startswith("UNITS DISTANCE MICRONS"):
                    layout["dbu"] = int(text.split()[3])
                elif text.startswith("DIEAREA"):
                    rect = RECT.search(text)
                    if not rect:
                        raise ParseError(f"{path}:{number}: DIEAREA not understood")
                    layout["die"] = tuple(map(int, rect.groups()))
                elif text.startswith("END DESIGN"):
                    break
                continue
            if text == "END " + section:
                section = None
                net = None
                continue
            if section == "COMPONENTS":
                match = COMPONENT.match(text)
                if not match:
                    raise ParseError(f"{path}:{number}: component not understood: {text[:120]}")
                name, master, _, x, y, orient = match.groups()
                layout["components"].append((unescape(name), master, int(x), int(y), orient))
            elif section == "NETS":
                if not nets:
                    continue
                if text.startswith("- "):
                    words = text.split()
                    net = {"name": unescape(words[1]), "pins": [], "use": "SIGNAL"}
                    layout["nets"].append(net)
                    read_connections(words[2:], net, path, number)
                elif net is not None and net.get("open", True) and text.startswith("("):
                    read_connections(text.split(), net, path, number)
                elif net is None:
                    raise ParseError(f"{path}:{number}: net statement not understood: {text[:120]}")
                if net is not None and "+ USE " in text:
                    net["use"] = text.split("+ USE ", 1)[1].split()[0]
            elif section == "PINS":
                statement += " " + text
                if not text.endswith(";"):
                    continue
                read_pin(statement, layout["pins"], path, number)
                statement = ""
            else:
                statement += " " + text
                if not text.endswith(";"):
                    continue
                words = statement.split()
                if not words or words[0] != "-":
                    raise ParseError(f"{path}:{number}: {section.lower()} statement not understood: {statement[:120]}")
                rects = [tuple(map(int, rect)) for rect in RECT.findall(statement)]
                if not rects:
                    raise ParseError(f"{path}:{number}: {section.lower()} statement without a rectangle")
                statements[section] += 1
                if section == "REGIONS":
                    layout["regions"][unescape(words[1])] = rects
                else:
                    kind = words[2] if words[1] == "LAYER" else words[1]
                    layout["blockages"].extend((kind, rect) for rect in rects)
                statement = ""
    if section is not None:
        raise ParseError(f"{path}: section {section} has no END")
    if layout["dbu"] is None or layout["die"] is None:
        raise ParseError(f"{path}: no UNITS or DIEAREA")
    found = {"COMPONENTS": len(layout["components"]), "PINS": len(layout["pins"]), "REGIONS": statements["REGIONS"],
             "BLOCKAGES": statements["BLOCKAGES"], "NETS": len(layout["nets"]) if nets else None}
    for name, count in expected.items():
        if found.get(name) is not None and found[name] != count:
            raise ParseError(f"{path}: {name} announces {count} and holds {found[name]}")
    if "COMPONENTS" not in expected or (nets and "NETS" not in expected):
        raise ParseError(f"{path}: no COMPONENTS or NETS section")
    for net in layout["nets"]:
        net.pop("open", None)
    return layout


def read_pin(statement, pins, path, number):
    words = statement.split()
    if len(words) < 2 or words[0] != "-":
        raise ParseError(f"{path}:{number}: pin statement not understood: {statement.strip()[:120]}")
    pin = {"direction": None, "use": "SIGNAL"}
    for index, word in enumerate(words[:-1]):
        if word == "+" and words[index + 1] in ("DIRECTION", "USE") and index + 2 < len(words):
            pin[words[index + 1].lower()] = words[index + 2].rstrip(";")
    placed = PIN_PLACED.search(statement)
    pin["position"] = tuple(map(int, placed.groups())) if placed else None
    pins[unescape(words[1])] = pin


def read_connections(words, net, path, number):
    index = 0
    while index < len(words):
        if words[index] == "+" or words[index] == ";":
            net["open"] = False
            return
        if words[index] != "(" or index + 3 >= len(words) or words[index + 3] != ")":
            raise ParseError(f"{path}:{number}: connection of net {net['name']} not understood")
        net["pins"].append((unescape(words[index + 1]), words[index + 2]))
        index += 4


def unit_by_name(name):
    for unit, pattern in UNITS:
        if pattern.match(name):
            return unit
    return None


def first_buffers(layout, masters):
    # The buffer next to a signal port is its port buffer whatever its master or name,
    # because hold repair resizes port buffers to hold cells and can place its own cell on
    # a port's net. Ports on clock nets lead into their own trees.
    components = {name: master for name, master, *_rest in layout["components"]}
    buffers = {}
    clock_ports = set()
    for net in layout["nets"]:
        ports = [pin for instance, pin in net["pins"] if instance == "PIN"]
        if not ports or net["use"] in ("POWER", "GROUND"):
            continue
        for port in ports:
            if port not in layout["pins"]:
                raise ParseError(f"net {net['name']} connects port {port}, which is not in PINS")
            if net["use"] == "CLOCK":
                clock_ports.add(port)
                continue
            direction = layout["pins"][port]["direction"]
            if direction not in ("INPUT", "OUTPUT"):
                raise ParseError(f"port {port} has direction {direction}, which has no port buffer rule")
            found = []
            for instance, pin in net["pins"]:
                if instance == "PIN":
                    continue
                if instance not in components:
                    raise ParseError(f"net {net['name']} connects {instance}, which is not a component")
                master = components[instance]
                if master not in masters:
                    raise ParseError(f"master {master} of {instance} is in no LEF")
                if pin not in masters[master]["pins"]:
                    raise ParseError(f"net {net['name']} connects pin {pin}, which {instance} does not have")
                if PORT_BUFFER_MASTER.match(master) and masters[master]["pins"][pin]["direction"] == direction:
                    found.append(instance)
            # repair can split a port's net between buffers of its own, which are all port
            # buffers unless one of them is a hold cell
            if len(found) > 1 and any(HOLD_CELL.match(components[instance]) or HOLD_NAME.match(instance)
                                      for instance in found):
                raise ParseError(f"port {port} has {len(found)} buffers on its net ({', '.join(found)}), "
                                 "so its first buffer is not decided")
            for instance in found:
                buffers.setdefault(instance, port)
    signal_ports = [port for port, pin in layout["pins"].items()
                    if pin["use"] not in ("POWER", "GROUND") and port not in clock_ports]
    if not signal_ports:
        raise ParseError("no signal ports in PINS")
    unbuffered = sorted(set(signal_ports) - set(buffers.values()))
    return buffers, sorted(clock_ports), unbuffered


def classify(layout, masters, liberty, spare_prefix=None):
    components = layout["components"]
    index = {}
    for number, (name, master, *_rest) in enumerate(components):
        if master not in masters:
            raise ParseError(f"master {master} of {name} is in no LEF")
        index[name] = number
    port_buffers, _, _ = first_buffers(layout, masters)

    drivers = defaultdict(list)
    loads = defaultdict(list)
    clock_driven = set()
    for net_number, net in enumerate(layout["nets"]):
        if net["use"] in ("POWER", "GROUND"):
            continue
        for instance, pin in net["pins"]:
            if instance == "PIN":
                continue
            if instance not in index:
                raise ParseError(f"net {net['name']} connects {instance}, which is not a component")
            pins = masters[components[index[instance]][1]]["pins"]
            if pin not in pins:
                raise ParseError(f"net {net['name']} connects pin {pin}, which {instance} does not have")
            if pins[pin]["use"] in ("POWER", "GROUND"):
                continue
            direction = pins[pin]["direction"]
            if direction == "OUTPUT":
                drivers[net_number].append(index[instance])
                if net["use"] == "CLOCK":
                    clock_driven.add(index[instance])
            elif direction in ("INPUT", "INOUT"):
                loads[net_number].append(index[instance])
            else:
                raise ParseError(f"pin {pin} of {components[index[instance]][1]} has no direction")

    fanout = defaultdict(set)
    fanin = defaultdict(set)
    for net_number in set(drivers) | set(loads):
        for driver in drivers[net_number]:
            fanout[driver].update(loads[net_number])
        for load in loads[net_number]:
            fanin[load].update(drivers[net_number])

    named = [unit_by_name(name) for name, *_rest in components]
    forward = reach(named, fanout)
    backward = reach(named, fanin)
    units = []
    for number, unit in enumerate(named):
        if unit is None:
            ahead, behind = forward[number], backward[number]
            if len(ahead) == 1:
                unit = next(iter(ahead))
            elif len(behind) == 1:
                unit = next(iter(behind))
            elif ahead or behind:
                unit = BETWEEN_UNITS
            else:
                unit = NO_UNIT
        units.append(unit)

    kinds = [kind_of(component, masters, liberty, number in clock_driven, component[0] in port_buffers, spare_prefix)
             for number, component in enumerate(components)]
    return units, kinds, [unit is not None for unit in named]


def reach(named, graph):
    # units of the first cells with a unit in their name, through the cells without one
    found = [None] * len(named)
    for start in range(len(named)):
        if named[start] is not None or found[start] is not None:
            continue
        # A cell met again on its own path adds nothing, so a loop through registers without a unit ends.
        found[start] = set()
        stack = [(start, iter(sorted(graph[start])))]
        while stack:
            cell, neighbours = stack[-1]
            for neighbour in neighbours:
                if named[neighbour] is not None:
                    found[cell].add(named[neighbour])
                elif found[neighbour] is None:
                    found[neighbour] = set()
                    stack.append((neighbour, iter(sorted(graph[neighbour]))))
                    break
                else:
                    found[cell] |= found[neighbour]
            else:
                stack.pop()
                if stack:
                    found[stack[-1][0]] |= found[cell]
    return found


def kind_of(component, masters, liberty, drives_clock, port_buffer, spare_prefix=None):
    name, master = component[0], component[1]
    category = masters[master]["class"]
    leaf = name.rsplit("/", 1)[-1]
    if category.startswith("BLOCK"):
        return "memories"
    if category == "CORE SPACER":
        return "decaps" if master.startswith("DECAP") else "fillers"
    if spare_prefix and name.startswith(spare_prefix):
        return "spare cells"
    if category in ("CORE WELLTAP", "CORE TIEHIGH", "CORE TIELOW"):
        return "taps and tie cells"
    if master not in liberty:
        return "not classified"
    role = liberty_role(liberty[master])
    if role == "clock gate":
        return "clock gates"
    if role == "register":
        return "registers"
    if role == "logic":
        return "logic"
    if port_buffer:
        return "port buffers"
    if master.startswith("HB"):
        return "hold cells"
    if drives_clock:
        return "clock tree buffers"
    if HOLD_NAME.match(leaf):
        return "hold cells"
    # a port's own buffer behind a hold cell on the port's net is no longer first
    if REPAIR_NAME.match(leaf) or PORT_NAME.match(leaf):
        return "other repair buffers"
    if SYNTHESIS_NAME.match(leaf) or REBUILT_NAME.match(leaf) or "." in leaf:
        return "logic"
    return "not classified"


def table(units, kinds, by_name, title):
    counts = Counter(zip(kinds, units))
    named = Counter(unit for unit, kind, known in zip(units, kinds, by_name) if known and kind in KINDS)
    columns = [unit for unit in UNIT_COLUMNS if any(counts[(kind, unit)] for kind in KINDS + APART)]
    header = ["kind"] + columns + ["all"]
    rows = []
    for kind in KINDS + ["placed cells", "of which unit by name"] + APART:
        if kind == "placed cells":
            cells = [sum(counts[(other, unit)] for other in KINDS) for unit in columns]
        elif kind == "of which unit by name":
            cells = [named[unit] for unit in columns]
        else:
            cells = [counts[(kind, unit)] for unit in columns]
        rows.append([kind] + [f"{cell:,}" for cell in cells] + [f"{sum(cells):,}"])
    lines = [f".. list-table:: {title}" if title else ".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--clock-ports", nargs="+", required=True)
    parser.add_argument("--spare-prefix", required=True)
    parser.add_argument("--title", default="")
    parser.add_argument("--out")
    args = parser.parse_args()

    try:
        masters = read_lef(args.lef)
        liberty = read_liberty(args.liberty)
        layout = read_def(args.def_file)
        units, kinds, by_name = classify(layout, masters, liberty, args.spare_prefix)
        port_buffers, clock_ports, unbuffered = first_buffers(layout, masters)
        if clock_ports != sorted(args.clock_ports):
            raise ParseError(f"ports on clock nets are {' '.join(clock_ports) or 'none'}, "
                             f"not the clock ports {' '.join(sorted(args.clock_ports))}")
    except (OSError, ParseError, UnicodeDecodeError) as error:
        print(f"cell_breakdown: FAIL, {error}")
        return 1

    text = table(units, kinds, by_name, args.title)
    if args.out:
        with open(args.out, "w") as out:
            out.write(text)
    print(text, end="")
    placed = sum(kind in KINDS for kind in kinds)
    connected = sum(kind in KINDS and not known and unit not in (BETWEEN_UNITS, NO_UNIT)
                    for kind, unit, known in zip(kinds, units, by_name))
    print(f"cell_breakdown: {placed:,} placed cells, {len(kinds) - placed:,} fillers and decaps; "
          f"{connected:,} placed cells take their unit from the cells they drive or are driven by")
    print(f"cell_breakdown: {len(port_buffers):,} port buffers, the first buffer of a port whatever its master; "
          f"{len(unbuffered):,} ports without a buffer, clock ports apart")
    print(f"cell_breakdown: {kinds.count('spare cells'):,} spare cells, named {args.spare_prefix}*")
    unclassified = kinds.count("not classified")
    if unclassified:
        print(f"cell_breakdown: {unclassified:,} cells of no known kind, listed as not classified")
    return 0


if __name__ == "__main__":
    sys.exit(main())
