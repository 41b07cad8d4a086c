#!/usr/bin/env python3
"""Write faulty copies of the power intent, on which the clamp check must fail."""

import argparse
import os
import re
import sys

MOVED = "u_ao/u_clamp_bist_result/g_bit[0]/u_and"
UNNAMED = "u_ao/u_clamp_status_data/g_bit[7]/u_and"
SHARED = "u_ao/sw_res_valid"
NOT_A_CLAMP = "{u_ao/u_clamp_res_data/g_bit[512]/u_and u_ao/sw_res_data[512]}"


def list_end(text, name, option):
    """Position of the line that closes the option's braced list in the strategy."""
    start = text.find("set_isolation %s " % name)
    if start < 0:
        raise SystemExit("upf_bad_inputs: no strategy %s" % name)
    position = text.find("%s {" % option, start)
    if position < 0:
        raise SystemExit("upf_bad_inputs: strategy %s has no %s list" % (name, option))
    depth = 0
    for position in range(position + len(option) + 1, len(text)):
        depth += {"{": 1, "}": -1}.get(text[position], 0)
        if depth == 0:
            return text.rindex("\n", 0, position) + 1
    raise SystemExit("upf_bad_inputs: unbalanced %s list in %s" % (option, name))


def add_item(text, name, option, item):
    end = list_end(text, name, option)
    return text[:end] + "      %s\n" % item + text[end:]


def pair_line(text, cell):
    match = re.search(r"^\s*(\{%s [^}]*\})\n" % re.escape(cell), text, re.M)
    if not match:
        raise SystemExit("upf_bad_inputs: no pair for %s" % cell)
    return match


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--upf", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    with open(args.upf) as handle:
        text = handle.read()
    cases = {}

    # one port in the elements of both strategies
    cases["shared_element"] = (add_item(text, "iso_internal", "-elements", SHARED), "%s also in iso_internal" % SHARED)

    # the two isolation signals swapped
    signals = re.findall(r"-isolation_signal (\S+)", text)
    if len(signals) != 2:
        raise SystemExit("upf_bad_inputs: %d isolation signals, two expected" % len(signals))
    swapped = text.replace(signals[0], "@").replace(signals[1], signals[0]).replace("@", signals[1])
    cases["swapped"] = (swapped, "%s and %s swapped" % tuple(signals))

    # one clamp named by no strategy
    match = pair_line(text, UNNAMED)
    cases["unnamed"] = (text[:match.start()] + text[match.end():], "%s left out" % UNNAMED)

    # one clamp of the internal strategy named by the port strategy instead, and by both
    match = pair_line(text, MOVED)
    cases["moved"] = (add_item(text[:match.start()] + text[match.end():], "iso_ports", "-instance", match.group(1)),
                      "%s moved to iso_ports" % MOVED)
    cases["twice"] = (add_item(text, "iso_ports", "-instance", match.group(1)), "%s also in iso_ports" % MOVED)

    # a cell that is not in the netlist
    cases["not_a_clamp"] = (add_item(text, "iso_ports", "-instance", NOT_A_CLAMP), "%s added" % NOT_A_CLAMP)

    for name, (content, change) in cases.items():
        if content == text:
            raise SystemExit("upf_bad_inputs: %s changed nothing" % name)
        path = os.path.join(args.out, "clamp_%s.upf" % name)
        with open(path, "w") as out:
            out.write(content)
        print("%s: %s" % (path, change))
    return 0


if __name__ == "__main__":
    sys.exit(main())
