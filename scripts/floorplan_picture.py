#!/usr/bin/env python3
import argparse
import collections
import os
import re

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--width", type=int, default=1600, help="picture width in pixels")
parser.add_argument("--caption", help="line under the legend, by default the design, the DEF and this script")
args = parser.parse_args()

# macro kinds, by master and then by the instance's first hierarchy level
MACRO_KINDS = {
    ("fakeram7_128x64", None): "window",
    ("fakeram_256x64", None): "line history",
    ("fakeram7_64x28", None): "vector store",
    ("fakeregfile_64x64", None): "input FIFO",
    ("fakeregfile_128x64", "u_return_buffer"): "read-return buffer",
    ("fakeregfile_128x64", "u_write_buffer"): "write buffer",
    ("fakeregfile_128x64", None): "AXI buffer",
}

# standard cell units by the instance's first hierarchy level, in legend order
UNITS = [
    ("u_search", "search"),
    ("u_rebuild", "rebuild"),
    ("u_formatter", "formatter and input FIFO"),
    ("u_input_fifo", "formatter and input FIFO"),
    ("u_writer", "writer"),
    ("u_memctl", "memory control"),
    ("u_regs", "registers"),
    ("u_control", "control"),
    ("u_axi", "AXI master"),
    ("u_arbiter", "arbiter"),
    ("u_read_queue", "read queue"),
    ("u_write_queue", "write queue"),
    ("u_return_bus", "return bus"),
    ("u_return_buffer", "return buffer logic"),
    ("u_write_bus", "write bus"),
    ("u_write_buffer", "write buffer logic"),
    ("u_completion", "completion"),
    ("u_apb", "APB and CSR"),
    ("u_csr", "APB and CSR"),
]
UNIT_OF_LEVEL = dict(UNITS)

# unit shades, then the fixed classes
UNIT_COLOURS = [
    0x6a9fd0, 0xf5a25d, 0x8cc97a, 0xb48ccf, 0xe8c85a, 0x76bfb9, 0xf09cb5, 0xa98467,
    0x9db84b, 0x8093e0, 0xd8a2d0, 0x5fb0e3, 0xcfb27e, 0x9ad3c0,
]
CLASS_STYLE = {
    "ports": ("port buffers, registers", 0x8c6d46),
    "other": ("other logic", 0xd4d4d4),
    "repair": ("repair buffers", 0x9a9a9a),
    "clock": ("clock tree", 0x2f8f5b),
}
TRUNK_COLOUR = 0xd7191c
PIN_COLOUR = 0x303030
MACRO_FILL = 0xf2f2f2
OUTLINE = 0x202020
TEXT = 0x101010

# advance of each character of the stroke font, as a share of the text height, read off its rendering
ADVANCE = {}
for share, characters in ((0.42, "ijlI"), (0.52, "t,.:;!'|"), (0.67, "fr()[]"), (0.76, " vy"), (0.81, "sJLT"), (0.86, "cexzF"),
                          (0.91, "koEY"), (1.05, "CDGHKNOQU"), (1.14, "wM/"), (1.23, "W-"), (1.48, "m")):
    ADVANCE.update(dict.fromkeys(characters, share))

REPAIR_NAME = re.compile(r"^(rebuffer|hold|load_slew|wire|max_cap|max_length|split|input|output)\d+$|delay|_out\d+$|^g_lane__")
CLOCK_NAME = re.compile(r"^(clkbuf_|clkload|clknet|sram_clock|cts)")
PORT_NAME = re.compile(r"_port\d*$|\$_")
SKIP_MASTER = re.compile(r"^(FILLER|DECAP|TAPCELL)")
SKIP_NAME = re.compile(r"^(FILLER_|TAP_|PHY_)")
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def first_level(name):
    parts = re.split(r"[./]", name, 1)
    return parts[0].replace("\\", "") if len(parts) > 1 else None


def macro_kind(name, master_name):
    return MACRO_KINDS.get((master_name, first_level(name)), MACRO_KINDS.get((master_name, None), master_name))


