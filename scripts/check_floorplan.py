#!/usr/bin/env python3
"""Hold a placed (or routed) DEF and the flow's settings to the floorplan targets."""

import argparse
import os
import re
import sys

TARGET_UTILIZATION = 58.0
UTILIZATION_TOLERANCE = 1.0
TARGET_ASPECT = 1.5
ASPECT_TOLERANCE = 0.02
KEEPOUT_SIZE = 15.0
KEEPOUT_PLACE_TOLERANCE = 1.0
KEEPOUT_LAYERS = ("M1", "M2", "M3", "M4")
SIGNAL_TOP = "M7"
SUPPLY_TOP = "M9"
SUPPLY_NETS = ("VDD_SW", "VDD_AO", "VSS")
AO_HEIGHT = 15.0
AO_TOLERANCE = 0.6
SIDE_LAYERS = ("M4", "M6")
SOUTH_LAYERS = ("M3", "M5")
LAYER_ORDER = ["M%d" % index for index in range(1, 10)]


class CheckError(Exception):
    pass


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2).strip("{}\"")
    for name in ("CORE_UTILIZATION", "CORE_ASPECT_RATIO", "KEEPOUT_SIZE", "KEEPOUT_FROM_EAST",
                 "KEEPOUT_LAYERS", "AO_REGION", "AO_HEIGHT", "MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER",
                 "MAX_SUPPLY_LAYER", "PIN_LAYERS_SIDE", "PIN_LAYERS_SOUTH", "MACRO_CHANNEL"):
        if name not in settings:
            raise CheckError("settings: %s is not set in %s" % (name, path))
    return settings


