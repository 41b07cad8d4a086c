#!/usr/bin/env python3
import argparse
import math
import re
import sys

import klayout.db as db
import klayout.lay as lay

from cell_breakdown import BETWEEN_UNITS, NO_UNIT, UNIT_COLUMNS, ParseError, classify, read_def, read_lef, read_liberty

UNIT_COLOURS = {
    "probe lanes": 0x1f77b4,
    "bank ports": 0x17becf,
    "hash lanes": 0x9467bd,
    "dispatch": 0xff7f0e,
    "key batch": 0x2ca02c,
    "packer and result buffer": 0xd62728,
    "always-on": 0x8c564b,
    "other units": 0xbcbd22,
    BETWEEN_UNITS: 0x7f7f7f,
    NO_UNIT: 0xc7c7c7,
}
MACRO_LABELS = [
    (re.compile(r"^u_key_batch\.g_group\[(\d+)\]\.g_column\[(\d+)\]"), "key batch {0}.{1}"),
    (re.compile(r"^g_lane\[(\d+)\]\.u_lane\.u_(key|state)_file"), "lane {0} {1}"),
    (re.compile(r"^u_result_buf\.g_pair\[(\d+)\]\.u_(high|low)"), "result {0} {1}"),
]
# scales of the drop maps, worst first
HEAT_COLOURS = [0x7f0000, 0xd7301f, 0xfc8d59, 0xfdcc8a, 0xfef0d9, 0xd0e1f2, 0x94c4df, 0x4a98c9, 0x1764ab]
SWAPPED = {"E", "W", "FE", "FW"}
FONT = "2"
MACRO_FILL = 0xf2f2f2


class Picture:
    def __init__(self, layout_data):
        self.layout = db.Layout()
        self.layout.dbu = 1.0 / layout_data["dbu"]
        self.top = self.layout.create_cell("picture")
        self.styles = []
        self.dbu = layout_data["dbu"]
        self.die = db.Box(*layout_data["die"])
        self.legend_y = self.die.top

    def layer(self, fill=None, frame=None, width=1):
        index = self.layout.layer(len(self.styles) + 1, 0)
        self.styles.append((len(self.styles) + 1, fill, frame, width))
        return index

    def box(self, layer, left, bottom, right, top):
        self.top.shapes(layer).insert(db.Box(left, bottom, right, top))

    def outline(self, layer, box, width):
        inner = db.Region()
        if box.width() > 2 * width and box.height() > 2 * width:
            inner.insert(box.enlarged(-width, -width))
        self.top.shapes(layer).insert(db.Region(box) - inner)

    def text(self, layer, string, x, y, height, upright=False):
        text = db.Text(string, db.Trans(db.Trans.R90 if upright else db.Trans.R0, x, y))
        text.size = height
        self.top.shapes(layer).insert(text)

    def legend(self, swatch, label_layer, label, size):
        left = self.die.right + round(8 * self.dbu)
        self.legend_y -= round(size * 1.6)
        self.box(swatch, left, self.legend_y, left + 2 * size, self.legend_y + size)
        self.text(label_layer, label, left + round(2.6 * size), self.legend_y, size)

    def save(self, path, width):
        right = self.die.right + round(82 * self.dbu)
        area = db.DBox(-2, -2, right / self.dbu + 2, self.die.top / self.dbu + 2)
        height = round(width * area.height() / area.width())
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-font", FONT)
        view.set_config("apply-text-trans", "true")
        view.set_config("text-color", "#000000")
        view.show_layout(self.layout, False)
        view.clear_layers()
        for number, fill, frame, line in self.styles:
            props = lay.LayerProperties()
            props.source = f"{number}/0@1"
            if fill is not None:
                props.fill_color = fill
            props.frame_color = frame if frame is not None else (fill if fill is not None else 0)
            # patterns 0 and 1 are solid and hollow
            props.dither_pattern = 0 if fill is not None else 1
            props.width = line
            view.insert_layer(view.end_layers(), props)
        view.max_hier()
        view.save_image_with_options(path, width, height, 0, 2, 0, area, False)


