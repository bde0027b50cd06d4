import collections
import glob
import os
import re
import struct
import sys
import zlib

import klayout.db as db
import klayout.lay as lay

def_file = sys.argv[1]
png_file = sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 900
label = sys.argv[4] if len(sys.argv) > 4 else os.path.basename(def_file)

if not os.path.isfile(def_file):
    sys.exit(f"layout picture: no DEF at {def_file}")
if "FLOW_HOME" not in os.environ:
    sys.exit("layout picture: FLOW_HOME is not set, so the kit's LEFs cannot be found")

# cell sizes and classes from the kit's LEFs
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
lefs = sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_220121a.lef")))
lefs += [os.path.join(platform, name + ".lef")
         for name in ("fakeram_256x64", "fakeram7_2048x39", "fakeram7_256x256", "fakeregfile_64x64")]
masters = {}
for lef in lefs:
    with open(lef) as text:
        name = None
        for line in text:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                kind = ""
            elif name and words[0] == "CLASS":
                kind = " ".join(words[1:])
            elif name and words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif name and words[0] == "END" and words[1:] == [name]:
                masters[name] = (kind, *size)
                name = None

# units by instance name
units = [
    ("u_front", r"u_front", 0x4e79a7),
    ("u_chain*", r"u_chain\d+", 0xf28e2b),
    ("u_history*", r"u_history\d+", 0xe15759),
    ("u_coder", r"u_coder", 0x76b7b2),
    ("u_probs*", r"u_probs\d+", 0x59a14f),
    ("u_literal*", r"u_literal\d+", 0xedc948),
    ("u_output_fifo", r"u_output_fifo", 0xb6992d),
    ("u_packer", r"u_packer", 0xff9da7),
    ("u_apb", r"u_apb", 0x9c755f),
    ("u_mbist", r"u_mbist", 0xb07aa1),
    ("u_test_clocks", r"u_test_clocks", 0xe7298a),
    ("spare cells", r"spare", 0x000000),
    ("rest, clock tree", r"u_\w+", 0xcfcfcf),
]
rest = len(units) - 1
spare = rest - 1
unit_pattern = re.compile("^(?:" + "|".join(f"({pattern})" for name, pattern, colour in units) + r")\.")
clock_tree = re.compile(r"clkbuf|clkload|clock_balance|delaybuf")

def unit_of(name):
    if clock_tree.match(name):
        return rest
    if name.startswith("spare_"):
        return spare
    match = unit_pattern.match(name)
    return match.lastindex - 1 if match else None

# DEF sections
scale = 1000.0
die = None
cells = {}
macros = []
keep_out = []
straps = []
nets = []
pins = None
section = None
statement = []

def points(words):
    x = y = None
    result = []
    for index, word in enumerate(words):
        if word == "(":
            x = words[index + 1] if words[index + 1] != "*" else x
            y = words[index + 2] if words[index + 2] != "*" else y
            result.append((float(x) / scale, float(y) / scale))
    return result

def read_component(words):
    name, master = words[1], words[2]
    if master not in masters:
        sys.exit(f"layout picture: no LEF size for {master}")
    if "PLACED" in words:
        at = words.index("PLACED")
    elif "FIXED" in words:
        at = words.index("FIXED")
    else:
        return
    kind, size_x, size_y = masters[master]
    x, y = float(words[at + 2]) / scale, float(words[at + 3]) / scale
    if words[at + 5] in ("E", "W", "FE", "FW"):
        size_x, size_y = size_y, size_x
    box = (x, y, x + size_x, y + size_y)
    if kind == "BLOCK":
        macros.append((name, box))
    elif not kind.startswith(("CORE SPACER", "CORE WELLTAP", "ENDCAP")):
        cells[name] = box

def read_special(words):
    for index, word in enumerate(words):
        if word in ("ROUTED", "FIXED", "COVER", "NEW") and words[index + 1] in ("M8", "M9"):
            end = index + 3
            while end < len(words) and words[end] not in ("NEW", ";"):
                end += 1
            path = points(words[index + 3:end])
            if float(words[index + 2]) > 0 and len(path) > 1:
                straps.append((words[1], path))

with open(def_file) as text:
    for line in text:
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] == "UNITS":
                scale = float(words[3])
            elif words[0] == "DIEAREA":
                corners = points(words)
                die = (min(x for x, y in corners), min(y for x, y in corners),
                       max(x for x, y in corners), max(y for x, y in corners))
            elif words[0] in ("COMPONENTS", "BLOCKAGES", "SPECIALNETS", "NETS"):
                section = words[0]
            continue
        if words[0] == "END" and words[1:] == [section]:
            section = None
            continue

        # a net lists its pins ahead of its first option, so its wiring is skipped
        if section == "NETS":
            if words[0] == "-":
                pins = []
            if pins is None:
                continue
            for index, word in enumerate(words):
                if word in ("+", ";"):
                    nets.append([pin for pin in pins if pin != "PIN"])
                    pins = None
                    break
                if word == "(":
                    pins.append(words[index + 1])
            continue

        statement += words
        if statement[-1] != ";":
            continue
        if statement[0] == "-":
            if section == "COMPONENTS":
                read_component(statement)
            elif section == "SPECIALNETS":
                read_special(statement)
            elif section == "BLOCKAGES" and statement[1:3] == ["LAYER", "M1"]:
                corners = points(statement)
                keep_out.append((*corners[0], *corners[1]))
        statement = []

