#!/usr/bin/env python3
import argparse
import bisect
import math
import re
import sys
from collections import Counter, defaultdict

from cell_breakdown import ParseError, read_def, read_lef

SHARE_MIN = 1.0
SHARE_MAX = 3.0
REACH_LIMIT = 25.0
DOMAINS = {"ao": "PD_AO", "sw": "PD_SW"}
SWAPPED = {"E", "W", "FE", "FW"}
SETTING = re.compile(r"^set\s+(\w+)\s+(\{[^}]*\}|\S+)", re.M)


def read_settings(path):
    with open(path) as settings_file:
        found = {name: value.strip("{}").split() for name, value in SETTING.findall(settings_file.read())}
    for name in ("AO_REGION", "SPARE_PREFIX", "SPARE_MIX", "SPARE_TIE_HIGH", "SPARE_TIE_LOW"):
        if name not in found or not found[name]:
            raise ParseError(f"{path}: {name} is not set")
    words = found["SPARE_MIX"]
    if len(words) % 3:
        raise ParseError(f"{path}: SPARE_MIX is not a list of kind, master and count")
    mix = []
    for kind, master, count in zip(words[0::3], words[1::3], words[2::3]):
        if not count.isdigit() or int(count) < 1:
            raise ParseError(f"{path}: SPARE_MIX gives {kind} the count {count}")
        mix.extend((f"{kind}_{index}", master) for index in range(int(count)))
    mix += [("tiehi", found["SPARE_TIE_HIGH"][0]), ("tielo", found["SPARE_TIE_LOW"][0])]
    return found["AO_REGION"][0], found["SPARE_PREFIX"][0], mix


def box_of(component, masters, dbu):
    _, master, x, y, orient = component
    width, height = masters[master]["size"]
    if orient in SWAPPED:
        width, height = height, width
    return x / dbu, y / dbu, x / dbu + width, y / dbu + height


def gap(low, high, value):
    return max(low - value, 0.0, value - high)


class Groups:
    def __init__(self, outlines):
        self.items = sorted(outlines, key=lambda item: item[1][0])
        self.lefts = [box[0] for _, box in self.items]
        self.widest = max((box[2] - box[0] for _, box in self.items), default=0.0)

    def nearest(self, x, y):
        # Outlines run by their west edges, so a walk east ends at the first edge farther
        # than the best distance, and a walk west once the widest outline could not reach back.
        best, found = math.inf, None
        start = bisect.bisect_left(self.lefts, x)
        for index in range(start, len(self.items)):
            name, (x0, y0, x1, y1) = self.items[index]
            if x0 - x >= best:
                break
            distance = math.hypot(gap(x0, x1, x), gap(y0, y1, y))
            if distance < best:
                best, found = distance, name
        for index in range(start - 1, -1, -1):
            name, (x0, y0, x1, y1) = self.items[index]
            if x - x0 - self.widest >= best:
                break
            distance = math.hypot(gap(x0, x1, x), gap(y0, y1, y))
            if distance < best:
                best, found = distance, name
        return best, found


