#!/usr/bin/env python3
"""Write faulty copies of the final netlist and layout, on which the reset and domain-off
simulations must fail."""

import argparse
import os
import re
import sys


class BadInputError(Exception):
    pass


def instance(text, name):
    """Span and text of one instance statement."""
    match = re.search(r"^ (\w+) \\%s\s+\(.*?\);\n" % re.escape(name), text, re.M | re.S)
    if not match:
        raise BadInputError("%s is not in the netlist" % name)
    return match.start(), match.end(), match.group(0), match.group(1)


def pin(statement, name):
    match = re.search(r"\.%s\(([^()]*)\)" % name, statement)
    if not match:
        raise BadInputError("no pin %s in %s" % (name, statement[:80]))
    return match.group(1).strip()


def as_buffer(text, layout, name, buffer):
    """The gate becomes a buffer of its A input, in the netlist and in the layout."""
    start, end, statement, master = instance(text, name)
    replaced = " %s \\%s  (.A(%s ),\n    .Y(%s ));\n" % (buffer, name, pin(statement, "A"), pin(statement, "Y"))
    component = re.compile(r"^(\s*-\s+%s\s+)%s\b" % (re.escape(name).replace("\\[", "\\\\\\[").replace("\\]", "\\\\\\]"),
                                                   master), re.M)
    layout, count = component.subn(r"\g<1>%s" % buffer, layout)
    if count != 1:
        raise BadInputError("%s found %d times in the layout" % (name, count))
    return text[:start] + replaced + text[end:], layout


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--buffer", default="BUFx2_ASAP7_75t_R")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    with open(args.netlist) as handle:
        text = handle.read()
    with open(args.def_path) as handle:
        layout = handle.read()

    def write(name, netlist, def_text):
        with open(os.path.join(args.out, name + ".v"), "w") as out:
            out.write(netlist)
        with open(os.path.join(args.out, name + ".def"), "w") as out:
            out.write(def_text)

    # the port clamp of cmd_ready passes its switched input whatever iso_en does
    clamp = "u_ao/u_clamp_cmd_ready.g_bit[0].u_and"
    write("clamp_buffer", *as_buffer(text, layout, clamp, args.buffer))
    print("clamp_buffer: %s is a %s" % (clamp, args.buffer))

    # the clamp on the status acknowledge into the always-on domain passes it unclamped
    clamp = "u_ao/u_clamp_handshake.g_bit[3].u_and"
    write("handshake_buffer", *as_buffer(text, layout, clamp, args.buffer))
    print("handshake_buffer: %s is a %s" % (clamp, args.buffer))

    # the register behind cmd_ready takes no value, so no reset ever reaches it
    register = "u_cmd_in.ready_q$_SDFF_PP0_"
    start, end, statement, master = instance(text, register)
    opened = statement.replace(".D(%s)" % pin(statement, "D"), ".D()")
    write("ready_open", text[:start] + opened + text[end:], layout)
    print("ready_open: D of %s left open" % register)


if __name__ == "__main__":
    try:
        main()
    except (BadInputError, OSError) as error:
        print("gate bad inputs: %s" % error, file=sys.stderr)
        sys.exit(1)