# kit and macro views
masters = {}
for lef_file in args.lef:
    macro = None
    pin = None
    layer = None
    with open(lef_file) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = {"size": (0.0, 0.0), "origin": (0.0, 0.0), "block": False, "outputs": set(), "pins": {}}
                masters[words[1]] = macro
            elif macro is None:
                continue
            elif words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "ORIGIN":
                macro["origin"] = (float(words[1]), float(words[2]))
            elif words[0] == "CLASS" and words[1] == "BLOCK":
                macro["block"] = True
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin and words[1] == "OUTPUT":
                macro["outputs"].add(pin)
            elif words[0] == "LAYER" and pin:
                layer = words[1]
            elif words[0] == "RECT" and pin and macro["block"] and pin not in macro["pins"]:
                macro["pins"][pin] = (layer, tuple(float(value) for value in words[1:5]))
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] in masters:
                macro = None

# placed design
design = None
units = 1000.0
die = None
components = []
pins = []
regions = []
net_cells = {}
section = None
pending = ""
net = None
with open(args.def_file) as text:
    for line in text:
        if section == "NETS":
            header = line.startswith("    - ")
            if net and (header or line.startswith("END NETS")):
                cut = pending.find(" + ")
                connections = pending if cut < 0 else pending[:cut]
                net_cells[net] = (CONNECTION.findall(connections), "USE CLOCK" in pending)
                net = None
            if header:
                words = line.split(None, 2)
                net = words[1]
                pending = words[2] if len(words) > 2 else ""
                head = " + " not in pending and ";" not in pending
            elif line.startswith("END NETS"):
                section = None
            elif head:
                if line.lstrip().startswith(("+", "NEW", ";")):
                    head = False
                pending += " " + line.strip()
                head = head and " + " not in pending and ";" not in pending
            continue
        if line.startswith("DESIGN "):
            design = line.split()[1]
        elif line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            points = [(float(x) / units, float(y) / units) for x, y in POINT.findall(line)]
            die = (min(p[0] for p in points), min(p[1] for p in points), max(p[0] for p in points), max(p[1] for p in points))
        elif line.startswith(("COMPONENTS", "PINS", "REGIONS", "NETS")):
            section = line.split()[0]
            pending = ""
        elif line.startswith("END "):
            section = None
        elif section in ("COMPONENTS", "PINS", "REGIONS"):
            pending += line
            if ";" not in line:
                continue
            words = pending.split()
            if section == "COMPONENTS":
                place = re.search(r"\+ (PLACED|FIXED|COVER) \( (\S+) (\S+) \) (\S+)", pending)
                if place:
                    components.append((words[1], words[2], float(place.group(2)) / units, float(place.group(3)) / units, place.group(4)))
            elif section == "PINS":
                place = re.search(r"\+ (PLACED|FIXED|COVER) \( (\S+) (\S+) \) (\S+)", pending)
                shape = re.search(r"\+ LAYER \S+ (?:MASK \d+ )?\( (\S+) (\S+) \) \( (\S+) (\S+) \)", pending)
                use = re.search(r"\+ USE (\S+)", pending)
                if place and shape and not (use and use.group(1) in ("POWER", "GROUND")):
                    pins.append((words[1], float(place.group(2)) / units, float(place.group(3)) / units))
            elif section == "REGIONS":
                boxes = POINT.findall(pending)
                for index in range(0, len(boxes) - 1, 2):
                    (x0, y0), (x1, y1) = boxes[index], boxes[index + 1]
                    regions.append((words[1], float(x0) / units, float(y0) / units, float(x1) / units, float(y1) / units))
            pending = ""
if die is None or not components:
    raise SystemExit("%s: no die area or components" % args.def_file)


def place_box(master, x, y, orient, local=None):
    width, height = master["size"]
    if local is None:
        local = (0.0, 0.0, width, height)
    else:
        ox, oy = master["origin"]
        local = (local[0] + ox, local[1] + oy, local[2] + ox, local[3] + oy)
    transform = {
        "N": lambda px, py: (px, py),
        "S": lambda px, py: (width - px, height - py),
        "FN": lambda px, py: (width - px, py),
        "FS": lambda px, py: (px, height - py),
        "W": lambda px, py: (height - py, px),
        "E": lambda px, py: (py, width - px),
        "FW": lambda px, py: (py, px),
        "FE": lambda px, py: (height - py, width - px),
    }[orient]
    ax, ay = transform(local[0], local[1])
    bx, by = transform(local[2], local[3])
    return (x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by))