def check(layout, masters, region_name, prefix, mix):
    dbu = layout["dbu"]
    failures = []
    if region_name not in layout["regions"]:
        raise ParseError(f"no region {region_name} in the DEF")
    strip = layout["regions"][region_name][0]
    strip_y0, strip_y1 = strip[1] / dbu, strip[3] / dbu

    def domain_of(box):
        return "PD_AO" if box[1] >= strip_y0 - 1e-6 and box[3] <= strip_y1 + 1e-6 else "PD_SW"

    member = re.compile(rf"^({re.escape(prefix)}(ao|sw)_\d+)_(\w+)$")
    groups = defaultdict(dict)
    cells = []
    spare_area = 0.0
    standard_area = 0.0
    for component in layout["components"]:
        name, master = component[0], component[1]
        if master not in masters:
            raise ParseError(f"master {master} of {name} is in no LEF")
        category = masters[master]["class"]
        if not category.startswith("CORE") or category == "CORE SPACER":
            continue
        box = box_of(component, masters, dbu)
        area = (box[2] - box[0]) * (box[3] - box[1])
        standard_area += area
        if not name.startswith(prefix):
            cells.append((name, box))
            continue
        match = member.match(name)
        if not match:
            failures.append(f"{name} carries the spare prefix but names no group and kind")
            continue
        groups[match.group(1)][match.group(3)] = (master, box)
        spare_area += area
    if not groups:
        raise ParseError(f"no spare cells named {prefix}* in the DEF")
    if not cells:
        raise ParseError("no standard cells but spares in the DEF")

    # mix, outline and domain of each group
    outlines = defaultdict(list)
    wanted = dict(mix)
    for group, members in sorted(groups.items()):
        domain = DOMAINS[group[len(prefix):len(prefix) + 2]]
        for kind, master in mix:
            if kind not in members:
                failures.append(f"{group} lacks {kind} ({master})")
            elif members[kind][0] != master:
                failures.append(f"{group}_{kind} is a {members[kind][0]}, not a {master}")
        for kind in sorted(set(members) - set(wanted)):
            failures.append(f"{group}_{kind} is no cell of the mix")
        boxes = [box for _, box in members.values()]
        outline = (min(box[0] for box in boxes), min(box[1] for box in boxes),
                   max(box[2] for box in boxes), max(box[3] for box in boxes))
        elsewhere = sorted(kind for kind, (_, box) in members.items() if domain_of(box) != domain)
        if elsewhere:
            failures.append(f"{group} is a {domain} group with {len(elsewhere)} cells outside its domain, "
                            f"such as {group}_{elsewhere[0]}")
        outlines[domain].append((group, outline))

    # every input of a spare from a tie cell of its own group
    net_of = {}
    for number, net in enumerate(layout["nets"]):
        for connection in net["pins"]:
            net_of[connection] = number
    for group, members in sorted(groups.items()):
        ties = {(f"{group}_{kind}", pin) for kind in ("tiehi", "tielo") if kind in members
                for pin, info in masters[members[kind][0]]["pins"].items() if info["direction"] == "OUTPUT"}
        for kind, (master, _) in sorted(members.items()):
            if kind in ("tiehi", "tielo"):
                continue
            for pin, info in sorted(masters[master]["pins"].items()):
                if info["direction"] != "INPUT" or info["use"] in ("POWER", "GROUND"):
                    continue
                where = f"{group}_{kind}/{pin}"
                if (f"{group}_{kind}", pin) not in net_of:
                    failures.append(f"{where} is not connected")
                    continue
                net = layout["nets"][net_of[(f"{group}_{kind}", pin)]]
                sources = [connection for connection in net["pins"] if connection in ties]
                if not sources:
                    failures.append(f"{where} is on net {net['name']}, which no tie cell of {group} drives")

    # reach of every other placed standard cell
    nearest = {domain: Groups(items) for domain, items in outlines.items()}
    worst = {}
    for name, box in cells:
        domain = domain_of(box)
        if domain not in nearest:
            failures.append(f"{name} lies in {domain}, which has no spare group")
            nearest[domain] = Groups([])
            continue
        distance, group = nearest[domain].nearest((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        if domain not in worst or distance > worst[domain][0]:
            worst[domain] = (distance, name, group)
    share = 100.0 * spare_area / standard_area
    return groups, outlines, spare_area, standard_area, share, worst, failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", required=True)
    args = parser.parse_args()

    try:
        region_name, prefix, mix = read_settings(args.settings)
        masters = read_lef(args.lef)
        for _, master in mix:
            if master not in masters:
                raise ParseError(f"master {master} of the mix is in no LEF")
        layout = read_def(args.def_file)
        groups, outlines, spare_area, standard_area, share, worst, failures = check(
            layout, masters, region_name, prefix, mix)
    except (OSError, ParseError, UnicodeDecodeError, ValueError) as error:
        print(f"spare_report: FAIL, {error}")
        return 1

    masters_of_mix = Counter(master for _, master in mix)
    spare_cells = sum(len(members) for members in groups.values())
    for domain in sorted(outlines):
        count = len(outlines[domain])
        print(f"spare_report: {domain} {count} {'group' if count == 1 else 'groups'}")
    print(f"spare_report: {spare_cells:,} spare cells in {len(groups)} groups of {len(mix)} "
          f"({', '.join(f'{count} {master}' for master, count in masters_of_mix.items())})")
    print(f"spare_report: spare area {spare_area:,.1f} um2 of {standard_area:,.1f} um2 of standard cells, "
          f"{share:.2f}%, fillers and decaps apart")
    for domain, (distance, name, group) in sorted(worst.items()):
        print(f"spare_report: reach in {domain} {distance:.2f} um, from {name} to {group}")

    if not SHARE_MIN <= share <= SHARE_MAX:
        failures.append(f"spare area is {share:.2f}% of the standard-cell area, outside {SHARE_MIN:g}% to {SHARE_MAX:g}%")
    for domain, (distance, name, group) in sorted(worst.items()):
        if distance > REACH_LIMIT:
            failures.append(f"{name} in {domain} lies {distance:.2f} um from its nearest group {group}, "
                            f"over {REACH_LIMIT:g} um")
    for failure in failures:
        print(f"spare_report: FAIL, {failure}")
    if failures:
        return 1
    print("spare_report: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
