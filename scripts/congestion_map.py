import csv
import os
import re
import subprocess
import sys

import klayout.db as db
import klayout.lay as lay
import numpy

database = sys.argv[1]
png_file = sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 900

if not os.path.isfile(database):
    sys.exit(f"congestion map: no database at {database}")

# heat maps from the stored global route
# The Routing heat map is populated only in a GUI session, so openroad runs with -gui on Qt's
# offscreen platform, which needs no display.
prefix = os.path.splitext(os.path.abspath(png_file))[0]
folder, stem = os.path.split(prefix)
dumps = re.compile(re.escape(stem) + r"_(All|M\d+|outlines)\.csv$")
for name in os.listdir(folder):
    if dumps.match(name):
        os.remove(os.path.join(folder, name))

script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "congestion_map.tcl")
environment = dict(os.environ, QT_QPA_PLATFORM="offscreen",
                   CONGESTION_DB=os.path.abspath(database), CONGESTION_PREFIX=prefix)
log_file = prefix + ".log"
with open(log_file, "w") as log:
    result = subprocess.run(["openroad", "-gui", "-exit", "-no_settings", "-no_splash", "-threads", "4", script],
                            env=environment, stdout=log, stderr=subprocess.STDOUT, timeout=600)

def stop(message):
    with open(log_file) as log:
        sys.stderr.write("".join(line for line in log if "congestion map" in line or "ERROR" in line))
    sys.exit(f"congestion map: {message}, see {log_file}")

# A Tcl exit with a code does not reach the shell from a GUI session, so the dumps are checked too.
if result.returncode != 0:
    stop(f"openroad stopped with {result.returncode}")

# tiles, outlines and per-layer figures
def read_tiles(name):
    path = f"{prefix}_{name}.csv"
    if not os.path.isfile(path):
        return None
    tiles = numpy.loadtxt(path, delimiter=",", skiprows=1, ndmin=2)
    return tiles if tiles.shape[0] > 0 and tiles.shape[1] == 5 else None

tiles = read_tiles("All")
if tiles is None or tiles[:, 4].max() <= 0.0:
    stop(f"{prefix}_All.csv holds no congestion data")

with open(prefix + "_outlines.csv") as channel:
    outlines = list(csv.DictReader(channel))
die = [row for row in outlines if row["kind"] == "die"][0]
die_box = [float(die[key]) for key in ("x0", "y0", "x1", "y1")]
macros = [[float(row[key]) for key in ("x0", "y0", "x1", "y1")] for row in outlines if row["kind"] == "macro"]

def inside_macros(layer_tiles):
    centre_x = (layer_tiles[:, 0] + layer_tiles[:, 2]) / 2
    centre_y = (layer_tiles[:, 1] + layer_tiles[:, 3]) / 2
    covered = numpy.zeros(len(layer_tiles), dtype=bool)
    for x0, y0, x1, y1 in macros:
        covered |= (centre_x > x0) & (centre_x < x1) & (centre_y > y0) & (centre_y < y1)
    return covered

summary = []
levels = sorted(int(match.group(1)[1:]) for match in map(dumps.match, os.listdir(folder))
                if match and match.group(1).startswith("M"))
for name in ["All"] + [f"M{level}" for level in levels]:
    layer_tiles = read_tiles(name)
    if layer_tiles is None:
        continue
    values = layer_tiles[:, 4]
    open_area = values[~inside_macros(layer_tiles)]
    summary.append((name, values.max(), values.mean(), (values >= 100.0).mean() * 100,
                    open_area.max(), numpy.percentile(open_area, 99), (open_area >= 100.0).mean() * 100))

print(f"{'layer':6} {'peak %':>7} {'mean %':>7} {'full %':>7} {'open peak %':>12} {'open p99 %':>11} {'open full %':>12}")
for name, peak, mean, full, open_peak, open_p99, open_full in summary:
    print(f"{name:6} {peak:7.1f} {mean:7.1f} {full:7.1f} {open_peak:12.1f} {open_p99:11.1f} {open_full:12.1f}")

# layout of coloured tiles
# Ten bands of 10% each, blue to red, and full tiles (100%) in dark red.
colours = [0x313695, 0x4575b4, 0x74add1, 0xabd9e9, 0xe0f3f8, 0xfee090, 0xfdae61, 0xf46d43, 0xd73027, 0xa50026, 0x4d0013]
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("congestion")
bands = [layout.layer(band + 1, 0) for band in range(len(colours))]
outline_layer = layout.layer(100, 0)
text_layer = layout.layer(101, 0)

regions = [db.Region() for band in colours]
for x0, y0, x1, y1, value in tiles:
    band = len(colours) - 1 if value >= 100.0 else min(int(value // 10), len(colours) - 2)
    regions[band].insert(db.DBox(x0, y0, x1, y1).to_itype(layout.dbu))
for band, region in enumerate(regions):
    top.shapes(bands[band]).insert(region.merged())

def frame(box, thickness):
    x0, y0, x1, y1 = box
    for edge in ([x0, y0, x1, y0 + thickness], [x0, y1 - thickness, x1, y1],
                 [x0, y0, x0 + thickness, y1], [x1 - thickness, y0, x1, y1]):
        top.shapes(outline_layer).insert(db.DBox(*edge))

die_width = die_box[2] - die_box[0]
die_height = die_box[3] - die_box[1]
line = die_width / 400
frame(die_box, 2 * line)
for macro in macros:
    frame(macro, line)

# colour scale and figures
scale_x = die_box[2] + die_width * 0.05
step = die_height / (len(colours) + 11)
labels = [f"{10 * band}-{10 * band + 10}%" for band in range(len(colours) - 1)] + ["100%"]
for band, label in enumerate(labels):
    y = die_box[1] + band * step
    top.shapes(bands[band]).insert(db.DBox(scale_x, y, scale_x + step, y + step * 0.9))
    top.shapes(text_layer).insert(db.DText(label, scale_x + step * 1.3, y + step * 0.3))
y = die_box[1] + (len(colours) + 1) * step
for name, peak, mean, full, open_peak, open_p99, open_full in reversed(summary):
    top.shapes(text_layer).insert(db.DText(f"{name:4} {mean:4.0f}% {full:6.0f}% / {open_full:.0f}%", scale_x, y))
    y += step * 0.9
top.shapes(text_layer).insert(db.DText("mean, full GCells (all / open)", scale_x, y))
top.shapes(text_layer).insert(db.DText("usage / capacity per GCell", scale_x, y + step * 1.2))
top.shapes(text_layer).insert(db.DText(os.path.basename(database), die_box[0], die_box[3] + step * 0.4))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-color", "#000000")
view.set_config("default-text-size", "0")
view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell_name = "congestion"
view.add_missing_layers()
for node in view.each_layer():
    number = node.source_layer
    node.width = 0
    node.dither_pattern = 0
    if number == 100:
        node.fill_color = node.frame_color = 0x000000
    elif number == 101:
        node.frame_color = 0x000000
    else:
        node.fill_color = node.frame_color = colours[number - 1]
view.max_hier()
view.zoom_box(db.DBox(die_box[0] - die_width * 0.01, die_box[1] - die_height * 0.03,
                      die_box[2] + die_width * 0.52, die_box[3] + die_height * 0.08))

height = int(width * (die_height * 1.11) / (die_width * 1.53))
view.save_image(png_file, width, height)
print(f"congestion map: {png_file}")