if die is None:
    sys.exit(f"layout picture: no DIEAREA in {def_file}")
if not cells or not macros:
    sys.exit(f"layout picture: no placed cells or macros in {def_file}")
if not keep_out:
    sys.exit(f"layout picture: no M1 blockage for the keep-out in {def_file}")
if not straps:
    sys.exit(f"layout picture: no M8 or M9 straps in {def_file}")

# units of unnamed cells
# Synthesis names most gates _N_ and repair names its buffers by kind, so a cell without a unit in
# its name takes the unit that most cells on its nets have, over a few rounds. Nets of more than
# 32 pins (clocks, resets, enables) are left out of the vote, and the clock tree belongs to no unit.
cell_unit = {name: unit_of(name) for name in cells}
neighbours = collections.defaultdict(list)
for members in nets:
    placed = [member for member in members if member in cells]
    if len(placed) > 32:
        continue
    for member in placed:
        neighbours[member].extend(other for other in placed if other != member)
rounds = 0
while rounds < 12:
    votes = {}
    for name, unit in cell_unit.items():
        if unit is None:
            known = collections.Counter(cell_unit[other] for other in neighbours[name]
                                        if cell_unit[other] is not None)
            if known:
                votes[name] = known.most_common(1)[0][0]
    if not votes:
        break
    cell_unit.update(votes)
    rounds += 1
named = sum(1 for name in cells if unit_of(name) is not None)
voted = sum(1 for unit in cell_unit.values() if unit is not None) - named
print(f"layout picture: {len(cells)} cells, {named} by name, {voted} by their nets in {rounds} rounds, "
      f"{len(cells) - named - voted} unconnected; {len(macros)} macros, {len(straps)} straps")

# layers in drawing order
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("lze")
unit_layers = [layout.layer(index + 1, 0) for index in range(len(units))]
macro_layer = layout.layer(20, 0)
macro_frame_layer = layout.layer(21, 0)
vdd_layer = layout.layer(30, 0)
vss_layer = layout.layer(31, 0)
keep_out_layer = layout.layer(40, 0)
die_layer = layout.layer(50, 0)
label_layer = layout.layer(55, 0)
text_layer = layout.layer(60, 0)

# standard cells by unit
# Cells are a pixel or less at this scale, so each is grown to join its neighbours.
regions = [db.Region() for layer in unit_layers]
for name, box in cells.items():
    unit = cell_unit[name]
    regions[rest if unit is None else unit].insert(db.DBox(*box).to_itype(layout.dbu))
for layer, region in zip(unit_layers, regions):
    top.shapes(layer).insert(region.sized(int(0.35 / layout.dbu), int(0.2 / layout.dbu)).merged())

# picture frame, with the legend east of the die
die_width = die[2] - die[0]
die_height = die[3] - die[1]
legend_x = die[2] + die_width * 0.03
row = die_height / 19
margin = die_width * 0.01
picture = db.DBox(die[0] - margin, die[1] - margin, legend_x + die_width * 0.23, die[3] + row * 1.2)
pixel = picture.width() / width
line = die_width / 700

def frame(layer, box, thickness):
    x0, y0, x1, y1 = box
    for edge in ((x0, y0, x1, y0 + thickness), (x0, y1 - thickness, x1, y1),
                 (x0, y0, x0 + thickness, y1), (x1 - thickness, y0, x1, y1)):
        top.shapes(layer).insert(db.DBox(*edge))

def hatch(layer, box, pitch):
    x0, y0, x1, y1 = box
    stripes = db.Region()
    offset = -(y1 - y0)
    while offset < x1 - x0:
        xa = x0 + offset
        stripes.insert(db.DPolygon([db.DPoint(xa, y0), db.DPoint(xa + pitch / 5, y0),
                                    db.DPoint(xa + pitch / 5 + y1 - y0, y1), db.DPoint(xa + y1 - y0, y1)])
                       .to_itype(layout.dbu))
        offset += pitch
    top.shapes(layer).insert(stripes & db.Region(db.DBox(*box).to_itype(layout.dbu)))
    frame(layer, box, line * 1.5)

