#!/usr/bin/env python3
"""Utilization of a DEF: standard cells and macros over the core.

Fillers and decaps (LEF class CORE SPACER) are left out, taps count. The core is the
bounding box of the rows.
"""

import argparse
import glob
import os
import re
import sys


class CheckError(Exception):
    pass


def read_lef(paths):
    masters = {}
    sites = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^\s*(MACRO|SITE)\s+(\S+)(.*?)^\s*END\s+\2\s*$", text, re.M | re.S):
            kind, name, body = match.groups()
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if not size:
                continue
            box = (float(size.group(1)), float(size.group(2)))
            if kind == "SITE":
                sites[name] = box
                continue
            category = re.search(r"^\s*CLASS\s+(\w+)(?:\s+(\w+))?\s*;", body, re.M)
            if not category:
                raise CheckError("%s: macro %s has no CLASS" % (path, name))
            masters[name] = (box, category.group(1), category.group(2) or "")
    if not masters or not sites:
        raise CheckError("no macros or sites in %s" % " ".join(paths))
    return masters, sites


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise CheckError("%s: no UNITS" % path)
    scale = float(units.group(1))
    rows = []
    for line in re.findall(r"^\s*ROW\s.*$", text, re.M):
        match = re.match(r"\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)\s+0\s*;", line)
        if not match:
            raise CheckError("%s: row not understood: %s" % (path, line.strip()))
        site, x, y, count, step = match.groups()
        rows.append((site, int(x) / scale, int(y) / scale, int(count) * int(step) / scale))
    if not rows:
        raise CheckError("%s: no ROW statements" % path)
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS\s*$", text, re.M | re.S)
    if not section:
        raise CheckError("%s: no COMPONENTS section" % path)
    items = [item.strip() for item in section.group(2).split(";") if item.strip()]
    if len(items) != int(section.group(1)):
        raise CheckError("%s: COMPONENTS declares %s, holds %d" % (path, section.group(1), len(items)))
    components = []
    for item in items:
        match = re.match(r"-\s+(\S+)\s+(\S+)", item)
        if not match:
            raise CheckError("%s: component not understood: %s" % (path, item[:80]))
        components.append(match.groups())
    return rows, components


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("def_path", metavar="DEF")
    parser.add_argument("--lef", action="append", default=[], help="LEF file; default every LEF of the platform")
    parser.add_argument("--max", type=float, help="largest utilization in percent")
    arguments = parser.parse_args()

    lefs = arguments.lef
    if not lefs:
        if "FLOW_HOME" not in os.environ:
            raise CheckError("no --lef given and FLOW_HOME is not set")
        lefs = sorted(glob.glob(os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef", "*.lef")))
    masters, sites = read_lef(lefs)
    rows, components = read_def(arguments.def_path)

    heights = set()
    for site, x, y, width in rows:
        if site not in sites:
            raise CheckError("no LEF size for site %s" % site)
        heights.add(sites[site][1])
    core_x0 = min(row[1] for row in rows)
    core_y0 = min(row[2] for row in rows)
    core_x1 = max(row[1] + row[3] for row in rows)
    core_y1 = max(row[2] for row in rows) + max(heights)
    core_area = (core_x1 - core_x0) * (core_y1 - core_y0)

    area = {"cells": 0.0, "taps": 0.0, "macros": 0.0, "fill": 0.0}
    count = dict.fromkeys(area, 0)
    for name, master in components:
        if master not in masters:
            raise CheckError("no LEF size for %s (%s)" % (master, name))
        (width, height), category, subclass = masters[master]
        if category == "BLOCK":
            kind = "macros"
        elif category == "CORE" and subclass == "SPACER":
            kind = "fill"
        elif category == "CORE" and subclass == "WELLTAP":
            kind = "taps"
        elif category == "CORE":
            kind = "cells"
        else:
            raise CheckError("%s (%s) is of class %s %s" % (name, master, category, subclass))
        area[kind] += width * height
        count[kind] += 1
    if count["cells"] == 0:
        raise CheckError("%s: no standard cells" % arguments.def_path)

    utilization = 100.0 * (area["cells"] + area["taps"] + area["macros"]) / core_area
    print("utilization: core %.3f x %.3f um (%.1f um2)" % (core_x1 - core_x0, core_y1 - core_y0, core_area))
    for kind in ("cells", "taps", "macros", "fill"):
        print("utilization: %-6s %7d instances %10.1f um2" % (kind, count[kind], area[kind]))
    if arguments.max is not None and utilization > arguments.max:
        print("FAIL utilization: %.2f%% is over %.1f%%" % (utilization, arguments.max))
        return 1
    print("utilization: %.2f%% (cells, taps and macros over the core)" % utilization)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError, ValueError) as error:
        print("FAIL %s" % error)
        sys.exit(1)
