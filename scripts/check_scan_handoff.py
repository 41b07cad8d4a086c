#!/usr/bin/env python3
"""Hold the scan hand-off file to the chains that the final netlist connects."""

import argparse
import collections
import re
import sys

import gate_netlist
from gate_netlist import CheckError

SCAN_FLOP = re.compile(r"^SDFH")
CLAMP_NAME = re.compile(r"[./]u_clamp\w*\.g_bit\[\d+\]\.u_and$")
HEADER = re.compile(r"^chain (\d+) (\w+) (\w+) (\d+) (scan_in\[\d+\]) (scan_out\[\d+\]) (\d+)$")
MEMBER = re.compile(r"^  (\S+) ([+-])$")
STEP_LIMIT = 200000


def read_handoff(path):
    chains = {}
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line or line.startswith("#"):
                continue
            header = HEADER.match(line)
            member = MEMBER.match(line)
            if header:
                index = int(header.group(1))
                if index in chains:
                    raise CheckError("%s:%d: chain %d appears twice" % (path, number, index))
                current = {"domain": header.group(2), "clock": header.group(3), "length": int(header.group(4)),
                           "scan_in": header.group(5), "scan_out": header.group(6),
                           "inversions": int(header.group(7)), "members": []}
                chains[index] = current
            elif member and current is not None:
                current["members"].append((member.group(1), member.group(2)))
            else:
                raise CheckError("%s:%d: line not understood: %s" % (path, number, line[:80]))
    if not chains:
        raise CheckError("%s: no chains" % path)
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--upf", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--spare-prefix", required=True)
    parser.add_argument("--retired", nargs="*", default=[])
    parser.add_argument("--in-use", nargs="*", default=[])
    args = parser.parse_args()

    listed = read_handoff(args.handoff)
    library = gate_netlist.read_liberty(args.liberty)
    netlist = gate_netlist.Netlist(args.netlist, library)
    domains, _ = gate_netlist.read_upf(args.upf)
    faults = []

    # spares and retired registers stay off the chains
    scan_flops = {name for name, (master, _) in netlist.instances.items() if SCAN_FLOP.match(master)}
    apart, apart_faults = gate_netlist.set_apart(netlist, scan_flops, args.spare_prefix, args.retired, args.in_use)
    faults.extend(apart_faults)

    # domains by hierarchy: the one with elements, and the rest of the block
    inner = [name for name, elements in domains.items() if elements]
    outer = [name for name, elements in domains.items() if not elements]
    if len(inner) != 1 or len(outer) != 1:
        raise CheckError("%s: expected one domain with elements and one without" % args.upf)
    inner_pattern = gate_netlist.element_pattern(domains[inner[0]])

    def domain_of(instance):
        return inner[0] if inner_pattern.match(instance) else outer[0]

    # loads on the scan path: scan inputs, scan outputs, and clamps that lead to a scan output
    def leads_to_scan_out(net):
        for _ in range(1000):
            if net.startswith("scan_out["):
                return True
            loads = netlist.loads.get(net, [])
            if len(loads) != 1 or loads[0][0] == "port":
                return False
            master, pins = netlist.instances[loads[0][0]]
            outputs = [pin_net for pin, pin_net in pins.items() if netlist.direction(master, pin) == "output"]
            if not netlist.single_input(loads[0][0]) or len(outputs) != 1:
                return False
            net = outputs[0]
        return False

    def chain_loads(net, inversions, seen):
        found = []
        for instance, pin in netlist.loads.get(net, []):
            if instance == "port":
                if pin.startswith("scan_out["):
                    found.append(("port", pin, inversions))
                continue
            master, pins = netlist.instances[instance]
            if SCAN_FLOP.match(master):
                if pin == "SI":
                    found.append((instance, None, inversions))
                continue
            outputs = [name for name in pins if netlist.direction(master, name) == "output"]
            step = netlist.single_input(instance)
            if step and len(outputs) == 1 and pins[outputs[0]] not in seen:
                seen.add(pins[outputs[0]])
                found.extend(chain_loads(pins[outputs[0]], inversions + step[1], seen))
            elif CLAMP_NAME.search(instance) and len(outputs) == 1 and leads_to_scan_out(pins[outputs[0]]):
                found.append((instance, pins[outputs[0]], inversions))
        return found

    # each chain as the netlist connects it, followed forward from its scan input
    def trace(index):
        net = "scan_in[%d]" % index
        order, inversions = [], 0
        if netlist.ports.get(net) != "input":
            return None, "the netlist has no input %s" % net
        for _ in range(STEP_LIMIT):
            found = chain_loads(net, 0, {net})
            if len(found) != 1:
                names = ", ".join(item[1] if item[0] == "port" else item[0] for item in found[:3])
                return None, "net %s reaches %d scan loads (%s)" % (net, len(found), names or "none")
            instance, output, stages = found[0]
            inversions += stages
            if instance == "port":
                if output != "scan_out[%d]" % index:
                    return None, "it ends at %s" % output
                return {"members": order, "inversions": inversions, "scan_out": output}, None
            if output is not None:
                net = output
                continue
            order.append((instance, "-" if inversions % 2 else "+"))
            inversions += 1
            net = netlist.pin_net(instance, "QN")
            if net is None:
                return None, "%s has no QN" % instance
        return None, "no end after %d steps" % STEP_LIMIT

    chain_ports = sorted(int(port[8:-1]) for port in netlist.ports if re.match(r"^scan_in\[\d+\]$", port))
    if chain_ports != list(range(len(chain_ports))) or not chain_ports:
        raise CheckError("%s: scan_in ports not numbered from 0: %s" % (args.netlist, chain_ports[:5]))
    if sorted(listed) != chain_ports:
        faults.append("the file lists chains %s, the netlist has %d" % (sorted(listed), len(chain_ports)))

    # section by section against the traced chain
    for index in sorted(listed):
        chain = listed[index]
        names = [name for name, _ in chain["members"]]
        if chain["length"] != len(names):
            faults.append("chain %d: length %d, %d flops listed" % (index, chain["length"], len(names)))
        if chain["scan_in"] != "scan_in[%d]" % index:
            faults.append("chain %d: scan-in port %s" % (index, chain["scan_in"]))
        if chain["scan_out"] != "scan_out[%d]" % index:
            faults.append("chain %d: scan-out port %s" % (index, chain["scan_out"]))
        for name in names:
            if (name.startswith(args.spare_prefix) and name not in args.in_use) or name in args.retired:
                faults.append("chain %d lists %s, which is set apart from scan" % (index, name))
        traced, problem = trace(index)
        if problem:
            faults.append("chain %d broken in the netlist: %s" % (index, problem))
            continue
        order = [name for name, _ in traced["members"]]
        for name in sorted(set(order) & apart - set(names)):
            faults.append("chain %d connects %s, which is set apart from scan" % (index, name))
        if len(names) != len(order):
            faults.append("chain %d: %d flops listed, the netlist connects %d" % (index, len(names), len(order)))
        if names != order:
            position = next(item for item in range(min(len(names), len(order)) + 1)
                            if item == min(len(names), len(order)) or names[item] != order[item])
            faults.append("chain %d: order differs from the netlist at flop %d (%s listed, %s connected)"
                          % (index, position, names[position] if position < len(names) else "end",
                             order[position] if position < len(order) else "end"))
        if chain["inversions"] != traced["inversions"]:
            faults.append("chain %d: %d inversions, the netlist has %d"
                          % (index, chain["inversions"], traced["inversions"]))
        polarity = dict(traced["members"])
        wrong = [name for name, sign in chain["members"] if name in polarity and polarity[name] != sign]
        if wrong:
            faults.append("chain %d: polarity differs from the netlist for %d of %d flops, such as %s"
                          % (index, len(wrong), len(names), wrong[0]))
        flop_domains = sorted({domain_of(name) for name in order})
        if flop_domains != [chain["domain"]]:
            faults.append("chain %d: domain %s, its flops are in %s" % (index, chain["domain"], " ".join(flop_domains)))
        roots = sorted({netlist.clock_root(netlist.pin_net(name, "CLK")) for name in order})
        if roots != [chain["clock"]]:
            faults.append("chain %d: clock %s, its flops are clocked from %s" % (index, chain["clock"], ", ".join(roots)))

    # every other scan flop of the netlist on exactly one chain of the file
    count = collections.Counter(name for chain in listed.values() for name, _ in chain["members"])
    for name in sorted(name for name in count if count[name] > 1):
        faults.append("%s is listed %d times" % (name, count[name]))
    for name in sorted(set(count) - scan_flops):
        faults.append("%s is not a scan flop of the netlist" % name)
    for name in sorted(scan_flops - apart - set(count)):
        faults.append("scan flop %s is on no chain of the file" % name)

    # report
    print("%s: %d chains, %d flops listed; %s: %d scan flops, %d set apart as spares or retired registers"
          % (args.handoff, len(listed), sum(count.values()), args.netlist, len(scan_flops), len(apart)))
    for fault in faults[:60]:
        print("check_scan_handoff: FAIL, " + fault)
    if len(faults) > 60:
        print("check_scan_handoff: FAIL, and %d more faults" % (len(faults) - 60))
    if faults:
        return 1
    print("check_scan_handoff: PASS, %d chains" % len(listed))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError, KeyError, IndexError, ValueError, TypeError, RecursionError) as error:
        print("check_scan_handoff: FAIL, %s" % error)
        sys.exit(1)