# classes of the placed cells
cell_class = {}
placed = {}
macros = []
blocks = []
trunk_cells = []
clock_mux = None
for name, master_name, x, y, orient in components:
    master = masters.get(master_name)
    if master is None:
        raise SystemExit("no LEF view of %s (%s)" % (master_name, name))
    box = place_box(master, x, y, orient)
    placed[name] = (master_name, box)
    if master["block"]:
        if any(kind[0] == master_name for kind in MACRO_KINDS):
            macros.append((name, master_name, box))
        else:
            blocks.append((name, master_name, box, x, y, orient))
        continue
    if SKIP_MASTER.match(master_name) or SKIP_NAME.match(name):
        continue
    level = first_level(name)
    if name == "u_core_clock_mux.u_mux":
        clock_mux = (name, box)
        cell_class[name] = "clock"
    elif level is not None:
        cell_class[name] = UNIT_OF_LEVEL.get(level, level)
    elif re.match(r"^trunk_\d+$", name):
        trunk_cells.append((name, box))
        cell_class[name] = "trunk"
    elif CLOCK_NAME.match(name):
        cell_class[name] = "clock"
    elif REPAIR_NAME.search(name):
        cell_class[name] = "repair"
    elif PORT_NAME.search(name):
        cell_class[name] = "ports"
    elif re.match(r"^_\d+_$", name):
        cell_class[name] = None
    else:
        cell_class[name] = "other"

# unnamed gates take the unit of the named cells they connect to, nearest first. Repair
# buffers pass the unit on but keep their own shade. Scan and clock pins are left out
# because the scan chain runs across units.
unit_names = set(name for name in UNIT_OF_LEVEL.values()) | set(
    value for value in cell_class.values() if value not in (None, "ports", "other", "repair", "clock", "trunk"))
relays = set(name for name, value in cell_class.items() if value is None or value == "repair")
cell_nets = collections.defaultdict(list)
net_members = {}
for net, (connections, is_clock) in net_cells.items():
    if is_clock:
        continue
    members = [cell for cell, pin in connections if cell != "PIN" and pin not in ("SI", "SE", "CLK") and cell in cell_class]
    if len(members) < 2 or len(members) > 32:
        continue
    net_members[net] = members
    for cell in members:
        if cell in relays:
            cell_nets[cell].append(net)
unit_of = {name: value for name, value in cell_class.items() if value in unit_names}
frontier = sorted(relays)
while frontier:
    found = {}
    for cell in frontier:
        votes = collections.Counter()
        for net in cell_nets[cell]:
            for member in net_members[net]:
                if member in unit_of:
                    votes[unit_of[member]] += 1
        if votes:
            found[cell] = sorted(votes.items(), key=lambda item: (-item[1], item[0]))[0][0]
    if not found:
        break
    unit_of.update(found)
    frontier = sorted(cell for cell in frontier if cell not in found)
unnamed = [name for name, value in cell_class.items() if value is None]
for name in unnamed:
    cell_class[name] = unit_of.get(name, "other")

# units missing from the table keep their own entry only above 1% of the cells
counts = collections.Counter(cell_class.values())
total = sum(counts.values())
for name, value in cell_class.items():
    if value in unit_names and value not in UNIT_OF_LEVEL.values() and counts[value] < 0.01 * total:
        cell_class[name] = "other"
counts = collections.Counter(cell_class.values())
inferred = collections.Counter(cell_class[name] for name in unnamed)
print("unnamed gates by inferred unit: " + ", ".join("%s %d" % item for item in sorted(inferred.items())))
legend_units = []
for label in [label for level, label in UNITS] + sorted(value for value in counts if value in unit_names):
    if counts[label] and label not in legend_units:
        legend_units.append(label)
shade = {}
for index, label in enumerate(legend_units):
    shade[label] = UNIT_COLOURS[index % len(UNIT_COLOURS)]
for key, (label, colour) in CLASS_STYLE.items():
    shade[key] = colour

# clock trunk nets, driven by a trunk buffer or by the clk_core mux
drivers = set(name for name, box in trunk_cells)
if clock_mux:
    drivers.add(clock_mux[0])
