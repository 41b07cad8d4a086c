#!/usr/bin/env python3
"""The switched domain of a flat netlist, for the simulation with the domain off: the pins that
are forced unknown while the rail is off, the state that is lost, and the flop outputs that must
come back unknown."""

import argparse
import os
import re
import sys

import gate_netlist
from cell_models import MODEL_FILES
from gate_netlist import CheckError


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def read_models(kit):
    """Pin directions of the kit's RVT cells, and which of them hold state behind a notifier."""
    primitives = {}
    bodies = []
    for name in MODEL_FILES:
        with open(os.path.join(kit, name)) as handle:
            text = strip_comments(handle.read())
        for match in re.finditer(r"^\s*primitive\s+(\w+)\s*\((.*?)\)\s*;(.*?)^\s*endprimitive", text, re.M | re.S):
            output = match.group(2).split(",")[0].strip()
            primitives[match.group(1)] = re.search(r"\breg\s+%s\b" % re.escape(output), match.group(3)) is not None
        bodies.extend(re.finditer(r"^\s*module\s+(\w+)\s*(?:\(([^)]*)\))?\s*;(.*?)^\s*endmodule", text, re.M | re.S))
    library = {}
    for match in bodies:
        name, body = match.group(1), match.group(3)
        ports = [port.strip() for port in (match.group(2) or "").split(",") if port.strip()]
        pins = {}
        for declaration in re.finditer(r"^\s*(input|output|inout)\s+([^;]+);", body, re.M):
            for port in declaration.group(2).split(","):
                pins[port.strip()] = declaration.group(1)
        if set(ports) != set(pins):
            raise CheckError("model %s: ports and declarations differ" % name)
        state = any(primitives.get(word, False) for word in re.findall(r"^\s*(\w+)\s*\(", body, re.M))
        if state and not re.search(r"\breg\s+notifier\s*;", body):
            raise CheckError("model %s holds state without a notifier" % name)
        library[name] = {"pins": pins, "state": state}
    if len(library) < 150:
        raise CheckError("only %d cell models in %s" % (len(library), kit))
    return library


def read_macros(paths):
    """Ports and storage arrays of the memory models."""
    macros = {}
    for path in paths:
        with open(path) as handle:
            text = strip_comments(handle.read())
        for match in re.finditer(r"^\s*module\s+(\w+)\s*\((.*?)\)\s*;(.*?)^\s*endmodule", text, re.M | re.S):
            pins = dict((port, direction) for direction, port in
                        re.findall(r"\b(input|output)\s+logic\s*(?:\[[^\]]*\])?\s*(\w+)", match.group(2)))
            arrays = re.findall(r"^\s*logic\s*\[[^\]]*\]\s*(\w+)\s*\[[^\]]*\]\s*;", match.group(3), re.M)
            if "output" not in pins.values() or not arrays:
                raise CheckError("%s: memory model %s without outputs or storage" % (path, match.group(1)))
            macros[match.group(1)] = {"pins": pins, "state": False, "arrays": arrays}
    if not macros:
        raise CheckError("no memory models read")
    return macros


def read_supplies(path, region_name):
    """Instances on the always-on rail as the layout connects them: members of the region's
    group, and standard cells placed wholly within the region's rows. Also the master of
    every component."""
    with open(path) as handle:
        text = handle.read()
    rows = sorted(set(int(y) for y in re.findall(r"^ROW\s+\S+\s+\S+\s+-?\d+\s+(-?\d+)", text, re.M)))
    if len(rows) < 2:
        raise CheckError("%s: no rows" % path)
    row_height = rows[1] - rows[0]
    region = re.search(r"^\s*-\s+%s\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\+[^;]*)?;"
                       % re.escape(region_name), text, re.M)
    if not region:
        raise CheckError("%s: no region %s of one box" % (path, region_name))
    bottom, top = int(region.group(2)), int(region.group(4))
    members = gate_netlist.read_def_groups(path).get(region_name)
    if not members:
        raise CheckError("%s: group %s is missing or empty" % (path, region_name))
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise CheckError("%s: no COMPONENTS section" % path)
    masters = {}
    always_on = set(members)
    for item in section.group(2).split(";"):
        if not item.strip():
            continue
        match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", item, re.S)
        if not match:
            raise CheckError("%s: component not understood: %s" % (path, item.strip()[:80]))
        name = match.group(1).replace("\\", "")
        masters[name] = match.group(2)
        y = int(match.group(4))
        if match.group(2).endswith(("_R", "_L", "_SL")) and y >= bottom and y + row_height <= top:
            always_on.add(name)
    if len(masters) != int(section.group(1)):
        raise CheckError("%s: COMPONENTS declares %s, holds %d" % (path, section.group(1), len(masters)))
    if not members <= set(masters):
        raise CheckError("%s: group %s names instances that are not components" % (path, region_name))
    return masters, always_on, members


def reference(name, member=""):
    return "dut.\\%s %s" % (name, member)


