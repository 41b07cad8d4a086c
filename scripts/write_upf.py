#!/usr/bin/env python3
"""Write the power intent, with each isolation strategy mapped onto the clamp instances that implement it."""

import argparse
import re
import sys

TOP_FILE = "rtl/hpe.sv"
PACKAGE_FILE = "rtl/hpe_pkg.sv"
ALWAYS_ON_FILE = "rtl/hpe_ao.sv"
CLAMP_FILE = "rtl/hpe_clamp.sv"
ALWAYS_ON_MODULE = "hpe_ao"
ALWAYS_ON_INSTANCE = "u_ao"

# strategy, the clamp control that it names, and its interface cell group
STRATEGIES = [
    ("iso_ports", "port_pass", "clamp_ports"),
    ("iso_internal", "internal_pass", "clamp_internal"),
]

SUPPLIES = """\
# OpenROAD's own reader has no supply commands, so this part is skipped there
# and the grid script names the rails.
if {[llength [info commands create_supply_net]]} {
  # supply ports and nets
  create_supply_port VDD_SW
  create_supply_port VDD_AO
  create_supply_port VSS
  create_supply_net VDD_SW
  create_supply_net VDD_AO
  create_supply_net VSS
  connect_supply_net VDD_SW -ports VDD_SW
  connect_supply_net VDD_AO -ports VDD_AO
  connect_supply_net VSS -ports VSS

  # domain supplies, with the ground shared
  set_domain_supply_net PD_SW -primary_power_net VDD_SW -primary_ground_net VSS
  set_domain_supply_net PD_AO -primary_power_net VDD_AO -primary_ground_net VSS
}
"""


class WriteError(Exception):
    pass


def read(path):
    with open(path) as handle:
        return re.sub(r"//[^\n]*", "", handle.read())


def module_text(text, name, path):
    match = re.search(r"^\s*module\s+%s\b(.*?)^\s*endmodule\b" % name, text, re.M | re.S)
    if not match:
        raise WriteError("%s: no module %s" % (path, name))
    return match.group(1)


def integer(expression, constants):
    words = re.sub(r"[A-Za-z_]\w*", lambda match: str(constants[match.group(0)]) if match.group(0) in constants
                   else "?", expression)
    if not re.match(r"^[\d\s+\-*/()]+$", words):
        raise WriteError("width not understood: %s" % expression)
    return int(eval(words))


def port_dimensions(module, constants):
    """{input port: [(high, low), ...] outermost first} from the module header."""
    header = module[:module.index(");")]
    ports = {}
    for match in re.finditer(r"\binput\s+logic\s*((?:\[[^\]]+\]\s*)*)(\w+)", header):
        dimensions = []
        for bounds in re.findall(r"\[([^\]:]+):([^\]]+)\]", match.group(1)):
            dimensions.append((integer(bounds[0], constants), integer(bounds[1], constants)))
        ports[match.group(2)] = dimensions
    if not ports:
        raise WriteError("%s: no input ports read" % ALWAYS_ON_MODULE)
    return ports