trunk_nets = []
for net, (connections, is_clock) in net_cells.items():
    for cell, pin in connections:
        if cell in drivers and pin in masters[placed[cell][0]]["outputs"]:
            trunk_nets.append(net)
            break
trunk_set = set(trunk_nets)

# second pass for the routes of the trunk nets only
segments = []
if trunk_set:
    with open(args.def_file) as text:
        inside = False
        wanted = False
        for line in text:
            if not inside:
                inside = line.startswith("NETS ")
                continue
            if line.startswith("END NETS"):
                break
            if line.startswith("    - "):
                wanted = line.split(None, 2)[1] in trunk_set
                body = line[line.find(" + "):] if " + " in line else ""
            else:
                body = line
            if not wanted:
                continue
            body = re.sub(r"RECT \([^)]*\)|VIRTUAL \([^)]*\)", "", body)
            for part in re.split(r"\bNEW\b|\+ ROUTED|\+ FIXED|\+ COVER|\+ NOSHIELD", body):
                points = POINT.findall(part)
                if len(points) < 2:
                    continue
                previous = None
                for x, y in points:
                    px = previous[0] if x == "*" else float(x) / units
                    py = previous[1] if y == "*" else float(y) / units
                    if previous is not None:
                        segments.append((previous, (px, py)))
                    previous = (px, py)

# legend entries
entries = [(label, "cells", shade[label]) for label in legend_units]
for key in ("ports", "other", "repair", "clock"):
    if counts[key]:
        entries.append((CLASS_STYLE[key][0], "cells", CLASS_STYLE[key][1]))
if macros:
    entries.append(("memory macro", "macro", None))
if blocks:
    entries.append(("hardened lane" if all(block[1] == "ids_lane" for block in blocks) else "hardened block", "block", None))
if segments or trunk_cells:
    entries.append(("clk_core trunk and mux", "trunk", None))
if any(masters[block[1]]["pins"].get("clk_core") for block in blocks) or any(pin[0] == "clk_core" for pin in pins):
    entries.append(("clk_core pin", "clock pin", None))
if pins:
    entries.append(("port pins", "pin", None))

# picture geometry: the die at a fixed scale, the legend beside a tall die or under a wide one
die_width = die[2] - die[0]
die_height = die[3] - die[1]
legend_right = die_width < 1.5 * die_height
margin_px = 34
text_px = 13 if args.width >= 1000 else 10
entry_px = [int(text_px * sum(ADVANCE.get(character, 0.95) for character in label) + 2.2 * text_px + 24) for label, style, colour in entries]
legend_column_px = max(entry_px)
if legend_right:
    scale = die_width / (args.width - 2 * margin_px - legend_column_px)
else:
    scale = die_width / (args.width - 2 * margin_px)
margin = margin_px * scale


def text_size(pixels):
    return pixels * scale


view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", "2")
view.set_config("apply-text-trans", "true")
view.set_config("text-lazy-rendering", "false")
view.set_config("drawing-workers", "1")
index = view.create_layout(False)
layout = view.cellview(index).layout()
layout.dbu = 0.001
top = layout.create_cell(design or "design")
layers = []


def new_layer(fill, frame=None, dither=0, width=1, line_style=-1):
    number = len(layers) + 1
    layer = layout.layer(number, 0)
    properties = lay.LayerPropertiesNode()
    properties.source = "%d/0@%d" % (number, index + 1)
    properties.fill_color = fill if fill is not None else 0
    properties.frame_color = frame if frame is not None else (fill or 0)
    properties.dither_pattern = dither if fill is not None else 1
    properties.width = width
    if line_style >= 0:
        properties.line_style = line_style
    layers.append(properties)
    return layer


def dbox(box):
    return db.DBox(box[0], box[1], box[2], box[3])


def put_text(layer, string, x, y, pixels, rotate=False, halign=db.DText.HAlignCenter, valign=db.DText.VAlignCenter):
    label = db.DText(string, db.DTrans(1 if rotate else 0, False, x, y), text_size(pixels), -1)
    label.halign = halign
    label.valign = valign
    top.shapes(layer).insert(label)


