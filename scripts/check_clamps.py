#!/usr/bin/env python3
"""Show from the final netlist and the power intent that every net leaving the switched domain passes a clamp."""

import argparse
import collections
import re
import sys

import gate_netlist
from gate_netlist import CheckError

CLAMP_NAME = re.compile(r"[./]u_clamp\w*\.g_bit\[\d+\]\.u_and$")
CONTROL_PORT = "iso_en"
TEST_PORT = "test_mode"


def tokens(expression):
    found = re.findall(r"[A-Za-z_]\w*|[01]|[!'*&+|^()]|\S", expression)
    for token in found:
        if not re.match(r"^([A-Za-z_]\w*|[01]|[!'*&+|^()])$", token):
            raise CheckError("function not understood: %s" % expression)
    return found


def evaluate(expression, values):
    """Three-valued evaluation of a Liberty function, None standing for unknown."""
    items = tokens(expression)
    position = [0]

    def peek():
        return items[position[0]] if position[0] < len(items) else None

    def take():
        position[0] += 1
        return items[position[0] - 1]

    def negate(value):
        return None if value is None else 1 - value

    def both(left, right):
        if left == 0 or right == 0:
            return 0
        return None if left is None or right is None else 1

    def either(left, right):
        if left == 1 or right == 1:
            return 1
        return None if left is None or right is None else 0

    def primary():
        token = take()
        if token == "!":
            return negate(primary())
        if token == "(":
            value = disjunction()
            if take() != ")":
                raise CheckError("unbalanced function: %s" % expression)
        elif token in ("0", "1"):
            value = int(token)
        elif re.match(r"^[A-Za-z_]", token):
            if token not in values:
                raise CheckError("function names an unknown pin %s: %s" % (token, expression))
            value = values[token]
        else:
            raise CheckError("function not understood: %s" % expression)
        while peek() == "'":
            take()
            value = negate(value)
        return value

    def conjunction():
        value = primary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            value = both(value, primary())
        return value

    def exclusive():
        value = conjunction()
        while peek() == "^":
            take()
            right = conjunction()
            value = None if value is None or right is None else value ^ right
        return value

    def disjunction():
        value = exclusive()
        while peek() in ("+", "|"):
            take()
            value = either(value, exclusive())
        return value

    result = disjunction()
    if peek() is not None:
        raise CheckError("function not understood: %s" % expression)
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--upf", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    args = parser.parse_args()

    library = gate_netlist.read_liberty(args.liberty)
    netlist = gate_netlist.Netlist(args.netlist, library)
    domains, strategies = gate_netlist.read_upf(args.upf)
    groups = gate_netlist.read_def_groups(args.def_file)

    # domains by hierarchy and by placement region
    switched = {strategy["domain"] for strategy in strategies.values()}
    if len(switched) != 1:
        raise CheckError("isolation strategies name %d source domains, one expected" % len(switched))
    switched = switched.pop()
    if domains[switched]:
        raise CheckError("%s has elements %s; the check expects it at top scope" % (switched, domains[switched]))
    others = {name: gate_netlist.element_pattern(elements) for name, elements in domains.items()
              if name != switched and elements}
    if not others:
        raise CheckError("no domain besides %s has elements" % switched)
    for name in others:
        if name not in groups:
            raise CheckError("%s: no group %s for domain %s" % (args.def_file, name, name))
    for strategy in strategies.values():
        if strategy["sense"] != "low" or strategy["clamp"] != "0":
            raise CheckError("strategy clamps to %s with sense %s; AND clamps need 0 and low"
                             % (strategy["clamp"], strategy["sense"]))
        if strategy["applies_to"] not in ("outputs", "both"):
            raise CheckError("strategy applies to %s" % strategy["applies_to"])

    def domain_of(instance):
        if instance == "port":
            return None
        for name, pattern in others.items():
            if pattern.match(instance) or instance in groups[name]:
                return name
        return switched

    faults = ["%s is in %s by name but placed outside its region" % (instance, name)
              for instance, (master, pins) in netlist.instances.items() if pins
              for name, pattern in others.items() if pattern.match(instance) and instance not in groups[name]]

    def combinational(master):
        cell = netlist.cell(master)
        outputs = [pin for pin, direction in cell["pins"].items() if direction == "output"]
        return not cell["sequential"] and outputs and all(pin in cell["functions"] for pin in outputs)

    # clamp control cones, traced back through combinational cells
    cone_cache = {}

    def cone(net, trail=()):
        if net in cone_cache:
            return cone_cache[net]
        if net in trail or len(trail) > 500:
            raise CheckError("combinational loop or deep cone at %s" % net)
        driver = netlist.driver(net)
        leaves, cells = set(), set()
        if driver is None:
            leaves.add(("undriven", net))
        elif driver[0] == "port":
            leaves.add(("port", net))
        elif not combinational(netlist.master(driver[0])):
            leaves.add(("register", driver[0]))
        else:
            instance = driver[0]
            cells.add(instance)
            master, pins = netlist.instances[instance]
            for pin, input_net in pins.items():
                if netlist.direction(master, pin) == "input":
                    more_leaves, more_cells = cone(input_net, trail + (net,))
                    leaves |= more_leaves
                    cells |= more_cells
        cone_cache[net] = (frozenset(leaves), frozenset(cells))
        return cone_cache[net]

    def root(net):
        while True:
            driver = netlist.driver(net)
            if driver is None or driver[0] == "port":
                return net
            master, pins = netlist.instances[driver[0]]
            inputs = [pin for pin in pins if netlist.direction(master, pin) == "input"]
            if len(inputs) != 1 or not combinational(master):
                return "%s (%s %s)" % (net, driver[0], master)
            net = pins[inputs[0]]

    def value(net, forced, memo):
        if net in memo:
            return memo[net]
        driver = netlist.driver(net)
        if driver is None or driver[0] == "port":
            result = forced.get(net)
        elif not combinational(netlist.master(driver[0])):
            result = None
        else:
            instance, output = driver
            master, pins = netlist.instances[instance]
            inputs = {pin: value(input_net, forced, memo) for pin, input_net in pins.items()
                      if netlist.direction(master, pin) == "input"}
            for pin, direction in netlist.cell(master)["pins"].items():
                if direction == "input" and pin not in inputs:
                    inputs[pin] = None
            result = evaluate(netlist.cell(master)["functions"][output], inputs)
        memo[net] = result
        return result

    if CONTROL_PORT not in netlist.ports or TEST_PORT not in netlist.ports:
        raise CheckError("%s: no %s or %s port" % (args.netlist, CONTROL_PORT, TEST_PORT))
    closed_memo, open_memo = {}, {}
    closed = {CONTROL_PORT: 1}
    opened = {CONTROL_PORT: 0, TEST_PORT: 1}

    # clamps: an AND of a data input and a control closed by iso_en
    clamps = {}
    lib_cells = {cell for strategy in strategies.values() for cell in strategy["lib_cells"]}
    off_list = collections.Counter()
    for instance, (master, pins) in netlist.instances.items():
        if not CLAMP_NAME.search(instance):
            continue
        if domain_of(instance) == switched:
            faults.append("clamp %s is in %s" % (instance, switched))
            continue
        cell = netlist.cell(master)
        inputs = sorted(pin for pin, direction in cell["pins"].items() if direction == "input")
        outputs = [pin for pin, direction in cell["pins"].items() if direction == "output"]
        if len(inputs) != 2 or len(outputs) != 1 or cell["sequential"]:
            faults.append("clamp %s is a %s, not a two-input gate" % (instance, master))
            continue
        truth = [evaluate(cell["functions"][outputs[0]], {inputs[0]: a, inputs[1]: b}) for a in (0, 1) for b in (0, 1)]
        if truth != [0, 0, 0, 1]:
            faults.append("clamp %s is a %s, not an AND" % (instance, master))
            continue
        if lib_cells and master not in lib_cells:
            off_list[master] += 1
        control = [pin for pin in inputs if ("port", CONTROL_PORT) in cone(pins.get(pin, ""))[0]]
        if len(control) != 1:
            faults.append("clamp %s has %d inputs reached from %s" % (instance, len(control), CONTROL_PORT))
            continue
        control_net = pins[control[0]]
        data_pin = [pin for pin in inputs if pin != control[0]][0]
        leaves, cells = cone(control_net)
        outside = sorted(cell_name for cell_name in cells if domain_of(cell_name) == switched)
        if outside:
            faults.append("clamp %s: control %s passes %d cells of %s, such as %s (%s)"
                          % (instance, control_net, len(outside), switched, outside[0], netlist.master(outside[0])))
        if value(control_net, closed, closed_memo) != 0:
            faults.append("clamp %s: control %s is not forced low by %s" % (instance, control_net, CONTROL_PORT))
        if value(control_net, opened, open_memo) != 1:
            faults.append("clamp %s: control %s does not pass in test mode" % (instance, control_net))
        clamps[instance] = {"data": pins.get(data_pin), "control": control_net, "leaves": leaves, "root": root(control_net),
                            "output": pins.get(outputs[0])}

    # nets that leave the switched domain
    crossing = {}
    for net, (instance, pin) in netlist.drivers.items():
        if instance == "port" or domain_of(instance) != switched:
            continue
        sinks = [(load, load_pin) for load, load_pin in netlist.loads.get(net, [])
                 if load == "port" or domain_of(load) != switched]
        if sinks:
            crossing[net] = sinks
    clamped, unclamped = [], []
    for net, sinks in sorted(crossing.items()):
        bad = [(load, load_pin) for load, load_pin in sinks
               if load not in clamps or clamps[load]["data"] != net]
        (unclamped if bad else clamped).append(net)
        for load, load_pin in bad:
            driver, driver_pin = netlist.driver(net)
            where = "output port %s" % load_pin if load == "port" else "%s pin %s (%s)" % (load, load_pin, netlist.master(load))
            faults.append("unclamped: net %s from %s (%s) into %s" % (net, driver, netlist.master(driver), where))
    for port, direction in sorted(netlist.ports.items()):
        if direction == "output" and netlist.driver(port) is None:
            faults.append("output port %s is undriven" % port)
    fed_inside = sorted(name for name, clamp in clamps.items() if clamp["data"] not in crossing)

    # report
    print("power intent: %s switched, %s; strategies %s"
          % (switched, ", ".join("%s = %s" % (name, " ".join(domains[name])) for name in others),
             ", ".join("%s (%s, sense %s)" % (name, strategy["signal"], strategy["sense"]) for name, strategy in strategies.items())))
    print("clamps: %d, control nets at their pins: %d" % (len(clamps), len({clamp["control"] for clamp in clamps.values()})))
    roots = collections.defaultdict(list)
    for name, clamp in clamps.items():
        key = tuple(sorted("%s %s" % leaf for leaf in clamp["leaves"]))
        roots[key].append(name)
    for key, names in sorted(roots.items(), key=lambda item: -len(item[1])):
        to_port = sum(1 for name in names if clamps[name]["output"] in netlist.ports)
        print("  %d clamps (%d to ports), control from %s" % (len(names), to_port, ", ".join(key)))
        nets = sorted({clamps[name]["control"] for name in names})
        print("    %d nets at the clamp pins, from %s" % (len(nets), ", ".join(sorted({clamps[name]["root"] for name in names}))))
    if off_list:
        print("note: %d clamps are not the strategy's lib cell (%s): %s"
              % (sum(off_list.values()), " ".join(sorted(lib_cells)), ", ".join("%s %d" % item for item in sorted(off_list.items()))))
    to_ports = sum(1 for net in crossing if any(load == "port" for load, _ in crossing[net]))
    print("crossing nets: %d (%d straight to a port), clamped: %d, unclamped: %d"
          % (len(crossing), to_ports, len(clamped), len(unclamped)))
    if fed_inside:
        print("clamps whose data input comes from always-on cells: %d, such as %s" % (len(fed_inside), fed_inside[0]))
    for fault in faults:
        print("fault: " + fault)
    if faults:
        print("clamp check FAIL: %d faults" % len(faults))
        return 1
    print("clamp check PASS")
    return 0


if __name__ == "__main__":
    sys.setrecursionlimit(20000)
    try:
        sys.exit(main())
    except (CheckError, OSError, KeyError, IndexError, ValueError) as error:
        print("clamp check FAIL: %s" % error)
        sys.exit(1)