def bit_names(port, dimensions):
    """Names of the port's bits, least significant first, as the HDL spells them."""
    if not dimensions:
        return [port]
    sizes = [abs(high - low) + 1 for high, low in dimensions]
    total = 1
    for size in sizes:
        total *= size
    names = []
    for offset in range(total):
        indices = []
        rest = offset
        for (high, low), size in reversed(list(zip(dimensions, sizes))):
            step = rest % size
            rest //= size
            indices.append(low + step if high >= low else low - step)
        names.append(port + "".join("[%d]" % index for index in reversed(indices)))
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    constants = {name: int(value) for name, value in
                 re.findall(r"localparam\s+int\s+(\w+)\s*=\s*(\d+)\s*;", read(PACKAGE_FILE))}
    if not re.search(r"^\s*%s\s+%s\s*\(" % (ALWAYS_ON_MODULE, ALWAYS_ON_INSTANCE), read(TOP_FILE), re.M):
        raise WriteError("%s: no instance %s of %s" % (TOP_FILE, ALWAYS_ON_INSTANCE, ALWAYS_ON_MODULE))

    # kit gate of the clamp wrapper and its path
    clamp = module_text(read(CLAMP_FILE), "hpe_clamp", CLAMP_FILE)
    block = re.search(r"\bfor\s*\(.*?\)\s*begin\s*:\s*(\w+)", clamp, re.S)
    gate = re.search(r"^\s*(\w+_ASAP7_\w+)\s+(\w+)\s*\(", clamp, re.M)
    if not block or not gate:
        raise WriteError("%s: no generate block with a kit gate" % CLAMP_FILE)
    lib_cell = gate.group(1)

    # timing repair may swap a clamp to another threshold flavour of the same gate
    flavours = re.match(r"^(\w+_ASAP7_75t_)R$", lib_cell)
    lib_cells = [lib_cell] + ([flavours.group(1) + flavour for flavour in ("L", "SL")] if flavours else [])
    cell_path = "%s[%%d]/%s" % (block.group(1), gate.group(2))

    # clamp instances, their widths and the ports that feed them
    module = module_text(read(ALWAYS_ON_FILE), ALWAYS_ON_MODULE, ALWAYS_ON_FILE)
    ports = port_dimensions(module, constants)
    pairs = {control: [] for _, control, _ in STRATEGIES}
    elements = {control: [] for _, control, _ in STRATEGIES}
    found = 0
    for match in re.finditer(r"\bhpe_clamp\s*#\(\s*\.WIDTH\s*\(([^)]*)\)\s*\)\s*(\w+)\s*\((.*?)\);", module, re.S):
        width, name, connections = integer(match.group(1), constants), match.group(2), match.group(3)
        pins = dict(re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", connections))
        if set(pins) != {"data_in", "pass", "data_out"}:
            raise WriteError("%s: pins of %s not understood" % (ALWAYS_ON_FILE, name))
        control = pins["pass"]
        if control not in pairs:
            raise WriteError("%s: %s passes on %s, which no strategy names" % (ALWAYS_ON_FILE, name, control))
        data = pins["data_in"]
        items = [item.strip() for item in data[1:-1].split(",")] if data.startswith("{") else [data]
        bits = []
        for item in reversed(items):
            if item not in ports:
                raise WriteError("%s: %s takes %s, which is not an input port" % (ALWAYS_ON_FILE, name, item))
            bits += bit_names(item, ports[item])
            if item not in elements[control]:
                elements[control].append(item)
        if len(bits) != width:
            raise WriteError("%s: %s is %d bits wide and takes %d" % (ALWAYS_ON_FILE, name, width, len(bits)))
        for index, bit in enumerate(bits):
            pairs[control].append(("%s/%s/%s" % (ALWAYS_ON_INSTANCE, name, cell_path % index),
                                   "%s/%s" % (ALWAYS_ON_INSTANCE, bit)))
        found += 1
    if not found:
        raise WriteError("%s: no hpe_clamp instances" % ALWAYS_ON_FILE)
    for strategy, control, _ in STRATEGIES:
        if not pairs[control]:
            raise WriteError("%s: no clamp passes on %s for %s" % (ALWAYS_ON_FILE, control, strategy))

    lines = [
        "# Written by scripts/write_upf.py from %s and %s (make upf); edit the script, not this file."
        % (ALWAYS_ON_FILE, CLAMP_FILE),
        "",
        "# power domains",
        "create_power_domain PD_SW",
        "create_power_domain PD_AO -elements {%s}" % ALWAYS_ON_INSTANCE,
        "",
        SUPPLIES,
        "# The package regulator switches VDD_SW, so PD_SW has no power switch.",
        "",
        "# Every net that leaves PD_SW enters %s at one of the input ports listed below, where" % ALWAYS_ON_INSTANCE,
        "# an existing clamp (an AND gate on VDD_AO) forces it to 0 while its control is low.",
        "# Each strategy covers only its own ports and names its clamps with -instance, one",
        "# pair of cell and port a bit, so that no isolation cell is inferred. OpenROAD's reader",
        "# has neither -elements nor -instance, so it skips the strategies as it skips the",
        "# supplies and reads the domains alone.",
        "if {[llength [info commands create_supply_net]]} {",
    ]
    for position, (strategy, control, group) in enumerate(STRATEGIES):
        lines += [""] if position else []
        lines += [
            "  set_isolation %s -domain PD_SW -applies_to outputs -clamp_value 0 \\" % strategy,
            "    -isolation_signal %s/%s -isolation_sense low -location fanout \\" % (ALWAYS_ON_INSTANCE, control),
            "    -elements {",
        ]
        lines += ["      %s/%s" % (ALWAYS_ON_INSTANCE, port) for port in elements[control]]
        lines += ["    } \\", "    -instance {"]
        lines += ["      {%s %s}" % pair for pair in pairs[control]]
        lines += [
            "    }",
            "  use_interface_cell %s -domain PD_SW -strategy %s -lib_cells {%s}" % (group, strategy, " ".join(lib_cells)),
        ]
    lines += ["}"]
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("write_upf: %s, %s" % (args.out, ", ".join("%s %d clamps on %d ports" % (strategy, len(pairs[control]),
                                                                                  len(elements[control]))
                                                     for strategy, control, _ in STRATEGIES)))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (WriteError, OSError, KeyError, ValueError) as error:
        print("write_upf: FAIL, %s" % error)
        sys.exit(1)
