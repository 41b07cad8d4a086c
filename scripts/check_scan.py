#!/usr/bin/env python3
"""Hold the stitched scan chains of the final netlist to the specification's scan targets."""

import argparse
import collections
import re
import sys

import gate_netlist
from gate_netlist import CheckError

CHAINS = {("SW", "core_clk"): 16, ("AO", "ring_clk"): 2}
LENGTH_TOLERANCE = 0.10
SCAN_FLOP = re.compile(r"^SDFH")
SYNC_FIRST_STAGE = re.compile(r"[./]meta\b")
CLAMP_NAME = re.compile(r"[./]u_clamp\w*\.g_bit\[\d+\]\.u_and$")
SCAN_ENABLE = "scan_en"
SCAN_ENABLE_FANOUT = 64


def read_chains(path):
    chains = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line.strip():
                continue
            header = re.match(r"^chain\s+(\d+)\s+(\w+)\s+(\w+)\s+(\d+)\s+scan_in\[(\d+)\]\s+scan_out\[(\d+)\]\s*$", line)
            member = re.match(r"^  (\S+)\s*$", line)
            if header:
                index, domain, clock, length, port_in, port_out = header.groups()
                if int(index) != len(chains) or int(port_in) != int(index) or int(port_out) != int(index):
                    raise CheckError("%s:%d: chain %s out of order or on other ports" % (path, number, index))
                chains.append({"domain": domain, "clock": clock, "length": int(length), "members": []})
            elif member and chains:
                chains[-1]["members"].append(member.group(1).replace("\\", ""))
            else:
                raise CheckError("%s:%d: line not understood: %s" % (path, number, line[:80]))
    if not chains:
        raise CheckError("%s: no chains" % path)
    for index, chain in enumerate(chains):
        if len(chain["members"]) != chain["length"]:
            raise CheckError("%s: chain %d lists %d flops for a length of %d"
                             % (path, index, len(chain["members"]), chain["length"]))
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--upf", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--spare-prefix", required=True)
    parser.add_argument("--retired", nargs="*", default=[])
    parser.add_argument("--in-use", nargs="*", default=[])
    args = parser.parse_args()

    chains = read_chains(args.chains)
    library = gate_netlist.read_liberty(args.liberty)
    netlist = gate_netlist.Netlist(args.netlist, library)
    domains, _ = gate_netlist.read_upf(args.upf)
    groups = gate_netlist.read_def_groups(args.def_file)
    faults = []

    # the always-on domain by hierarchy and by region
    always_on = [name for name, elements in domains.items() if elements]
    if len(always_on) != 1 or always_on[0] not in groups:
        raise CheckError("expected one domain with elements and a region of its name, found %s" % always_on)
    ao_pattern = gate_netlist.element_pattern(domains[always_on[0]])
    ao_group = groups[always_on[0]]

    def domain_of(instance):
        return "AO" if ao_pattern.match(instance) or instance in ao_group else "SW"

    single_input = netlist.single_input
    clock_root = netlist.clock_root

    # spares and retired registers stay off the chains
    scan_flops = {name for name, (master, pins) in netlist.instances.items() if SCAN_FLOP.match(master)}
    apart, apart_faults = gate_netlist.set_apart(netlist, scan_flops, args.spare_prefix, args.retired, args.in_use)
    faults.extend(apart_faults)

    def set_apart(name):
        return (name.startswith(args.spare_prefix) and name not in args.in_use) or name in args.retired

    # chains as the netlist connects them, traced back from each scan_out
    def trace(index):
        order, inversions, clamped = [], 0, False
        net = "scan_out[%d]" % index
        for _ in range(200000):
            driver = netlist.driver(net)
            if driver is None:
                return None, "net %s is undriven" % net
            instance, pin = driver
            if instance == "port":
                if net != "scan_in[%d]" % index:
                    return None, "reaches input port %s" % net
                return (order[::-1], inversions, clamped), None
            master = netlist.master(instance)
            if SCAN_FLOP.match(master):
                order.append(instance)
                inversions += 1
                net = netlist.pin_net(instance, "SI")
                continue
            step = single_input(instance)
            if step:
                net, inverted = step
                inversions += inverted
                continue
            if CLAMP_NAME.search(instance):
                leads = [input_net for input_pin, input_net in netlist.instances[instance][1].items()
                         if netlist.direction(master, input_pin) == "input" and leads_to_chain(input_net)]
                if len(leads) == 1:
                    clamped = True
                    net = leads[0]
                    continue
            return None, "net %s is driven by %s (%s)" % (net, instance, master)
        return None, "no end after 200000 steps"

    def leads_to_chain(net):
        for _ in range(1000):
            driver = netlist.driver(net)
            if driver is None:
                return False
            if driver[0] == "port":
                return net.startswith("scan_in[")
            if SCAN_FLOP.match(netlist.master(driver[0])):
                return True
            step = single_input(driver[0])
            if not step:
                return False
            net = step[0]
        return False

    # chain count, domain, clock and order
    counts = collections.Counter((chain["domain"], chain["clock"]) for chain in chains)
    if dict(counts) != CHAINS:
        faults.append("chains by domain and clock %s, expected %s" % (dict(counts), CHAINS))
    seen = collections.Counter()
    for index, chain in enumerate(chains):
        for member in chain["members"]:
            seen[member] += 1
            if set_apart(member):
                faults.append("chain %d holds %s, which is set apart from scan" % (index, member))
            if member not in netlist.instances:
                faults.append("chain %d: %s is not in the netlist" % (index, member))
                continue
            if not SCAN_FLOP.match(netlist.master(member)):
                faults.append("chain %d: %s is a %s" % (index, member, netlist.master(member)))
                continue
            if domain_of(member) != chain["domain"]:
                faults.append("chain %d in %s holds %s of %s" % (index, chain["domain"], member, domain_of(member)))
            root = clock_root(netlist.pin_net(member, "CLK"))
            if root != chain["clock"]:
                faults.append("chain %d on %s holds %s clocked from %s" % (index, chain["clock"], member, root))
        if chain["members"] and SYNC_FIRST_STAGE.search(chain["members"][-1]):
            faults.append("chain %d ends on the synchronizer stage %s" % (index, chain["members"][-1]))
        traced, problem = trace(index)
        if problem:
            faults.append("chain %d broken: %s" % (index, problem))
            chain["traced"] = None
            continue
        order, inversions, clamped = traced
        chain["traced"] = (inversions, clamped)
        if order != chain["members"]:
            position = next((item for item in range(min(len(order), len(chain["members"])))
                             if order[item] != chain["members"][item]), min(len(order), len(chain["members"])))
            faults.append("chain %d: the netlist connects %d flops, which differ from the chain file at position %d"
                          % (index, len(order), position))
        if chain["domain"] == "SW" and not clamped:
            faults.append("chain %d leaves the switched domain without a clamp" % index)

    # lengths within the tolerance of their domain's mean
    for domain in sorted({chain["domain"] for chain in chains}):
        lengths = [chain["length"] for chain in chains if chain["domain"] == domain]
        mean = sum(lengths) / len(lengths)
        for index, chain in enumerate(chains):
            if chain["domain"] == domain and abs(chain["length"] - mean) > LENGTH_TOLERANCE * mean:
                faults.append("chain %d: length %d is more than %d%% from the %s mean of %.1f"
                              % (index, chain["length"], 100 * LENGTH_TOLERANCE, domain, mean))

    # every other scan flop on exactly one chain, and no flop left out of scan
    repeated = sorted(name for name, count in seen.items() if count > 1)
    missing = sorted(scan_flops - apart - set(seen))
    unscanned = sorted(name for name, (master, pins) in netlist.instances.items()
                       if pins and name not in scan_flops and not master.startswith("ICG")
                       and not set_apart(name) and netlist.cell(master)["sequential"])
    for name in repeated[:20]:
        faults.append("%s is on %d chains" % (name, seen[name]))
    for name in missing[:20]:
        faults.append("scan flop %s is on no chain" % name)
    for name in unscanned[:20]:
        faults.append("flop %s (%s) is not a scan flop" % (name, netlist.master(name)))
    if len(repeated) + len(missing) + len(unscanned) > 60:
        faults.append("and %d more flops repeated, missing or unscanned" % (len(repeated) + len(missing) + len(unscanned) - 60))

    # scan enable through buffers and inverter pairs only
    tree_cells, depth, fanout, direct, wrong = set(), 0, 0, 0, []
    if SCAN_ENABLE not in netlist.ports:
        raise CheckError("%s: no %s port" % (args.netlist, SCAN_ENABLE))
    for flop in sorted(scan_flops - apart):
        net, levels, inversions = netlist.pin_net(flop, "SE"), 0, 0
        while net != SCAN_ENABLE:
            driver = netlist.driver(net)
            step = single_input(driver[0]) if driver and driver[0] != "port" else None
            if not step:
                wrong.append("scan enable of %s comes from %s" % (flop, driver and driver[0]))
                break
            tree_cells.add(driver[0])
            net, inversions, levels = step[0], inversions + step[1], levels + 1
        else:
            if inversions % 2:
                wrong.append("scan enable of %s is inverted" % flop)
        depth = max(depth, levels)
        direct += levels == 0
    faults.extend(wrong[:20])
    if len(wrong) > 20:
        faults.append("and %d more scan enable faults" % (len(wrong) - 20))
    for net in [SCAN_ENABLE] + [netlist.pin_net(cell, pin) for cell in tree_cells
                                for pin in netlist.instances[cell][1]
                                if netlist.direction(netlist.master(cell), pin) == "output"]:
        fanout = max(fanout, len(netlist.loads.get(net, [])))
    if not tree_cells or fanout > SCAN_ENABLE_FANOUT:
        faults.append("scan enable tree: %d cells, largest fanout %d (at most %d)"
                      % (len(tree_cells), fanout, SCAN_ENABLE_FANOUT))

    # report
    for domain in sorted({chain["domain"] for chain in chains}):
        lengths = [chain["length"] for chain in chains if chain["domain"] == domain]
        print("%s: %d chains, lengths %d to %d, mean %.1f" % (domain, len(lengths), min(lengths), max(lengths), sum(lengths) / len(lengths)))
    for index, chain in enumerate(chains):
        traced = chain.get("traced")
        state = "broken" if traced is None else "%d inversions%s" % (traced[0], ", clamped" if traced[1] else "")
        print("chain %2d %s %s length %d, last %s, %s" % (index, chain["domain"], chain["clock"], chain["length"],
                                                          chain["members"][-1] if chain["members"] else "-", state))
    print("scan flops: %d in the netlist, %d on chains, %d set apart as spares or retired registers"
          % (len(scan_flops), len(seen), len(apart)))
    pairs = [(first, second) for chain in chains for first, second in zip(chain["members"], chain["members"][1:])
             if first in netlist.instances and second in netlist.instances]
    shared = sum(netlist.pin_net(first, "CLK") == netlist.pin_net(second, "CLK") for first, second in pairs)
    print("neighbours on one clock net: %d of %d" % (shared, len(pairs)))
    print("scan enable: %d buffers and inverters, depth %d, largest fanout %d, %d flops on the port net"
          % (len(tree_cells), depth, fanout, direct))
    for fault in faults:
        print("fault: " + fault)
    if faults:
        print("scan check FAIL: %d faults" % len(faults))
        return 1
    print("scan check PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError, KeyError, IndexError, ValueError, TypeError) as error:
        print("scan check FAIL: %s" % error)
        sys.exit(1)
