import os
import re
import resource
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter

try:
    import pya as db
except ImportError:
    import klayout.db as db

started = time.time()
before_file = os.environ["CHECK_BEFORE"]
after_file = os.environ["CHECK_AFTER"]
declared_names = [name for name in re.split(r"[\s,]+", os.environ["CHECK_LAYERS"]) if name]
kit = os.environ["CHECK_KIT"]
threads = int(os.environ.get("CHECK_THREADS", "4"))
tile = float(os.environ.get("CHECK_TILE", "30"))
errors = []

# layer names from the kit
# The layer properties give every drawn layer with its purpose. The technology's LEF/DEF map adds
# the layers that only the streamed block uses, such as the die area and the V0 labels.
numbers_by_name = {}
purposes = {}
for node in ElementTree.parse(os.path.join(kit, "asap7.lyp")).getroot().iter("properties"):
    source = re.match(r"\s*(\d+)/(\d+)", node.findtext("source") or "")
    words = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", node.findtext("name") or "").split()
    if source and words:
        key = (int(source.group(1)), int(source.group(2)))
        numbers_by_name.setdefault(words[0].upper(), set()).add(key[0])
        purposes.setdefault(key, " ".join(words))

technology = ElementTree.parse(os.path.join(kit, "asap7.lyt")).getroot()
stream_map = technology.findtext("reader-options/lefdef/layer-map") or ""
for name, suffix, layer, datatype in re.findall(r"'(\w+)(?:\.(\w+))? : (\d+)/(\d+)'", stream_map):
    key = (int(layer), int(datatype))
    numbers_by_name.setdefault(name.upper(), set()).add(key[0])
    purposes.setdefault(key, name + (" " + suffix.lower() if suffix else ""))

if "M1" not in numbers_by_name or "DIEAREA" not in numbers_by_name:
    raise RuntimeError("no ASAP7 layer names in " + kit)
die_layers = numbers_by_name["DIEAREA"]

declared = set()
for name in declared_names:
    if name.upper() in numbers_by_name:
        declared |= numbers_by_name[name.upper()]
    else:
        errors.append("unknown layer name " + name)
if not declared_names:
    errors.append("no layers declared")


def describe(key):
    text = purposes.get(key)
    if text is None:
        names = sorted(name for name, numbers in numbers_by_name.items() if key[0] in numbers)
        text = (names[0] + " " if names else "unnamed ") + "datatype %d" % key[1]
    return "%d/%d %s" % (key[0], key[1], text)


def mask_name(number):
    for key, text in sorted(purposes.items()):
        if key[0] == number:
            return text.split()[0]
    return str(number)


# both layouts
layouts = []
for file in (before_file, after_file):
    layout = db.Layout()
    layout.read(file)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise RuntimeError("%s has %d top cells" % (file, len(tops)))
    layouts.append((layout, tops[0]))
(before, before_top), (after, after_top) = layouts
print("before %s top %s dbu %g cells %d" % (before_file, before_top.name, before.dbu, before.cells()))
print("after %s top %s dbu %g cells %d" % (after_file, after_top.name, after.dbu, after.cells()))
if before_top.name != after_top.name:
    errors.append("top cell %s in before, %s in after" % (before_top.name, after_top.name))


def layer_keys(layout, top):
    keys = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if not top.begin_shapes_rec(index).at_end():
            keys[(info.layer, info.datatype)] = index
    return keys


before_keys = layer_keys(before, before_top)
after_keys = layer_keys(after, after_top)
keys = sorted(set(before_keys) | set(after_keys))
for key in keys:
    for layout, found in ((before, before_keys), (after, after_keys)):
        if key not in found:
            found[key] = layout.layer(key[0], key[1])

# die outline
outlines = []
for layout, top, found in ((before, before_top, before_keys), (after, after_top, after_keys)):
    outline = db.Region()
    for key, index in found.items():
        if key[0] in die_layers:
            outline.insert(db.Region(top.shapes(index)).transformed(db.ICplxTrans(layout.dbu / before.dbu)))
    outlines.append(outline.merged())
if outlines[0].is_empty() or outlines[1].is_empty():
    errors.append("no die outline on layer %s" % "/".join(str(number) for number in sorted(die_layers)))
elif (outlines[0] ^ outlines[1]).is_empty():
    print("die %s" % outlines[0].bbox().to_dtype(before.dbu))
else:
    errors.append("die outline %s in before, %s in after" % (
        outlines[0].bbox().to_dtype(before.dbu), outlines[1].bbox().to_dtype(before.dbu)))

# shapes by tile
# Inputs are merged within each tile and the difference is clipped to it, so tiles add up to
# the flat XOR without holding the whole layer in memory.
processor = db.TilingProcessor()
processor.dbu = before.dbu
processor.tile_size(tile, tile)
processor.tile_border(0, 0)
processor.threads = threads
differences = []
for i, key in enumerate(keys):
    processor.input("a%d" % i, before, before_top.cell_index(), before_keys[key])
    processor.input("b%d" % i, after, after_top.cell_index(), after_keys[key])
    difference = db.Region()
    differences.append(difference)
    processor.output("x%d" % i, difference)
    processor.queue("_output(x%d, a%d ^ b%d)" % (i, i, i))
processor.execute("gds layers")


# texts
def texts(layout, top, index):
    if not any(any(True for _ in cell.shapes(index).each(db.Shapes.STexts)) for cell in layout.each_cell()):
        return Counter()
    scale = layout.dbu / before.dbu
    flat = db.Texts(top.begin_shapes_rec(index))
    if scale == 1:
        return Counter((text.string, text.x, text.y) for text in flat.each())
    return Counter((text.string, round(text.x * scale), round(text.y * scale)) for text in flat.each())


# findings by layer
changed = []
outside = []
for key, difference in zip(keys, differences):
    before_texts = texts(before, before_top, before_keys[key])
    after_texts = texts(after, after_top, after_keys[key])
    removed = sum((before_texts - after_texts).values())
    added = sum((after_texts - before_texts).values())
    if difference.is_empty() and not removed and not added:
        continue

    parts = []
    if not difference.is_empty():
        merged = difference.merged()
        area = merged.area() * before.dbu * before.dbu
        polygons = merged.count()
        parts.append("xor %.4f um2 in %d polygon%s within %s" % (
            area, polygons, "" if polygons == 1 else "s", merged.bbox().to_dtype(before.dbu)))
    if removed or added:
        parts.append("texts %d only before, %d only after" % (removed, added))
    inside = key[0] in declared
    print("layer %s: %s, %s" % (describe(key), ", ".join(parts), "declared" if inside else "not declared"))
    (changed if inside else outside).append(key)

masks = []
for key in changed:
    if mask_name(key[0]) not in masks:
        masks.append(mask_name(key[0]))
print("masks " + (", ".join(masks) or "none"))
print("undeclared " + (", ".join("%s %d/%d" % (mask_name(key[0]), key[0], key[1]) for key in outside) or "none"))

for error in errors:
    print("error " + error)
memory = resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1024
print("summary layers %d differing %d outside %d errors %d seconds %.0f memory %.0f" % (
    len(keys), len(changed) + len(outside), len(outside), len(errors), time.time() - started, memory))