def oriented_size(master, orient, masters, dbu):
    width, height = masters[master]["size"]
    if orient in SWAPPED:
        width, height = height, width
    return round(width * dbu), round(height * dbu)


def macro_label(name):
    for pattern, label in MACRO_LABELS:
        match = pattern.match(name)
        if match:
            return label.format(*match.groups())
    return re.sub(r"\.u_macro$", "", name)


def floorplan(picture, layout_data, masters, label_size, over_wires=False):
    dbu = layout_data["dbu"]
    die_layer = picture.layer(frame=0x000000, width=1)
    # over the wires a memory is drawn open, with its name on a white ground
    macro_layer = picture.layer(fill=None if over_wires else MACRO_FILL, frame=0x000000, width=3 if over_wires else 1)
    backing_layer = picture.layer(fill=0xffffff, frame=0xffffff)
    strip_layer = picture.layer(fill=0xe7298a)
    keepout_layer = picture.layer(fill=0x000000)
    label_layer = picture.layer(frame=0x000000, width=1)
    picture.outline(die_layer, picture.die, 1)
    for name, master, x, y, orient in layout_data["components"]:
        if not masters[master]["class"].startswith("BLOCK"):
            continue
        width, height = oriented_size(master, orient, masters, dbu)
        picture.box(macro_layer, x, y, x + width, y + height)
        label = macro_label(name)
        size = round(label_size * dbu)
        upright = len(label) * 0.62 * size > width - size
        length = round(len(label) * 0.62 * size)
        if upright:
            left, bottom = x + (width + size) // 2, y + size
            picture.text(label_layer, label, left, bottom, size, upright=True)
            backing = db.Box(left - round(1.25 * size), bottom - size // 4, left + size // 4, bottom + length)
        else:
            left, bottom = x + size // 2, y + (height - size) // 2
            picture.text(label_layer, label, left, bottom, size)
            backing = db.Box(left - size // 4, bottom - size // 4, left + length, bottom + round(1.25 * size))
        if over_wires:
            picture.top.shapes(backing_layer).insert(backing)
    line = round(0.8 * dbu)
    for name, rects in layout_data["regions"].items():
        if name == "PD_AO":
            for rect in rects:
                picture.outline(strip_layer, db.Box(*rect), line)
    for kind, rect in layout_data["blockages"]:
        if kind == "PLACEMENT":
            picture.outline(keepout_layer, db.Box(*rect), line)
    if "PD_AO" not in layout_data["regions"]:
        raise ParseError("no PD_AO region in the layout")
    if not any(kind == "PLACEMENT" for kind, _ in layout_data["blockages"]):
        raise ParseError("no placement blockage in the layout")
    return macro_layer, strip_layer, keepout_layer, label_layer


def draw_placement(args, masters, layout_data):
    liberty = read_liberty(args.liberty)
    units, kinds, _ = classify(layout_data, masters, liberty)
    picture = Picture(layout_data)
    dbu = layout_data["dbu"]
    unit_layers = {unit: picture.layer(fill=UNIT_COLOURS[unit]) for unit in UNIT_COLUMNS}
    for (name, master, x, y, orient), unit, kind in zip(layout_data["components"], units, kinds):
        if kind in ("fillers", "decaps", "memories") or unit == NO_UNIT:
            continue
        width, height = oriented_size(master, orient, masters, dbu)
        picture.box(unit_layers[unit], x, y, x + width, y + height)
    macro_layer, strip_layer, keepout_layer, label_layer = floorplan(picture, layout_data, masters, 2.2)
    size = round(3.2 * dbu)
    for unit in UNIT_COLUMNS:
        if unit != NO_UNIT and unit in units:
            picture.legend(unit_layers[unit], label_layer, unit, size)
    picture.legend_y -= size
    picture.legend(macro_layer, label_layer, "memory", size)
    picture.legend(strip_layer, label_layer, "always-on region", size)
    picture.legend(keepout_layer, label_layer, "keep-out", size)
    picture.save(args.out, args.width)


CONGESTION = re.compile(r"^\s*comment: capacity:(\d+) usage:(\d+) congestion:(\d+)\s*$")
BBOX = re.compile(r"^\s*bbox = \(\s*([-\d.]+),\s*([-\d.]+)\)\s*-\s*\(\s*([-\d.]+),\s*([-\d.]+)\)\s*on Layer\s*\S+\s*$")


def read_congestion(path):
    cells = []
    kind = overflow = None
    with open(path) as report:
        for number, line in enumerate(report, 1):
            if line.startswith("violation type: "):
                kind = line.split(":", 1)[1].split()[0].lower()
                if kind not in ("horizontal", "vertical"):
                    raise ParseError(f"{path}:{number}: congestion direction not understood")
                overflow = None
            elif line.lstrip().startswith("srcs:"):
                continue
            elif CONGESTION.match(line):
                overflow = int(CONGESTION.match(line).group(3))
            elif BBOX.match(line):
                if kind is None or overflow is None:
                    raise ParseError(f"{path}:{number}: box without its direction and congestion")
                cells.append((kind, overflow, tuple(float(value) for value in BBOX.match(line).groups())))
                kind = overflow = None
            elif line.strip():
                raise ParseError(f"{path}:{number}: line not understood: {line.strip()[:80]}")
    return cells


def draw_congestion(args, masters, layout_data):
    cells = read_congestion(args.report)
    picture = Picture(layout_data)
    dbu = layout_data["dbu"]
    # the marks go over the memories, where M5 to M7 can be congested too
    macro_layer, strip_layer, keepout_layer, label_layer = floorplan(picture, layout_data, masters, 2.2)
    worst = max((overflow for _, overflow, _ in cells), default=0)
    colours = {"horizontal": [0x6baed6, 0x08519c], "vertical": [0xfc9272, 0xa50f15]}
    layers = {}
    for kind in ("horizontal", "vertical"):
        for level in range(1, max(worst, 1) + 1):
            layers[(kind, level)] = picture.layer(fill=colours[kind][min(level, 2) - 1])
    # a gcell is under a micron wide, so each gets a ring that can be seen at the picture's scale
    ring_layers = {kind: picture.layer(fill=colours[kind][1]) for kind in colours}
    ring = round(args.ring * dbu)
    for kind, overflow, (left, bottom, right, top) in cells:
        box = db.Box(round(left * dbu), round(bottom * dbu), round(right * dbu), round(top * dbu))
        picture.top.shapes(layers[(kind, overflow)]).insert(box)
        centre = box.center()
        picture.outline(ring_layers[kind], db.Box(centre.x - ring, centre.y - ring, centre.x + ring, centre.y + ring),
                        round(0.35 * dbu))
    size = round(3.2 * dbu)
    for (kind, level), layer in layers.items():
        picture.legend(layer, label_layer, f"{kind}, over by {level}", size)
    picture.legend_y -= size
    picture.legend(macro_layer, label_layer, "memory", size)
    picture.legend(strip_layer, label_layer, "always-on region", size)
    picture.legend(keepout_layer, label_layer, "keep-out", size)
    picture.save(args.out, args.width)


def read_voltages(path):
    points = []
    with open(path) as table:
        header = table.readline().strip().split(",")
        if header[3:6] != ["X location", "Y location", "Voltage"]:
            raise ParseError(f"{path}: header not understood: {','.join(header)}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split(",")
            try:
                points.append((float(fields[3]), float(fields[4]), float(fields[5])))
            except (IndexError, ValueError):
                raise ParseError(f"{path}:{number}: line not understood: {line.strip()[:80]}") from None
    if not points:
        raise ParseError(f"{path}: no voltages")
    return points


SUPPLY = re.compile(r"^Supply voltage\s*:\s*([-+\d.eE]+)\s*V\s*$")


def read_supply(path):
    with open(path) as log:
        for line in log:
            match = SUPPLY.match(line.strip())
            if match:
                return float(match.group(1))
    raise ParseError(f"{path}: no supply voltage")


def draw_drop(args, masters, layout_data):
    points = read_voltages(args.voltages)
    supply = read_supply(args.solver_log)
    ground = supply == 0.0
    picture = Picture(layout_data)
    dbu = layout_data["dbu"]
    step = args.bin
    worst = {}
    for x, y, volts in points:
        drop = volts - supply if ground else supply - volts
        key = (int(x // step), int(y // step))
        worst[key] = max(worst.get(key, drop), drop)
    peak = max(worst.values())
    levels = len(HEAT_COLOURS)
    layers = [picture.layer(fill=colour) for colour in reversed(HEAT_COLOURS)]
    for (column, row), drop in worst.items():
        level = min(levels - 1, max(0, math.floor(drop / peak * levels))) if peak > 0 else 0
        left, bottom = round(column * step * dbu), round(row * step * dbu)
        picture.box(layers[level], left, bottom, left + round(step * dbu), bottom + round(step * dbu))
    macro_layer, strip_layer, keepout_layer, label_layer = floorplan(picture, layout_data, masters, 2.2)
    size = round(3.2 * dbu)
    digits = 1 if peak >= 0.005 else 2
    for level in reversed(range(levels)):
        low, high = peak * level / levels, peak * (level + 1) / levels
        picture.legend(layers[level], label_layer, f"{low * 1000:.{digits}f} to {high * 1000:.{digits}f} mV", size)
    picture.legend_y -= size
    picture.legend(macro_layer, label_layer, "memory", size)
    picture.legend(strip_layer, label_layer, "always-on region", size)
    picture.legend(keepout_layer, label_layer, "keep-out", size)
    picture.save(args.out, args.width)


ROUTING_COLOURS = [("M2", 0x4e79a7), ("M3", 0x59a14f), ("M4", 0xb07aa1), ("M5", 0xf28e2b), ("M6", 0xe15759),
                   ("M7", 0x76b7b2)]


def draw_routed(args, masters, layout_data):
    options = db.LoadLayoutOptions()
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False
    options.lefdef_config.produce_special_routing = False
    options.lefdef_config.produce_pins = False
    routed = db.Layout()
    routed.read(args.def_file, options)
    source = routed.top_cell()
    picture = Picture(layout_data)
    if abs(routed.dbu - picture.layout.dbu) > 1e-12:
        raise ParseError(f"{args.def_file}: database unit {routed.dbu} read back as another")
    found = {info.name: index for index, info in zip(routed.layer_indexes(), routed.layer_infos())}
    layers = {}
    for name, colour in ROUTING_COLOURS:
        if name not in found:
            raise ParseError(f"{args.def_file}: no wires on {name}")
        layers[name] = picture.layer(fill=colour)
        picture.top.shapes(layers[name]).insert(source.shapes(found[name]))
    macro_layer, strip_layer, keepout_layer, label_layer = floorplan(picture, layout_data, masters, 2.2, over_wires=True)
    size = round(3.2 * layout_data["dbu"])
    for name, _ in ROUTING_COLOURS:
        picture.legend(layers[name], label_layer, name, size)
    picture.legend_y -= size
    picture.legend(macro_layer, label_layer, "memory", size)
    picture.legend(strip_layer, label_layer, "always-on region", size)
    picture.legend(keepout_layer, label_layer, "keep-out", size)
    picture.save(args.out, args.width)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("picture", choices=["placement", "routed", "congestion", "drop"])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+")
    parser.add_argument("--report")
    parser.add_argument("--voltages")
    parser.add_argument("--solver-log")
    parser.add_argument("--bin", type=float, default=1.5)
    parser.add_argument("--ring", type=float, default=1.5)
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    needed = {"placement": ["liberty"], "routed": [], "congestion": ["report"], "drop": ["voltages", "solver_log"]}
    for option in needed[args.picture]:
        if getattr(args, option) is None:
            parser.error(f"{args.picture} needs --{option.replace('_', '-')}")

    try:
        masters = read_lef(args.lef)
        layout_data = read_def(args.def_file, nets=args.picture == "placement")
        drawings = {"placement": draw_placement, "routed": draw_routed, "congestion": draw_congestion, "drop": draw_drop}
        drawings[args.picture](args, masters, layout_data)
    except (OSError, ParseError) as error:
        print(f"layout_pictures: FAIL, {error}")
        return 1
    print(f"layout_pictures: {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