def sections(text):
    found = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\d+)\s*;(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        found[match.group(1)] = match.group(3)
    return found


def statements(body):
    return [item.strip() for item in body.split(";") if item.strip().startswith("-")]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die:
        raise CheckError("%s: no UNITS or DIEAREA" % path)
    scale = float(units.group(1))
    layout = {"scale": scale, "die": [int(value) / scale for value in die.groups()]}
    rows = re.findall(r"^\s*ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+\d+\s+STEP\s+(\d+)", text, re.M)
    if not rows:
        raise CheckError("%s: no ROW statements" % path)
    layout["rows"] = [(int(x) / scale, int(y) / scale, int(count) * int(step) / scale) for x, y, count, step in rows]
    found = sections(text)
    for name in ("COMPONENTS", "PINS", "BLOCKAGES", "REGIONS", "GROUPS", "SPECIALNETS", "NETS"):
        if name not in found:
            raise CheckError("%s: no %s section" % (path, name))
    layout.update(found)
    return layout


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def components(layout, sizes):
    placed = []
    for item in statements(layout["COMPONENTS"]):
        match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", item, re.S)
        if not match:
            if re.search(r"\+\s+UNPLACED", item) or "PLACED" not in item:
                raise CheckError("component not placed: %s" % item.split()[1])
            raise CheckError("component line not understood: %s" % item[:80])
        name, master, x, y, orient = match.groups()
        if master not in sizes:
            raise CheckError("no LEF size for %s" % master)
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x0 = int(x) / layout["scale"]
        y0 = int(y) / layout["scale"]
        placed.append({"name": name, "master": master, "orient": orient,
                       "box": (x0, y0, x0 + width, y0 + height)})
    return placed


def overlaps(first, second, margin=0.0005):
    return (first[0] < second[2] - margin and first[2] > second[0] + margin
            and first[1] < second[3] - margin and first[3] > second[1] + margin)


def wire_boxes(body, scale):
    """Yield (net, layer, box) for each routed segment of a NETS or SPECIALNETS section."""
    for item in statements(body):
        net = item.split()[1]
        for part in re.split(r"\+\s+(?:ROUTED|FIXED|COVER|SHIELD\s+\S+)\s+|\bNEW\s+", item)[1:]:
            tokens = part.replace("(", " ( ").replace(")", " ) ").split()
            if not tokens:
                continue
            layer = tokens[0]
            width = 0.0
            if len(tokens) > 1 and re.match(r"^\d+$", tokens[1]):
                width = int(tokens[1]) / scale
            points = []
            patches = []
            index = 0
            while index < len(tokens):
                if tokens[index] == "RECT" and index + 1 < len(tokens) and tokens[index + 1] == "(":
                    end = tokens.index(")", index + 1)
                    offsets = [int(value) / scale for value in tokens[index + 2:end]]
                    if points and len(offsets) == 4:
                        x, y = points[-1]
                        patches.append((x + offsets[0], y + offsets[1], x + offsets[2], y + offsets[3]))
                    index = end + 1
                elif tokens[index] == "(":
                    end = tokens.index(")", index)
                    coords = tokens[index + 1:end]
                    if len(coords) >= 2:
                        previous = points[-1] if points else (None, None)
                        x = previous[0] if coords[0] == "*" else int(coords[0]) / scale
                        y = previous[1] if coords[1] == "*" else int(coords[1]) / scale
                        points.append((x, y))
                    index = end + 1
                else:
                    index += 1
            for patch in patches:
                yield net, layer, patch
            half = width / 2.0
            for start, finish in zip(points, points[1:] or points):
                yield net, layer, (min(start[0], finish[0]) - half, min(start[1], finish[1]) - half,
                                   max(start[0], finish[0]) + half, max(start[1], finish[1]) + half)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--size-report", required=True)
    parser.add_argument("--lef", action="append", default=[])
    arguments = parser.parse_args()

    failures = []

    def expect(condition, message):
        if not condition:
            failures.append(message)

    settings = read_settings(arguments.settings)
    layout = read_def(arguments.def_path)
    lefs = arguments.lef
    if not lefs:
        platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
        lefs = [os.path.join(platform, name) for name in sorted(os.listdir(platform)) if name.endswith(".lef")]
    sizes = read_lef_sizes(lefs)
    with open(arguments.size_report) as handle:
        size_report = dict(line.split() for line in handle if line.strip())
    if "utilization_pct" not in size_report:
        raise CheckError("%s: no utilization_pct" % arguments.size_report)

    # utilization and aspect
    expect(float(settings["CORE_UTILIZATION"]) == TARGET_UTILIZATION,
           "settings: CORE_UTILIZATION is %s, not %.0f" % (settings["CORE_UTILIZATION"], TARGET_UTILIZATION))
    expect(float(settings["CORE_ASPECT_RATIO"]) == TARGET_ASPECT,
           "settings: CORE_ASPECT_RATIO is %s, not %.1f" % (settings["CORE_ASPECT_RATIO"], TARGET_ASPECT))
    utilization = float(size_report["utilization_pct"])
    expect(abs(utilization - TARGET_UTILIZATION) <= UTILIZATION_TOLERANCE,
           "utilization at the floorplan is %.2f%%, not %.0f%%" % (utilization, TARGET_UTILIZATION))
    core_x0 = min(row[0] for row in layout["rows"])
    core_y0 = min(row[1] for row in layout["rows"])
    core_x1 = max(row[0] + row[2] for row in layout["rows"])
    core_y1 = max(row[1] for row in layout["rows"]) + sizes_row_height(layout)
    width = core_x1 - core_x0
    height = core_y1 - core_y0
    expect(abs(height / width - TARGET_ASPECT) <= ASPECT_TOLERANCE,
           "core is %.2f x %.2f um, aspect %.3f, not %.1f" % (width, height, height / width, TARGET_ASPECT))

    # keep-out: placement blockage and M1-M4 blockages, centred a third of the width from the east edge
    expect(float(settings["KEEPOUT_SIZE"]) == KEEPOUT_SIZE, "settings: KEEPOUT_SIZE is not %.0f" % KEEPOUT_SIZE)
    expect(tuple(settings["KEEPOUT_LAYERS"].split()) == KEEPOUT_LAYERS,
           "settings: KEEPOUT_LAYERS is not %s" % " ".join(KEEPOUT_LAYERS))
    scale = layout["scale"]
    keepout = None
    blocked_layers = set()
    for item in statements(layout["BLOCKAGES"]):
        rect = re.search(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
        if not rect:
            continue
        box = tuple(int(value) / scale for value in rect.groups())
        if abs((box[2] - box[0]) - KEEPOUT_SIZE) > 0.1 or abs((box[3] - box[1]) - KEEPOUT_SIZE) > 0.1:
            continue
        if re.match(r"-\s+PLACEMENT", item) and "SOFT" not in item:
            keepout = box
        layer = re.match(r"-\s+LAYER\s+(\S+)", item)
        if layer:
            blocked_layers.add(layer.group(1))
    if keepout is None:
        failures.append("no hard placement blockage of %.0f um" % KEEPOUT_SIZE)
    else:
        centre_x = (keepout[0] + keepout[2]) / 2.0
        centre_y = (keepout[1] + keepout[3]) / 2.0
        expect(abs(centre_x - (core_x1 - width / 3.0)) <= KEEPOUT_PLACE_TOLERANCE,
               "keep-out centre x %.2f is not a third of the width (%.2f) in from the east edge"
               % (centre_x, core_x1 - width / 3.0))
        expect(abs(centre_y - (core_y0 + height / 2.0)) <= KEEPOUT_PLACE_TOLERANCE,
               "keep-out centre y %.2f is not at mid-height (%.2f)" % (centre_y, core_y0 + height / 2.0))
        for layer in KEEPOUT_LAYERS:
            expect(layer in blocked_layers, "keep-out has no routing blockage on %s" % layer)

    placed = components(layout, sizes)
    if keepout is not None:
        inside = [cell["name"] for cell in placed if overlaps(cell["box"], keepout)]
        expect(not inside, "%d cells in the keep-out, such as %s" % (len(inside), ", ".join(inside[:3])))
        for section in ("NETS", "SPECIALNETS"):
            crossing = sorted({net for net, layer, box in wire_boxes(layout[section], scale)
                               if layer in KEEPOUT_LAYERS and overlaps(box, keepout)})
            expect(not crossing, "%d nets of %s have M1-M4 wires in the keep-out, such as %s"
                   % (len(crossing), section, ", ".join(crossing[:3])))

    # always-on strip along the whole south edge
    region_name = settings["AO_REGION"]
    region = None
    for item in statements(layout["REGIONS"]):
        match = re.match(r"-\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
        if match and match.group(1) == region_name:
            region = tuple(int(value) / scale for value in match.groups()[1:])
    if region is None:
        failures.append("no region %s" % region_name)
    else:
        expect(abs(region[0] - core_x0) < 0.1 and abs(region[2] - core_x1) < 0.1,
               "region %s spans x %.2f to %.2f, not the core's width" % (region_name, region[0], region[2]))
        expect(abs(region[1] - core_y0) < 0.1, "region %s does not start at the south edge" % region_name)
        expect(abs((region[3] - region[1]) - AO_HEIGHT) <= AO_TOLERANCE,
               "region %s is %.2f um tall, not about %.0f" % (region_name, region[3] - region[1], AO_HEIGHT))
        members = []
        for item in statements(layout["GROUPS"]):
            words = item.split()
            if len(words) > 1 and words[1] == region_name:
                members = [word for word in words[2:] if word != "+" and not word.isupper()]
        expect(members, "group %s has no members" % region_name)
        by_name = {cell["name"]: cell for cell in placed}
        outside = [name for name in members if name in by_name and not (
            by_name[name]["box"][1] >= region[1] - 0.01 and by_name[name]["box"][3] <= region[3] + 0.01)]
        expect(not outside, "%d members of %s lie outside it, such as %s" % (len(outside), region_name, ", ".join(outside[:3])))

    # pins by edge and layer
    die = layout["die"]
    mid_x = (die[0] + die[2]) / 2.0
    strip_top = core_y0 + AO_HEIGHT + AO_TOLERANCE
    pins = 0
    for item in statements(layout["PINS"]):
        name = item.split()[1]
        if re.search(r"\+\s+USE\s+(POWER|GROUND)", item):
            supply_layers = set(re.findall(r"\+\s+LAYER\s+(\S+)", item))
            expect(supply_layers <= {SUPPLY_TOP}, "supply pin %s is on %s" % (name, "/".join(sorted(supply_layers))))
            continue
        layer = re.search(r"\+\s+LAYER\s+(\S+)", item)
        where = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
        if not layer or not where:
            failures.append("pin %s has no layer or place" % name)
            continue
        pins += 1
        layer = layer.group(1)
        x, y = (int(value) / scale for value in where.groups())
        side = "west" if x <= die[0] + 0.5 else "east" if x >= die[2] - 0.5 else "south" if y <= die[1] + 0.5 else "north"
        bank = re.match(r"bank(\d)_(req|rsp)_", name)
        if bank:
            expected = "west" if int(bank.group(1)) < 2 else "east"
            expect(side == expected, "pin %s is on the %s edge, not the %s" % (name, side, expected))
            if bank.group(2) == "req":
                expect(y <= strip_top, "request pin %s at y %.2f is above the always-on strip" % (name, y))
            else:
                expect(y >= core_y0 + AO_HEIGHT - AO_TOLERANCE, "return pin %s at y %.2f is beside the strip" % (name, y))
            expect(layer in SIDE_LAYERS, "pin %s is on %s, not %s" % (name, layer, "/".join(SIDE_LAYERS)))
            continue
        expect(side == "south", "pin %s is on the %s edge, not the south" % (name, side))
        expect(layer in SOUTH_LAYERS, "pin %s is on %s, not %s" % (name, layer, "/".join(SOUTH_LAYERS)))
        if name.startswith("cmd_"):
            expect(x < mid_x, "command pin %s is not in the west half" % name)
        elif name.startswith("res_"):
            expect(x > mid_x, "result pin %s is not in the east half" % name)
    expect(pins > 0, "no pins")

    # macros: pins (left edge in R0) face a free channel, and each lane's register files face its side edge
    channel = float(settings["MACRO_CHANNEL"])
    macros = [cell for cell in placed if cell["master"].startswith(("fakeram", "fakeregfile"))]
    expect(len(macros) == 20, "%d macros placed, not 20" % len(macros))
    for cell in macros:
        expect(cell["orient"] in ("N", "FN"), "macro %s is in orientation %s, not N or FN" % (cell["name"], cell["orient"]))
        x0, y0, x1, y1 = cell["box"]
        facing_west = cell["orient"] == "N"
        reach = 0.9 * channel
        front = (x0 - reach, y0, x0, y1) if facing_west else (x1, y0, x1 + reach, y1)
        blocked = [other["name"] for other in macros if other is not cell and overlaps(other["box"], front)]
        expect(not blocked, "pins of %s face %s within %.1f um" % (cell["name"], ", ".join(blocked), channel))
        lane = re.match(r"g_lane\\?\[(\d)\\?\]", cell["name"])
        if lane and cell["master"].startswith("fakeregfile"):
            expect(facing_west == (int(lane.group(1)) < 2),
                   "register file %s does not face its bank's edge" % cell["name"])
        if cell["master"] == "fakeram7_64x256":
            result = [other["box"] for other in macros if other["master"] == cell["master"]]
            centre = sum(box[0] + box[2] for box in result) / (2.0 * len(result))
            expect(facing_west == ((x0 + x1) / 2.0 < centre), "result memory %s does not face outwards" % cell["name"])

    # routing layers: signals up to M7, M8 and M9 for the supply only
    expect(settings["MAX_ROUTING_LAYER"] == SIGNAL_TOP, "settings: MAX_ROUTING_LAYER is not %s" % SIGNAL_TOP)
    expect(settings["MAX_SUPPLY_LAYER"] == SUPPLY_TOP, "settings: MAX_SUPPLY_LAYER is not %s" % SUPPLY_TOP)
    expect(LAYER_ORDER.index(settings["MIN_ROUTING_LAYER"]) <= LAYER_ORDER.index(SIGNAL_TOP),
           "settings: MIN_ROUTING_LAYER is above %s" % SIGNAL_TOP)
    top = LAYER_ORDER.index(SIGNAL_TOP)
    high = sorted({net for net, layer, box in wire_boxes(layout["NETS"], scale)
                   if layer in LAYER_ORDER and LAYER_ORDER.index(layer) > top})
    expect(not high, "%d signal nets have wires above %s, such as %s" % (len(high), SIGNAL_TOP, ", ".join(high[:3])))
    supply_high = sorted({net for net, layer, box in wire_boxes(layout["SPECIALNETS"], scale)
                          if layer in ("M8", "M9") and net not in SUPPLY_NETS})
    expect(not supply_high, "nets other than the supply on M8 or M9: %s" % ", ".join(supply_high[:3]))

    if failures:
        for failure in failures:
            print("FAIL %s" % failure)
        print("check_floorplan: %d failures in %s" % (len(failures), arguments.def_path))
        return 1
    print("check_floorplan: %s meets the floorplan targets (utilization %.2f%%, core %.2f x %.2f um, %d pins, %d macros)"
          % (arguments.def_path, utilization, width, height, pins, len(macros)))
    return 0


def sizes_row_height(layout):
    levels = sorted({row[1] for row in layout["rows"]})
    heights = sorted(round(upper - lower, 4) for lower, upper in zip(levels, levels[1:]))
    if not heights:
        raise CheckError("rows give no height")
    return heights[0]


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError, ValueError, KeyError) as error:
        print("FAIL %s" % error)
        sys.exit(1)
