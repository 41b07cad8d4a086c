#!/usr/bin/env python3
import argparse
import math
import re
import sys
from collections import Counter

import klayout.db as db
import klayout.lay as lay

from cell_breakdown import (BETWEEN_UNITS, NO_UNIT, UNIT_COLUMNS, ParseError, classify, liberty_role, read_def,
                            read_lef, read_liberty)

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
SPARE_GROUP = re.compile(r"^(\w+?_\d+)_")
SPARE_RING = 2.5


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

    def legend(self, swatch, label_layer, label, size, symbol=None):
        left = self.die.right + round(8 * self.dbu)
        self.legend_y -= round(size * 1.6)
        if symbol is None:
            self.box(swatch, left, self.legend_y, left + 2 * size, self.legend_y + size)
        else:
            self.top.shapes(swatch).insert(symbol(db.Point(left + size, self.legend_y + size // 2), size))
        self.text(label_layer, label, left + round(2.6 * size), self.legend_y, size)

    def heading(self, label_layer, label, size):
        self.legend_y -= round(size * 1.6)
        self.text(label_layer, label, self.die.right + round(8 * self.dbu), self.legend_y, size)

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


def spare_groups(layout_data, masters, prefix):
    # outline of each group, by the group's name
    groups = {}
    dbu = layout_data["dbu"]
    for name, master, x, y, orient in layout_data["components"]:
        if not name.startswith(prefix):
            continue
        match = SPARE_GROUP.match(name[len(prefix):])
        if not match:
            raise ParseError(f"spare {name} names no group")
        width, height = oriented_size(master, orient, masters, dbu)
        left, bottom, right, top = groups.get(match.group(1), (x, y, x + width, y + height))
        groups[match.group(1)] = (min(left, x), min(bottom, y), max(right, x + width), max(top, y + height))
    return groups


def spare_ring(picture, layer, outline):
    # a group is about 4 um wide, so each gets a ring that can be seen at the picture's scale
    centre = db.Box(*outline).center()
    ring = round(SPARE_RING * picture.dbu)
    picture.outline(layer, db.Box(centre.x - ring, centre.y - ring, centre.x + ring, centre.y + ring),
                    round(0.5 * picture.dbu))


def ring_symbol(centre, size):
    return db.Region(square(centre, size)) - db.Region(square(centre, size // 2))


def draw_spares(args, masters, layout_data):
    picture = Picture(layout_data)
    dbu = layout_data["dbu"]
    spares = spare_groups(layout_data, masters, args.spare_prefix)
    if not spares:
        raise ParseError(f"no spare cells named {args.spare_prefix}*")
    cell_layer = picture.layer(fill=0xd9d9d9)
    for name, master, x, y, orient in layout_data["components"]:
        category = masters[master]["class"]
        if category.startswith("CORE") and category != "CORE SPACER" and not name.startswith(args.spare_prefix):
            width, height = oriented_size(master, orient, masters, dbu)
            picture.box(cell_layer, x, y, x + width, y + height)
    macro_layer, strip_layer, keepout_layer, label_layer = floorplan(picture, layout_data, masters, 2.2)
    domain_layers = {"ao": picture.layer(fill=0xe7298a), "sw": picture.layer(fill=0x000000)}
    for group, outline in spares.items():
        domain = group.split("_")[0]
        if domain not in domain_layers:
            raise ParseError(f"spare group {group} names no domain")
        spare_ring(picture, domain_layers[domain], outline)
    size = round(3.2 * dbu)
    for domain, label in (("ao", "PD_AO"), ("sw", "PD_SW")):
        count = sum(group.split("_")[0] == domain for group in spares)
        picture.legend(domain_layers[domain], label_layer, f"{label} group ({count})", size, ring_symbol)
    picture.legend(cell_layer, label_layer, "placed cell", size)
    picture.legend_y -= size
    picture.legend(macro_layer, label_layer, "memory", size)
    picture.legend(strip_layer, label_layer, "always-on region", size)
    picture.legend(keepout_layer, label_layer, "keep-out", size)
    picture.save(args.out, args.width)


def draw_placement(args, masters, layout_data):
    liberty = read_liberty(args.liberty)
    units, kinds, _ = classify(layout_data, masters, liberty, args.spare_prefix)
    picture = Picture(layout_data)
    dbu = layout_data["dbu"]
    unit_layers = {unit: picture.layer(fill=UNIT_COLOURS[unit]) for unit in UNIT_COLUMNS}
    for (name, master, x, y, orient), unit, kind in zip(layout_data["components"], units, kinds):
        if kind in ("fillers", "decaps", "memories", "spare cells") or unit == NO_UNIT:
            continue
        width, height = oriented_size(master, orient, masters, dbu)
        picture.box(unit_layers[unit], x, y, x + width, y + height)
    macro_layer, strip_layer, keepout_layer, label_layer = floorplan(picture, layout_data, masters, 2.2)
    spares = spare_groups(layout_data, masters, args.spare_prefix)
    spare_layer = picture.layer(fill=0x000000)
    for outline in spares.values():
        spare_ring(picture, spare_layer, outline)
    size = round(3.2 * dbu)
    for unit in UNIT_COLUMNS:
        if unit != NO_UNIT and unit in units:
            picture.legend(unit_layers[unit], label_layer, unit, size)
    picture.legend_y -= size
    if spares:
        picture.legend(spare_layer, label_layer, f"spare group ({len(spares)})", size, ring_symbol)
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


# colours of the tree levels, root first, in one family for each clock
LEVEL_COLOURS = [
    [0x440154, 0x482878, 0x3e4989, 0x31688e, 0x26828e, 0x1f9e89, 0x35b779, 0x6ece58, 0xb5de2b],
    [0x67000d, 0x99000d, 0xcb181d, 0xef3b2c, 0xf46d43, 0xfd8d3c, 0xf0a30a, 0xc88a00],
]
REGISTER_COLOURS = [0xd4d4d4, 0xf6d2ad]
MEMORY_BUFFER = re.compile(r"^(.*)\.\w+_buffer$")


def square(centre, size):
    half = size // 2
    return db.Box(centre.x - half, centre.y - half, centre.x + half, centre.y + half)


def diamond(centre, size):
    half = size // 2
    return db.Polygon([db.Point(centre.x - half, centre.y), db.Point(centre.x, centre.y + half),
                       db.Point(centre.x + half, centre.y), db.Point(centre.x, centre.y - half)])


def disc(centre, size):
    return db.Polygon.ellipse(square(centre, size), 24)


def circle(centre, size):
    return db.Region(disc(centre, size)) - db.Region(disc(centre, round(size * 0.6)))


def arrow(centre, size):
    half = size // 2
    return db.Polygon([db.Point(centre.x - half, centre.y - half), db.Point(centre.x + half, centre.y - half),
                       db.Point(centre.x, centre.y + half)])


def level_colour(family, level, depth):
    colours = LEVEL_COLOURS[family]
    return colours[round((level - 1) * (len(colours) - 1) / max(depth - 1, 1))]


def trace_clock(port, layout_data, masters, liberty, components, net_of, reached):
    if ("PIN", port) not in net_of:
        raise ParseError(f"{port}: no net on the clock port")
    nets = layout_data["nets"]
    levels = []
    sinks = []
    frontier = [(net_of[("PIN", port)], ("PIN", port))]
    while frontier:
        cells = []
        following = []
        for number, driver in frontier:
            net = nets[number]
            for instance, pin in net["pins"]:
                if (instance, pin) == driver:
                    continue
                where = f"{port}: net {net['name']} reaches"
                if instance == "PIN":
                    raise ParseError(f"{where} the port {pin}")
                if instance not in components:
                    raise ParseError(f"{where} {instance}, which is not a component")
                master = components[instance][1]
                cell = liberty.get(master)
                if cell is None or pin not in cell["pins"]:
                    raise ParseError(f"{where} {instance}/{pin} ({master}), which no Liberty file describes")
                if cell["pins"][pin]["direction"] != "input":
                    raise ParseError(f"{where} {instance}/{pin} ({master}), which is not an input")
                if (instance, pin) in reached:
                    raise ParseError(f"{where} {instance}/{pin} a second time")
                reached.add((instance, pin))
                role = "memory" if masters[master]["class"].startswith("BLOCK") else liberty_role(cell)
                if role == "logic":
                    raise ParseError(f"{where} {instance} ({master}), which is not a buffer, inverter, clock gate, "
                                     "register or memory")
                if role != "buffer" and not cell["pins"][pin]["clock"]:
                    raise ParseError(f"{where} {instance}/{pin} ({master}), which is not a clock pin")
                if role in ("memory", "register"):
                    sinks.append((instance, role, len(levels)))
                    continue
                outputs = [name for name, info in cell["pins"].items() if info["direction"] == "output"]
                if role == "buffer" and cell["pins"][outputs[0]]["function"].lstrip().startswith("!"):
                    role = "inverter"
                cells.append((instance, role))
                for output in outputs:
                    if (instance, output) not in net_of:
                        raise ParseError(f"{port}: {instance}/{output} ({master}) of the tree drives no net")
                    following.append((net_of[(instance, output)], (instance, output)))
        if cells:
            levels.append(cells)
        frontier = following
    if not sinks:
        raise ParseError(f"{port}: the tree reaches no register or memory")
    return levels, sinks


def counted(count, noun):
    return f"{count:,} {noun}" if count == 1 else f"{count:,} {noun}s"


def level_summary(cells):
    roles = Counter(role for _, role in cells)
    return ", ".join(counted(roles[role], noun) for role, noun in
                     (("buffer", "buffer"), ("inverter", "inverter"), ("clock gate", "gate")) if roles[role])


def draw_clock(args, masters, layout_data):
    liberty = read_liberty(args.liberty)
    components = {component[0]: component for component in layout_data["components"]}
    memories = {name for name, (_, master, *_rest) in components.items()
                if masters[master]["class"].startswith("BLOCK")}
    net_of = {}
    for number, net in enumerate(layout_data["nets"]):
        if net["use"] not in ("POWER", "GROUND"):
            for connection in net["pins"]:
                net_of[connection] = number
    reached = set()
    trees = [trace_clock(port, layout_data, masters, liberty, components, net_of, reached) for port in args.clocks]

    # what was found
    memory_buffers = set()
    for port, (levels, sinks) in zip(args.clocks, trees):
        cells = [cell for level in levels for cell in level]
        memory_pins = [sink for sink in sinks if sink[1] == "memory"]
        print(f"layout_pictures: {port}: {counted(len(levels), 'level')}, {counted(len(cells), 'cell')} "
              f"({level_summary(cells)}), {counted(len(sinks) - len(memory_pins), 'register')} "
              f"and {counted(len(memory_pins), 'memory clock pin')}")
        for level, level_cells in enumerate(levels, 1):
            print(f"layout_pictures: {port} level {level}: {level_summary(level_cells)}")
        for role in ("register", "memory"):
            leaves = Counter(level for _, kind, level in sinks if kind == role)
            if leaves:
                print(f"layout_pictures: {port} {role} clock pins by the level of their driver: "
                      + ", ".join(f"{leaves[level]:,} at {level}" for level in sorted(leaves)))
        for name, role in cells:
            match = MEMORY_BUFFER.match(name)
            if role == "buffer" and match and match.group(1) in memories:
                memory_buffers.add(name)
    print(f"layout_pictures: {counted(len(memory_buffers), 'memory clock buffer')}")

    picture = Picture(layout_data)
    dbu = layout_data["dbu"]

    def centre(name):
        _, master, x, y, orient = components[name]
        width, height = oriented_size(master, orient, masters, dbu)
        return db.Point(x + width // 2, y + height // 2)

    # registers under the floorplan's outlines, the trees over them
    register_layers = [picture.layer(fill=colour) for colour in REGISTER_COLOURS[:len(trees)]]
    dot = round(0.6 * dbu)
    for layer, (levels, sinks) in zip(register_layers, trees):
        for name, role, _ in sinks:
            if role == "register":
                picture.top.shapes(layer).insert(square(centre(name), dot))
    macro_layer, strip_layer, keepout_layer, label_layer = floorplan(picture, layout_data, masters, 2.2)

    # deepest level first, so that the trunk is drawn on top
    cell_layers = {}
    for family, (levels, _) in enumerate(trees):
        for level in reversed(range(1, len(levels) + 1)):
            cell_layers[(family, level)] = picture.layer(fill=level_colour(family, level, len(levels)))
    gate_layers = {}
    for family, (levels, _) in enumerate(trees):
        for level in reversed(range(1, len(levels) + 1)):
            gate_layers[(family, level)] = picture.layer(fill=level_colour(family, level, len(levels)),
                                                          frame=0x000000)
    # buffers and inverters shrink from 2.5 um at the root to 1.5 um at the leaves, so that the trunk stands out
    symbols = {"buffer": square, "inverter": disc, "clock gate": diamond}
    for family, (levels, _) in enumerate(trees):
        for level, cells in enumerate(levels, 1):
            scale = 1.5 + (len(levels) - level) / max(len(levels) - 1, 1)
            for name, role in cells:
                layer = gate_layers if role == "clock gate" else cell_layers
                size = round((3.0 if role == "clock gate" else scale) * dbu)
                picture.top.shapes(layer[(family, level)]).insert(symbols[role](centre(name), size))
    memory_buffer_layer = picture.layer(fill=0x000000)
    for name in memory_buffers:
        picture.top.shapes(memory_buffer_layer).insert(circle(centre(name), round(4.2 * dbu)))
    port_layer = picture.layer(fill=0x000000)
    port_size = round(7 * dbu)
    for port in args.clocks:
        if port not in layout_data["pins"] or layout_data["pins"][port]["position"] is None:
            raise ParseError(f"{port}: the clock port is not placed")
        x, y = layout_data["pins"][port]["position"]
        picture.top.shapes(port_layer).insert(arrow(db.Point(x, y + port_size // 2), port_size))

    size = round(3.2 * dbu)
    for family, (port, (levels, _)) in enumerate(zip(args.clocks, trees)):
        picture.heading(label_layer, f"{port} levels", size)
        for level, cells in enumerate(levels, 1):
            picture.legend(cell_layers[(family, level)], label_layer, f"{level}: {level_summary(cells)}", size)
        picture.legend_y -= size // 2
    roles = {role for levels, _ in trees for level in levels for _, role in level}
    key_layer = picture.layer(fill=0xffffff, frame=0x000000)
    for role, label in (("buffer", "buffer"), ("inverter", "inverter"), ("clock gate", "clock gate (ICG)")):
        if role in roles:
            picture.legend(key_layer, label_layer, label, size, symbols[role])
    picture.legend(memory_buffer_layer, label_layer, counted(len(memory_buffers), "memory clock buffer"), size, circle)
    picture.legend(port_layer, label_layer, "clock port, the root", size, arrow)
    for port, layer, (_, sinks) in zip(args.clocks, register_layers, trees):
        registers = sum(role == "register" for _, role, _ in sinks)
        picture.legend(layer, label_layer, f"{registers:,} {port} registers", size)
    picture.legend_y -= size // 2
    picture.legend(macro_layer, label_layer, "memory", size)
    picture.legend(strip_layer, label_layer, "always-on region", size)
    picture.legend(keepout_layer, label_layer, "keep-out", size)
    picture.save(args.out, args.width)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("picture", choices=["placement", "spares", "routed", "congestion", "drop", "clock"])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+")
    parser.add_argument("--spare-prefix")
    parser.add_argument("--clocks", nargs="+", default=["core_clk", "ring_clk"])
    parser.add_argument("--report")
    parser.add_argument("--voltages")
    parser.add_argument("--solver-log")
    parser.add_argument("--bin", type=float, default=1.5)
    parser.add_argument("--ring", type=float, default=1.5)
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    needed = {"placement": ["liberty", "spare_prefix"], "spares": ["spare_prefix"], "routed": [], "congestion": ["report"], "drop": ["voltages", "solver_log"],
              "clock": ["liberty"]}
    for option in needed[args.picture]:
        if getattr(args, option) is None:
            parser.error(f"{args.picture} needs --{option.replace('_', '-')}")
    if len(args.clocks) > len(LEVEL_COLOURS):
        parser.error(f"at most {len(LEVEL_COLOURS)} clocks, one for each colour family")

    try:
        masters = read_lef(args.lef)
        layout_data = read_def(args.def_file, nets=args.picture in ("placement", "clock"))
        drawings = {"placement": draw_placement, "spares": draw_spares, "routed": draw_routed, "congestion": draw_congestion, "drop": draw_drop,
                    "clock": draw_clock}
        drawings[args.picture](args, masters, layout_data)
    except (OSError, UnicodeDecodeError, ParseError) as error:
        print(f"layout_pictures: FAIL, {error}")
        return 1
    print(f"layout_pictures: {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