def text_extent(string, pixels):
    return pixels * scale * sum(ADVANCE.get(character, 0.95) for character in string), 1.2 * pixels * scale


def put_label(string, x, y, pixels, halign=db.DText.HAlignCenter):
    text_width, text_height = text_extent(string, pixels)
    pad = 3 * scale
    left = x - text_width / 2 if halign == db.DText.HAlignCenter else x
    top.shapes(backing_layer).insert(db.DBox(left - pad, y - text_height / 2 - pad, left + text_width + pad, y + text_height / 2 + pad))
    put_text(text_layer, string, x, y, pixels, halign=halign)


# cells by class, then the overlays, each layer drawn over the ones before
cell_layers = {}
for label in legend_units + ["other", "ports", "repair", "clock"]:
    cell_layers[label] = new_layer(shade[label])
for name, value in cell_class.items():
    if value == "trunk":
        continue
    top.shapes(cell_layers[value]).insert(dbox(placed[name][1]))

region_layer = new_layer(None, 0x505050, width=1, line_style=2)
block_layer = new_layer(0xfafafa, OUTLINE, width=2)
macro_layer = new_layer(MACRO_FILL, OUTLINE, width=2)
die_layer = new_layer(None, OUTLINE, width=1)
trunk_layer = new_layer(TRUNK_COLOUR, TRUNK_COLOUR)
trunk_cell_layer = new_layer(TRUNK_COLOUR, 0x000000, width=1)
pin_layer = new_layer(PIN_COLOUR, PIN_COLOUR)
clock_pin_layer = new_layer(TRUNK_COLOUR, 0x000000, width=1)
backing_layer = new_layer(0xffffff, 0x808080, width=1)
# a frame width of 0 keeps the text origin marks out of the picture
text_layer = new_layer(TEXT, TEXT, width=0)
swatch_layer = {}

top.shapes(die_layer).insert(dbox(die))
for name, x0, y0, x1, y1 in regions:
    top.shapes(region_layer).insert(db.DBox(x0, y0, x1, y1))
    put_text(text_layer, name.replace("_", " "), x0 + 4 * scale, y1 - 4 * scale, text_px - 2, halign=db.DText.HAlignLeft, valign=db.DText.VAlignTop)

# hardened blocks, labelled by their generate index
for name, master_name, box, x, y, orient in sorted(blocks, key=lambda block: (block[2][0], block[2][1])):
    top.shapes(block_layer).insert(dbox(box))
    number = re.search(r"\[(\d+)\]", name.replace("\\", ""))
    label = "lane %s" % number.group(1) if number and master_name == "ids_lane" else master_name
    pixels = 2 * text_px
    while pixels > text_px and text_extent(label, pixels)[0] > 0.8 * (box[2] - box[0]):
        pixels -= 1
    put_text(text_layer, label, (box[0] + box[2]) / 2, (box[1] + box[3]) / 2, pixels)
    pin = masters[master_name]["pins"].get("clk_core")
    if pin:
        pin_box = place_box(masters[master_name], x, y, orient, pin[1])
        marker = 3.5 * scale
        cx, cy = (pin_box[0] + pin_box[2]) / 2, (pin_box[1] + pin_box[3]) / 2
        top.shapes(clock_pin_layer).insert(db.DBox(cx - marker, cy - marker, cx + marker, cy + marker))

# macros, named inside when the label fits across or along them, else once for a row or column
kinds = []
for name, master_name, box in macros:
    kind = macro_kind(name, master_name)
    kinds.append((kind, box))
    top.shapes(macro_layer).insert(dbox(box))
unlabelled = collections.defaultdict(list)
label_places = []
for kind, box in kinds:
    width, height = box[2] - box[0], box[3] - box[1]
    cx, cy = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
    for rotate, pixels in [(False, size) for size in range(text_px, text_px - 3, -1)] + [(True, size) for size in range(text_px, text_px - 3, -1)]:
        text_width, text_height = text_extent(kind, pixels)
        across, along = (height, width) if rotate else (width, height)
        if text_width < 0.92 * across and text_height < 0.9 * along:
            put_text(text_layer, kind, cx, cy, pixels, rotate=rotate)
            break
    else:
        unlabelled[kind].append(box)