def net_reference(netlist, net):
    match = re.match(r"^(\w+)\[(\d+)\]$", net)
    if net in netlist.ports and match:
        return "dut.%s[%s]" % match.groups()
    return reference(net)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--kit", required=True, help="folder of the kit's cell models")
    parser.add_argument("--macros", nargs="+", required=True, help="memory models")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_path", required=True, help="layout, for the supply of each instance")
    parser.add_argument("--region", default="PD_AO", help="region and group of the always-on cells")
    parser.add_argument("--module", default="hpe_switched_cells")
    parser.add_argument("--every-output", action="store_true",
                        help="force every switched output, not only those that leave the domain")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    models = read_models(args.kit)
    macros = read_macros(args.macros)
    library = dict(models)
    library.update(macros)

    # the reader takes a bracketed name for a port bit or an escaped scalar
    with open(args.netlist) as handle:
        if re.search(r"^\s*wire\s*\[", handle.read(), re.M):
            raise CheckError("%s: vector wires are not read" % args.netlist)
    netlist = gate_netlist.Netlist(args.netlist, library)
    masters, always_on, members = read_supplies(args.def_path, args.region)
    missing = set(netlist.instances) ^ set(masters)
    if missing:
        raise CheckError("%d instances are in only one of the netlist and the layout, such as %s"
                         % (len(missing), sorted(missing)[0]))
    for name, (master, pins) in netlist.instances.items():
        if masters[name] != master:
            raise CheckError("instance %s is %s in the netlist and %s in the layout" % (name, master, masters[name]))

    def switched(name):
        return name != "port" and name not in always_on

    def model(master):
        return library[gate_netlist.base_cell(master)]

    # nets that leave the switched domain reach a port or an always-on cell
    leaving = set(net for net, loads in netlist.loads.items()
                  if any(not switched(instance) for instance, pin in loads) and switched(netlist.drivers.get(net, ("port",))[0]))
    on_ports = set(net for net, loads in netlist.loads.items()
                   if any(instance == "port" for instance, pin in loads) and switched(netlist.drivers.get(net, ("port",))[0]))

    forced = []
    notifiers = []
    arrays = []
    observed = []
    cells = 0
    state_cells = 0
    for name in sorted(netlist.instances):
        master, pins = netlist.instances[name]
        if not switched(name) or not pins:
            continue
        cells += 1
        outputs = sorted(pin for pin in pins if netlist.direction(master, pin) == "output")
        if master in macros:
            forced.extend(reference(name, "." + port) for port in sorted(set(re.sub(r"\[\d+\]$", "", pin) for pin in outputs)))
            arrays.extend(reference(name, "." + array) for array in macros[master]["arrays"])
            continue
        forced.extend(reference(name, "." + pin) for pin in outputs if args.every_output or pins[pin] in leaving)
        if not model(master)["state"]:
            continue

        # A switched flop or clock gate latch loses its state at the first clock edge that
        # finds its data unknown, so its data input (or both scan inputs, or its enable) is
        # forced too where a switched cell drives it. That costs far less than a reference
        # into the cell, which the rest get: their notifier is toggled.
        state_cells += 1
        reachable = set(pin for pin, net in pins.items()
                        if netlist.direction(master, pin) == "input" and switched(netlist.drivers.get(net, ("port",))[0]))
        for group in (["ENA"], ["D"], ["SE", "SI"]):
            if reachable.issuperset(group):
                forced.extend(reference(name, "." + pin) for pin in group)
                break
        else:
            notifiers.append(reference(name, ".notifier"))
            continue
        # a clock gate's output is low while its clock is, so only flop outputs are checked
        if group != ["ENA"]:
            observed.extend(net_reference(netlist, pins[pin]) for pin in outputs)
    if not forced or not state_cells or not arrays or not observed:
        raise CheckError("switched domain without outputs, flops or memories")

    with open(args.out, "w") as out:
        out.write("// generated by scripts/gate_views.py from %s and %s\n\n" % (args.netlist, args.def_path))
        out.write("module %s;\n\n" % args.module)
        out.write("  localparam int FORCED_PINS = %d;\n" % len(forced))
        out.write("  localparam int STATE_CELLS = %d;\n" % state_cells)
        out.write("  localparam int NOTIFIERS = %d;\n" % len(notifiers))
        out.write("  localparam int FLOP_OUTPUTS = %d;\n" % len(observed))
        out.write("  localparam int MEMORY_ARRAYS = %d;\n\n" % len(arrays))
        out.write("  task force_outputs;\n")
        out.writelines("    force %s= 'x;\n" % target for target in forced)
        out.write("  endtask\n\n")
        out.write("  task release_outputs;\n")
        out.writelines("    release %s;\n" % target for target in forced)
        out.write("  endtask\n\n")
        out.write("  task lose_state;\n")
        out.writelines("    %s= (%s=== 1'b0);\n" % (target, target) for target in notifiers)
        out.writelines("    %s= '{default: 'x};\n" % target for target in arrays)
        out.write("  endtask\n\n")
        out.write("  function automatic int known_state();\n")
        out.write("    int known;\n")
        out.write("    known = 0;\n")
        out.writelines("    known += int'(!$isunknown(%s));\n" % target for target in observed)
        out.write("    return known;\n")
        out.write("  endfunction\n\n")
        out.write("endmodule\n")

    logic = set(name for name, (master, pins) in netlist.instances.items() if pins)
    named = set(name for name in logic if re.match(r"^u_ao[./]", name))
    print("netlist: %d connected instances, %d on the always-on rail (%d in group %s)"
          % (len(logic), len(logic & always_on), len(members), args.region))
    print("always-on rail outside u_ao: %d instances; u_ao on the switched rail: %d"
          % (len((logic & always_on) - named), len(named - always_on)))
    print("switched: %d cells and memories, %d nets leaving the domain (%d on output ports)"
          % (cells, len(leaving), len(on_ports)))
    print("forced: %d pins; state: %d cells (%d by notifier), %d memory arrays; %d flop outputs checked"
          % (len(forced), state_cells, len(notifiers), len(arrays), len(observed)))


if __name__ == "__main__":
    try:
        main()
    except (CheckError, OSError) as error:
        print("gate views: %s" % error, file=sys.stderr)
        sys.exit(1)