# Font 0 is the view's fixed bitmap font, and font 3 a scalable one that can turn.
def text(string, x, y, size=0, font=0, vertical=False, centred=False):
    rotation = db.DTrans.R90 if vertical else db.DTrans.R0
    shape = db.DText(string, db.DTrans(rotation, x, y), size, font)
    if centred:
        shape.halign = db.DText.HAlignCenter
        shape.valign = db.DText.VAlignCenter
    top.shapes(text_layer).insert(shape)

# macros, named by their wrapper
# A vertical name moves off a vertical strap that would run through it, and every name hides the
# straps under it.
columns = [path[0][0] for net, path in straps if path[0][0] == path[-1][0]]
for name, box in macros:
    top.shapes(macro_layer).insert(db.DBox(*box))
    frame(macro_frame_layer, box, line)
    x0, y0, x1, y1 = box
    wrapper = name.split(".")[0]
    vertical = y1 - y0 > x1 - x0
    size = min(3.2, (max(y1 - y0, x1 - x0) - 2) / (0.8 * len(wrapper)))
    x = (x0 + x1) / 2
    if vertical:
        places = [x + step * size / 2 for step in (0, -1, 1, -2, 2)]
        places = [place for place in places if x0 + 0.6 * size <= place <= x1 - 0.6 * size] or [x]
        x = max(places, key=lambda place: min(abs(place - column) for column in columns))
    y = (y0 + y1) / 2
    across = 0.6 * size
    along = min(0.45 * size * len(wrapper), (max(y1 - y0, x1 - x0) - line) / 2)
    if vertical:
        top.shapes(label_layer).insert(db.DBox(x - across, y - along, x + across, y + along))
    else:
        top.shapes(label_layer).insert(db.DBox(x - along, y - across, x + along, y + across))
    text(wrapper, x, y, size, 3, vertical, True)

# M8 and M9 straps, one pixel wide
for net, path in straps:
    layer = vdd_layer if net == "VDD" else vss_layer
    for (xa, ya), (xb, yb) in zip(path, path[1:]):
        top.shapes(layer).insert(db.DBox(min(xa, xb) - pixel / 2, min(ya, yb) - pixel / 2,
                                         max(xa, xb) + pixel / 2, max(ya, yb) + pixel / 2))

for box in keep_out:
    hatch(keep_out_layer, box, 3.0)
frame(die_layer, die, line * 1.5)

# legend
swatch = row * 0.65
entries = [(name, unit_layers[index], "fill") for index, (name, pattern, colour) in enumerate(units)]
entries += [("macro", macro_layer, "fill"), ("VDD, M8 and M9", vdd_layer, "line"),
            ("VSS, M8 and M9", vss_layer, "line"), ("keep-out", keep_out_layer, "hatch")]
y = die[3] - row
for name, layer, style in entries:
    box = (legend_x, y, legend_x + swatch, y + swatch)
    if style == "line":
        top.shapes(layer).insert(db.DBox(legend_x, y + swatch / 2 - pixel,
                                         legend_x + swatch * 1.6, y + swatch / 2 + pixel))
    elif style == "hatch":
        hatch(layer, box, swatch / 3)
    else:
        top.shapes(layer).insert(db.DBox(*box))
        if layer == macro_layer:
            frame(macro_frame_layer, box, line)
    text(name, legend_x + swatch * 2.0, y + swatch * 0.1)
    y -= row
text(f"{label}, die {die_width:g} x {die_height:g} um", die[0], die[3] + row * 0.35)

# render
view = lay.LayoutView()
view.set_config("drawing-workers", "1")
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-color", "#000000")
view.set_config("apply-text-trans", "true")
view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell_name = "lze"
view.add_missing_layers()
colours = {layer: colour for layer, (name, pattern, colour) in zip(unit_layers, units)}
colours.update({macro_layer: 0xd9cba3, macro_frame_layer: 0x6e6450, vdd_layer: 0x99000d, vss_layer: 0xfb6a4a,
                keep_out_layer: 0x000000, die_layer: 0x000000, label_layer: 0xd9cba3, text_layer: 0x000000})
for node in view.each_layer():
    node.width = 0
    node.dither_pattern = 0
    node.fill_color = node.frame_color = colours[layout.find_layer(node.source_layer, node.source_datatype)]
view.max_hier()
view.zoom_box(picture)
view.save_image(png_file, width, int(width * picture.height() / picture.width()))

# a text chunk ahead of the closing one names the generator
with open(png_file, "rb") as image:
    data = image.read()
comment = f"Comment\0made by scripts/layout_picture.py, {label}".encode("latin-1")
chunk = struct.pack(">I", len(comment)) + b"tEXt" + comment + struct.pack(">I", zlib.crc32(b"tEXt" + comment))
closing = data.rindex(b"IEND") - 4
with open(png_file, "wb") as image:
    image.write(data[:closing] + chunk + data[closing:])
print(f"layout picture: {png_file}")