for kind, boxes in sorted(unlabelled.items()):
    clusters = []
    for box in sorted(boxes):
        reach = 2 * max(box[2] - box[0], box[3] - box[1])
        for cluster in clusters:
            if box[0] - cluster[2] < reach and cluster[0] - box[2] < reach and box[1] - cluster[3] < reach and cluster[1] - box[3] < reach:
                cluster[0:4] = [min(cluster[0], box[0]), min(cluster[1], box[1]), max(cluster[2], box[2]), max(cluster[3], box[3])]
                cluster[4] += 1
                break
        else:
            clusters.append(list(box) + [1])
    for x0, y0, x1, y1, count in clusters:
        label = kind if count == 1 else "%s (%d)" % (kind, count)
        text_width, text_height = text_extent(label, text_px)
        pad = 6 * scale
        below = y0 - 0.5 * text_height - pad
        above = y1 + 0.5 * text_height + pad
        candidates = [((x0 + x1) / 2, below if below - text_height > die[1] else above),
                      (x0 - text_width / 2 - pad, (y0 + y1) / 2),
                      (x1 + text_width / 2 + pad, (y0 + y1) / 2)]
        candidates += [((x0 + x1) / 2, below - step * (text_height + pad)) for step in range(1, 6)]
        for cx, cy in candidates:
            cx = min(max(cx, die[0] + text_width / 2 + pad), die[2] - text_width / 2 - pad)
            area = (cx - text_width / 2, cy - text_height / 2, cx + text_width / 2, cy + text_height / 2)
            if not any(area[0] < other[2] + pad and other[0] < area[2] + pad and area[1] < other[3] + pad and other[1] < area[3] + pad
                       for other in label_places + [box for kind_of_box, box in kinds]):
                break
        label_places.append(area)
        put_label(label, cx, cy, text_px)

# clock trunk over everything else, drawn a few pixels wide
half = 1.2 * scale
for (x0, y0), (x1, y1) in segments:
    top.shapes(trunk_layer).insert(db.DBox(min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half))
for name, box in trunk_cells:
    cx, cy = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
    marker = 3 * scale
    top.shapes(trunk_cell_layer).insert(db.DBox(cx - marker, cy - marker, cx + marker, cy + marker))
if clock_mux:
    box = clock_mux[1]
    cx, cy = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
    marker = 5 * scale
    top.shapes(trunk_cell_layer).insert(db.DBox(cx - marker, cy - marker, cx + marker, cy + marker))
    put_label("clk_core mux", cx + 10 * scale, cy + 12 * scale, text_px - 1, halign=db.DText.HAlignLeft)

# ports on the die edge, enlarged to be seen
for name, x, y in pins:
    marker = 1.5 * scale
    layer = clock_pin_layer if name == "clk_core" and not blocks else pin_layer
    if layer is clock_pin_layer:
        marker = 3.5 * scale
        put_text(text_layer, "clk_core", x + 7 * scale, y + 7 * scale, text_px - 1, halign=db.DText.HAlignLeft, valign=db.DText.VAlignBottom)
    top.shapes(layer).insert(db.DBox(x - marker, y - marker, x + marker, y + marker))

# interfaces named beside the edge where eight or more of their pins sit
groups = collections.defaultdict(list)
bused = set(re.split(r"[_\[]", name)[0] for name, x, y in pins if "[" in name)
for name, x, y in pins:
    interface = re.split(r"[_\[]", name)[0]
    if interface not in bused:
        continue
    if abs(x - die[0]) < 1:
        groups[("west", interface)].append(y)
    elif abs(x - die[2]) < 1:
        groups[("east", interface)].append(y)
    elif abs(y - die[1]) < 1:
        groups[("south", interface)].append(x)
    elif abs(y - die[3]) < 1:
        groups[("north", interface)].append(x)
