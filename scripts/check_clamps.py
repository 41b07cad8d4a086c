#!/usr/bin/env python3
"""Show from the final netlist and the power intent that every net leaving the switched domain passes a clamp,
and that each clamp's control is the isolation signal of the one strategy that names it."""

import argparse
import collections
import itertools
import re
import sys

import gate_netlist
from gate_netlist import CheckError

CLAMP_NAME = re.compile(r"[./]u_clamp\w*\.g_bit\[\d+\]\.u_and$")
CONTROL_PORT = "iso_en"
TEST_PORT = "test_mode"
EXAMPLES = 3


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


def read_rtl(paths):
    texts = []
    for path in paths:
        with open(path) as handle:
            texts.append(re.sub(r"/\*.*?\*/", " ", re.sub(r"//[^\n]*", "", handle.read()), flags=re.S))
    return "\n".join(texts)


def module_body(rtl, name):
    matches = re.findall(r"^\s*module\s+%s\b(.*?)^\s*endmodule\b" % re.escape(name), rtl, re.M | re.S)
    if len(matches) != 1:
        raise CheckError("the RTL holds module %s %d times" % (name, len(matches)))
    return matches[0]


def isolation_signal(signal, rtl, netlist):
    """Leaves and function of an isolation signal, from its assignment in the RTL.
    Synthesis renames the clamp controls (u_ao/port_pass becomes a numbered net), so a
    signal is known in the netlist by its inputs instead: block ports, and registers,
    whose names the netlist keeps."""
    if signal.count("/") != 1:
        raise CheckError("isolation signal %s is not a net of an instance at the top" % signal)
    scope, local = signal.split("/")
    top = module_body(rtl, netlist.name)
    instance = re.findall(r"^\s*(\w+)\s+(?:#\s*\(.*?\)\s*)?%s\s*\((.*?)\)\s*;" % re.escape(scope), top, re.M | re.S)
    if len(instance) != 1:
        raise CheckError("module %s instantiates %s %d times" % (netlist.name, scope, len(instance)))
    module, connections = instance[0]
    connections = dict(re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", connections))
    body = module_body(rtl, module)
    assigns = re.findall(r"^\s*assign\s+%s\s*=\s*([^;]*);" % re.escape(local), body, re.M)
    if len(assigns) != 1:
        raise CheckError("module %s assigns %s %d times" % (module, local, len(assigns)))
    expression = re.sub(r"\s+", " ", assigns[0].strip())
    function = expression.replace("~", "!").replace("&&", "&").replace("||", "|")
    header = body[:body.index(");")]
    variables = {}
    for name in sorted(set(re.findall(r"[A-Za-z_]\w*", function))):
        if re.search(r"\binput\s+(?:logic\s+)?%s\s*[,)]" % re.escape(name), header + ")"):
            port = connections.get(name, "")
            if netlist.ports.get(port) != "input":
                raise CheckError("%s of %s is fed by %r, not by an input port of %s" % (name, scope, port, netlist.name))
            variables[name] = ("port", port)
            continue
        registers = [instance_name for instance_name in netlist.instances
                     if re.match(r"^%s[./]%s(\$\w*)?$" % (re.escape(scope), re.escape(name)), instance_name)
                     and netlist.cell(netlist.master(instance_name))["sequential"]]
        if len(registers) != 1:
            raise CheckError("%s uses %s, which is neither an input port of %s nor one register of the netlist (%d found)"
                             % (signal, name, module, len(registers)))
        variables[name] = ("register", registers[0])
    if not variables or len(variables) > 12:
        raise CheckError("%s = %s has %d inputs" % (signal, expression, len(variables)))
    return {"expression": expression, "function": function, "variables": variables}


def register_outputs(netlist, instance):
    """{output net: 1 where it carries the stored value, 0 where its complement}, from the flop's
    state table with scan enable low."""
    master, pins = netlist.instances[instance]
    cell = netlist.cell(master)
    if not cell.get("ff") or not cell["ff"][2]:
        raise CheckError("register %s is a %s without a flop state table" % (instance, master))
    state, inverted, next_state = cell["ff"]
    inputs = [pin for pin, direction in cell["pins"].items() if direction == "input"]
    if "D" not in inputs:
        raise CheckError("register %s is a %s without a D pin" % (instance, master))
    outputs = {}
    for pin, net in pins.items():
        if netlist.direction(master, pin) != "output":
            continue
        seen = []
        for data in (0, 1):
            values = {name: None for name in inputs}
            values.update({"D": data, "SE": 0} if "SE" in values else {"D": data})
            stored = evaluate(next_state, values)
            seen.append(None if stored is None else
                        evaluate(cell["functions"].get(pin, "?"), {state: stored, inverted: 1 - stored}))
        if None in seen or seen[0] == seen[1]:
            raise CheckError("register %s: output %s of %s does not follow D" % (instance, pin, master))
        outputs[net] = seen[1]
    return outputs


def overlapping(first, second):
    return first == second or second.startswith(first + "/") or second.startswith(first + "[") \
        or first.startswith(second + "/") or first.startswith(second + "[")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--upf", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--rtl", nargs="+", required=True)
    args = parser.parse_args()

    domains, strategies = gate_netlist.read_upf(args.upf)
    library = gate_netlist.read_liberty(args.liberty)
    netlist = gate_netlist.Netlist(args.netlist, library)
    groups = gate_netlist.read_def_groups(args.def_file)
    rtl = read_rtl(args.rtl)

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

    def report(items, message):
        """One fault for each item, or one for all of them with a few examples."""
        items = sorted(items)
        if len(items) <= EXAMPLES:
            faults.extend(message % item for item in items)
        elif items:
            faults.append("%d times: %s, and %d more" % (len(items), "; ".join(message % item for item in items[:EXAMPLES]),
                                                          len(items) - EXAMPLES))

    # strategies: their own elements on the other domain's ports, and the clamps that they name
    always_on = [element for name in others for element in domains[name]]
    names = list(strategies)
    for position, name in enumerate(names):
        strategy = strategies[name]
        if strategy["location"] != "fanout":
            faults.append("%s: location %s, but its clamps stand in the receiving domain (fanout)" % (name, strategy["location"]))
        if strategy["elements"] is None:
            faults.append("%s has no -elements, so it covers every output of %s" % (name, switched))
        else:
            report([element for element in strategy["elements"]
                    if not any(element.startswith(root + "/") for root in always_on)],
                   "%s: element %%s is not a port of %s" % (name, " or ".join(always_on)))
        for other in names[position + 1:]:
            mine, theirs = strategy["elements"], strategies[other]["elements"]
            if mine is None or theirs is None:
                faults.append("%s and %s overlap: %s has no -elements" % (name, other, name if mine is None else other))
                continue
            report([(first, second) for first in mine for second in theirs if overlapping(first, second)],
                   "%s and %s overlap: element %%s and %%s" % (name, other))
    named = collections.defaultdict(list)
    for name, strategy in strategies.items():
        ports = collections.Counter(port for _, port in strategy["instances"])
        report([port for port, count in ports.items() if count > 1], "%s pairs port %%s with more than one cell" % name)
        for cell, port in strategy["instances"]:
            named[cell.replace(".", "/")].append((name, port))
        report([port for _, port in strategy["instances"] if strategy["elements"] is not None
                and not any(element == re.sub(r"(\[\d+\])+$", "", port) or port.startswith(element + "/")
                            for element in strategy["elements"])],
               "%s pairs a cell with port %%s, which is not one of its elements" % name)
    report([(cell, " and ".join(sorted({name for name, _ in entries}))) for cell, entries in named.items()
            if len(entries) > 1], "cell %s is named by %s")

    # control cones, traced back through combinational cells
    def combinational(master):
        cell = netlist.cell(master)
        outputs = [pin for pin, direction in cell["pins"].items() if direction == "output"]
        return not cell["sequential"] and outputs and all(pin in cell["functions"] for pin in outputs)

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
        if driver is None or driver[0] == "port" or not combinational(netlist.master(driver[0])):
            result = forced.get(net)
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
    clamp_names = set()
    lib_cells = {cell for strategy in strategies.values() for cell in strategy["lib_cells"]}
    off_list = collections.Counter()
    for instance, (master, pins) in netlist.instances.items():
        if not CLAMP_NAME.search(instance):
            continue
        clamp_names.add(instance)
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

    # every clamp named by exactly one strategy, and every named cell a clamp
    by_name = {instance.replace(".", "/"): instance for instance in clamp_names}
    report([name for name in by_name if name not in named], "clamp %s is named by no strategy")
    report([(cell, entries[0][0]) for cell, entries in named.items() if cell not in by_name],
           "%s is named by %s but is not a clamp of the netlist")
    covered = collections.defaultdict(list)
    for cell, entries in named.items():
        if cell in by_name and len(entries) == 1:
            covered[entries[0][0]].append(by_name[cell])

    # each clamp's control is its strategy's isolation signal: the same leaves and the same
    # function of them, with each register taken at its stored value
    found = {}
    for name, strategy in strategies.items():
        definition = isolation_signal(strategy["signal"], rtl, netlist)
        variables = definition["variables"]
        leaves = frozenset(variables.values())
        outputs = {leaf[1]: register_outputs(netlist, leaf[1]) for leaf in leaves if leaf[0] == "register"}
        rows = []
        for bits in itertools.product((0, 1), repeat=len(variables)):
            values = dict(zip(sorted(variables), bits))
            forced = {}
            for variable, (kind, leaf) in variables.items():
                if kind == "port":
                    forced[leaf] = values[variable]
                else:
                    forced.update({net: values[variable] if same else 1 - values[variable]
                                   for net, same in outputs[leaf].items()})
            rows.append((forced, evaluate(definition["function"], values), {}))
        equal, unequal = [], []
        for instance in covered[name]:
            if instance not in clamps:
                continue
            clamp = clamps[instance]
            if clamp["leaves"] == leaves and all(value(clamp["control"], forced, memo) == expected
                                                 for forced, expected, memo in rows):
                equal.append(instance)
            else:
                unequal.append(instance)
        if unequal:
            example = clamps[unequal[0]]
            faults.append("%s: the control of %d of %d clamps is not %s, such as %s, whose control %s comes from %s"
                          % (name, len(unequal), len(covered[name]), strategy["signal"], unequal[0], example["root"],
                             ", ".join(sorted("%s %s" % leaf for leaf in example["leaves"]))))
        found[name] = (definition, leaves, equal, len(rows))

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
          % (switched, ", ".join("%s = %s" % (name, " ".join(domains[name])) for name in others), ", ".join(strategies)))
    print("clamps: %d, control nets at their pins: %d" % (len(clamps), len({clamp["control"] for clamp in clamps.values()})))
    for name, strategy in strategies.items():
        definition, leaves, equal, rows = found[name]
        elements = "no -elements" if strategy["elements"] is None else "%d elements" % len(strategy["elements"])
        print("strategy %s: signal %s, sense %s, clamp %s, location %s, %s, %d cells named"
              % (name, strategy["signal"], strategy["sense"], strategy["clamp"], strategy["location"], elements,
                 len(strategy["instances"])))
        print("  clamps covered: %d of the netlist's %d" % (len(covered[name]), len(clamp_names)))
        print("  %s = %s, with %s" % (strategy["signal"], definition["expression"],
                                       ", ".join("%s as %s %s" % (variable, kind, leaf)
                                                 for variable, (kind, leaf) in sorted(definition["variables"].items()))))
        controls = sorted({clamps[instance]["control"] for instance in equal})
        roots = sorted({clamps[instance]["root"] for instance in equal})
        print("  control equal to %s on all %d input rows at %d of %d clamps%s"
              % (strategy["signal"], rows, len(equal), len(covered[name]),
                 ", found as %s through %d nets at the clamp pins" % (" ".join(roots), len(controls)) if equal else ""))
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
