#!/usr/bin/env python3
"""Share of SLVT cells among the placed standard cells of a DEF, held to a limit."""

import argparse
import re
import sys

FLAVOURS = ("R", "L", "SL")
CELL_NAME = re.compile(r"^\S+_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


class CheckError(Exception):
    pass


def read_components(path):
    with open(path) as handle:
        text = handle.read()
    header = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS\s*$", text, re.M | re.S)
    if not header:
        raise CheckError("%s: no COMPONENTS section" % path)
    declared = int(header.group(1))
    items = [item.strip() for item in header.group(2).split(";") if item.strip()]
    if len(items) != declared:
        raise CheckError("%s: COMPONENTS declares %d, holds %d" % (path, declared, len(items)))
    components = []
    for item in items:
        match = re.match(r"-\s+(\S+)\s+(\S+)(.*)$", item, re.S)
        if not match:
            raise CheckError("%s: component not understood: %s" % (path, item[:80]))
        name, master, rest = match.groups()
        if not re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(", rest):
            raise CheckError("%s: component %s is not placed" % (path, name))
        components.append((name, master))
    return components


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_path", metavar="DEF")
    parser.add_argument("--limit", type=float, default=28.0, help="largest SLVT share in percent")
    arguments = parser.parse_args()

    counts = dict.fromkeys(FLAVOURS, 0)
    physical = 0
    others = {}
    for name, master in read_components(arguments.def_path):
        match = CELL_NAME.match(master)
        if not match:
            others[master] = others.get(master, 0) + 1
        elif PHYSICAL.match(master):
            physical += 1
        else:
            counts[match.group(1)] += 1
    cells = sum(counts.values())
    if cells == 0:
        raise CheckError("%s: no standard cells" % arguments.def_path)

    share = 100.0 * counts["SL"] / cells
    print("slvt_share: %d standard cells (RVT %d, LVT %d, SLVT %d), %d taps and fillers left out, "
          "%d other instances (%s)" % (cells, counts["R"], counts["L"], counts["SL"], physical,
                                       sum(others.values()), ", ".join(sorted(others)) or "none"))
    if share > arguments.limit:
        print("FAIL slvt_share: SLVT is %.2f%% of the cells, over the limit of %.0f%%" % (share, arguments.limit))
        return 1
    print("slvt_share: SLVT is %.2f%% of the cells, limit %.0f%%" % (share, arguments.limit))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError, ValueError) as error:
        print("FAIL %s" % error)
        sys.exit(1)