taken = collections.defaultdict(list)
gap = 6 * scale
for (side, interface), places in sorted(groups.items(), key=lambda item: (item[0][0], sorted(item[1])[len(item[1]) // 2])):
    if len(places) < 8:
        continue
    middle = sorted(places)[len(places) // 2]
    extent = text_extent(interface, text_px - 1)[0]
    if any(abs(middle - other) < (extent + other_extent) / 2 + gap for other, other_extent in taken[side]):
        continue
    taken[side].append((middle, extent))
    offset = 10 * scale
    if side == "south":
        put_text(text_layer, interface, middle, die[1] - offset, text_px - 1, valign=db.DText.VAlignTop)
    elif side == "north":
        put_text(text_layer, interface, middle, die[3] + offset, text_px - 1, valign=db.DText.VAlignBottom)
    elif side == "west":
        put_text(text_layer, interface, die[0] - offset, middle, text_px - 1, rotate=True, valign=db.DText.VAlignBottom)
    else:
        put_text(text_layer, interface, die[2] + offset, middle, text_px - 1, rotate=True, valign=db.DText.VAlignTop)

# legend, in as many columns as the width takes
row_px = text_px + 8
swatch = text_px * scale
if legend_right:
    rows = len(entries)
    legend_x = die[2] + margin
    legend_y = die[3]
else:
    for columns in range(len(entries), 0, -1):
        rows = (len(entries) + columns - 1) // columns
        if sum(max(entry_px[start:start + rows]) for start in range(0, len(entries), rows)) <= args.width - 2 * margin_px:
            break
    legend_x = die[0]
    legend_y = die[1] - margin - text_px * scale
column_x = legend_x
for number, (label, style, colour) in enumerate(entries):
    column, row = divmod(number, rows)
    if row == 0 and number:
        column_x += max(entry_px[number - rows:number]) * scale
    x = column_x
    y = legend_y - row * row_px * scale
    box = db.DBox(x, y - swatch, x + swatch * 1.6, y)
    if style == "cells":
        if colour not in swatch_layer:
            swatch_layer[colour] = new_layer(colour, colour)
        top.shapes(swatch_layer[colour]).insert(box)
    elif style == "macro":
        top.shapes(macro_layer).insert(box)
    elif style == "block":
        top.shapes(block_layer).insert(box)
    elif style == "trunk":
        cy = y - swatch / 2
        top.shapes(trunk_layer).insert(db.DBox(x, cy - half, x + swatch * 1.6, cy + half))
        top.shapes(trunk_cell_layer).insert(db.DBox(x + 0.8 * swatch - 3 * scale, cy - 3 * scale, x + 0.8 * swatch + 3 * scale, cy + 3 * scale))
    elif style == "clock pin":
        cx, cy = x + 0.8 * swatch, y - swatch / 2
        top.shapes(clock_pin_layer).insert(db.DBox(cx - 3.5 * scale, cy - 3.5 * scale, cx + 3.5 * scale, cy + 3.5 * scale))
    elif style == "pin":
        cx, cy = x + 0.8 * swatch, y - swatch / 2
        top.shapes(pin_layer).insert(db.DBox(cx - 1.5 * scale, cy - 1.5 * scale, cx + 1.5 * scale, cy + 1.5 * scale))
    put_text(text_layer, label, x + swatch * 2.2, y - swatch / 2, text_px, halign=db.DText.HAlignLeft)
caption = args.caption or "%s, %s, drawn by scripts/%s" % (design, os.path.basename(args.def_file), os.path.basename(__file__))
caption_y = legend_y - (rows * row_px + 6) * scale
put_text(text_layer, caption, legend_x, caption_y, text_px - 1, halign=db.DText.HAlignLeft, valign=db.DText.VAlignTop)

for properties in layers:
    view.insert_layer(view.end_layers(), properties)
view.select_cell(top.cell_index(), index)
view.max_hier_levels = 1

# picture frame around the die, the legend and the caption
x0 = die[0] - margin
x1 = die[2] + margin + (legend_column_px * scale if legend_right else 0)
y1 = die[3] + margin
y0 = min(die[1] - margin, caption_y - (text_px + margin_px) * scale)
height_px = int(round((y1 - y0) / scale))
view.save_image_with_options(args.out, args.width, height_px, 0, 1, 0, db.DBox(x0, y0, x1, y1), False)
print("%s: %d x %d px, %.3f um a pixel, %d cells in %d classes, %d macros, %d trunk segments" % (
    args.out, args.width, height_px, scale, len(cell_class), len(legend_units) + 4, len(macros), len(segments)))
