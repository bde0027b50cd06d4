import os
import re
import sys

import odb
from openroad import Design, Tech

root = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
base_db = os.environ["METAL_FIX_BASE"]
edits_path = os.environ["METAL_FIX_EDITS"]
out_dir = os.environ["METAL_FIX_OUT"]
layers = os.environ.get("METAL_FIX_LAYERS", "M2 M3").split()
threads = int(os.environ.get("METAL_FIX_THREADS", "8"))
iterations = int(os.environ.get("METAL_FIX_ITERATIONS", "24"))
work = os.path.join(out_dir, "metal_fix")
os.makedirs(work, exist_ok=True)
os.makedirs(os.path.join(out_dir, "final"), exist_ok=True)


def fail(message):
    print("metal fix: FAIL, " + message)
    sys.exit(1)


# A database file brings its own views, and a DEF needs the LEFs first. Each session's Tech
# object must outlive it, or its database goes with it.
sessions = []


def new_design(views=True):
    tech = Tech()
    design = Design(tech)
    sessions.append(tech)
    design.evalTclString("source {%s}" % os.path.join(root, "flow", "common.tcl"))
    if views:
        design.evalTclString("read_physical_views")
    design.evalTclString("set_thread_count %d" % threads)
    return design


def signal(net):
    return net.getSigType() not in ("POWER", "GROUND")


def wire_layers(net):
    found = set()
    wire = net.getWire()
    if wire is None:
        return found
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            box = shape.shape
            if box.isVia():
                via = box.getTechVia() or box.getVia()
                for via_box in via.getBoxes():
                    found.add(via_box.getTechLayer().getName())
            else:
                found.add(box.getTechLayer().getName())
    return found


# edits
# One line an edit: instance, pin and the net that the pin moves to. A net named eco_* that does
# not exist yet is made. A spare cell's input must still be on its group's tie net, and its
# output on no net, so that a spare is never taken twice. A line 'branch NET INSTANCE PIN' names
# the existing pin at which the new pins of NET join it, in place of the nearest one.
edits = []
anchors = {}
with open(edits_path) as stream:
    for number, line in enumerate(stream, 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if words[0] == "branch" and len(words) == 4:
            anchors[words[1]] = (words[2], words[3])
        elif len(words) == 3:
            edits.append((number, *words))
        else:
            fail("%s line %d: expected 'instance pin net' or 'branch net instance pin', read %r"
                 % (edits_path, number, line.strip()))
if not edits:
    fail("no edits in " + edits_path)

design = new_design(views=False)
design.readDb(base_db)
block = design.getBlock()
untouchable_insts = [inst.getName() for inst in block.getInsts() if inst.isDoNotTouch()]
untouchable_nets = [net.getName() for net in block.getNets() if net.isDoNotTouch()]
lost = set()
gained = set()
made = set()
used_spares = set()
for number, inst_name, pin_name, net_name in edits:
    inst = block.findInst(inst_name)
    if inst is None:
        fail("line %d: no instance %s" % (number, inst_name))
    iterm = inst.findITerm(pin_name)
    if iterm is None:
        fail("line %d: %s has no pin %s" % (number, inst_name, pin_name))
    old = iterm.getNet()
    if inst_name.startswith("spare_"):
        group = inst_name.rsplit("_", 2)[0] if re.search(r"_(inv|nand2|nor2)_[01]$", inst_name) else inst_name.rsplit("_", 1)[0]
        tie = group + "_low"
        if iterm.isOutputSignal():
            if old is not None and old.getName() not in made:
                fail("line %d: %s/%s already drives %s" % (number, inst_name, pin_name, old.getName()))
        elif old is None or old.getName() != tie:
            fail("line %d: %s/%s is on %s, not on its tie net %s" % (number, inst_name, pin_name,
                                                                  old.getName() if old else "no net", tie))
        used_spares.add(inst_name)
    net = block.findNet(net_name)
    if net is None:
        if not net_name.startswith("eco_"):
            fail("line %d: no net %s" % (number, net_name))
        net = odb.dbNet.create(block, net_name)
        made.add(net_name)
    inst.setDoNotTouch(False)
    net.setDoNotTouch(False)
    if old is not None:
        if old.getName() == net_name:
            fail("line %d: %s/%s is already on %s" % (number, inst_name, pin_name, net_name))
        old.setDoNotTouch(False)
        iterm.disconnect()
        lost.add(old.getName())
    iterm.connect(net)
    gained.add(net_name)

# every new net has one driver and a load, and every used spare drives something
for name in made:
    net = block.findNet(name)
    drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
    if len(drivers) != 1 or len(net.getITerms()) < 2:
        fail("net %s has %d drivers and %d pins" % (name, len(drivers), len(net.getITerms())))
for name in used_spares:
    inst = block.findInst(name)
    for iterm in inst.getITerms():
        if iterm.isOutputSignal() and (iterm.getNet() is None or len(iterm.getNet().getITerms()) < 2):
            fail("used spare %s drives nothing" % name)

for name in anchors:
    if name not in gained or name in lost or name in made:
        fail("a branch is named for %s, which only gains pins in no edit" % name)

# Nets that lost a pin are routed again whole, since their wires still reach the pin that left.
# Their old wires must lie on the declared layers, whose masks are the only ones to change.
rerouted = sorted((lost | made) - {""})
branched = sorted(gained - lost - made)
allowed = set(layers) | {"M1"} | {"V%d" % (int(name[1:]) - 1) for name in layers}
for name in rerouted:
    net = block.findNet(name)
    extra = wire_layers(net) - allowed
    if extra:
        fail("net %s loses a pin, and its old wires lie on %s outside the declared layers" % (name, " ".join(sorted(extra))))
print("edits: %d, spares used: %d, nets made: %d, routed again: %d, with a branch: %d" % (
    len(edits), len(used_spares), len(made), len(rerouted), len(branched)))
patched_def = os.path.join(work, "patched.def")
design.writeDef(patched_def)
with open(os.path.join(work, "used_spares.txt"), "w") as stream:
    stream.write("\n".join(sorted(used_spares)) + "\n")

# scratch session
# Every other net is held as special wiring, so that the router can neither move nor reroute it.
# A net that only gains pins keeps its wires: a temporary net joins the new pins to the nearest
# pin that the net already has, and its wires are added to the net's own afterwards.
scratch = new_design()
scratch.readDef(patched_def)
scratch_block = scratch.getBlock()


def hold(net):
    wire = net.getWire()
    if wire is not None:
        swire = odb.dbSWire.create(net, "ROUTED")
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        shape = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(shape):
                box = shape.shape
                if box.isVia():
                    x, y = box.getViaXY()
                    via = box.getTechVia() if box.getTechVia() is not None else box.getVia()
                    odb.dbSBox.create(swire, via, x, y, "NONE")
                else:
                    odb.dbSBox.create(swire, box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax(), "NONE")
        odb.dbWire.destroy(wire)
    net.setSpecial()


def centre(iterm):
    box = iterm.getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


new_pins = {}
for number, inst_name, pin_name, net_name in edits:
    new_pins.setdefault(net_name, []).append((inst_name, pin_name))
branches = {}
joins = {}
for index, name in enumerate(branched):
    net = scratch_block.findNet(name)
    moving = [scratch_block.findInst(inst).findITerm(pin) for inst, pin in new_pins[name]]
    moving_ids = {iterm.getId() for iterm in moving}
    staying = [iterm for iterm in net.getITerms() if iterm.getId() not in moving_ids]
    if not staying:
        fail("net %s has no pin of its own to join" % name)
    x = sum(centre(iterm)[0] for iterm in moving) // len(moving)
    y = sum(centre(iterm)[1] for iterm in moving) // len(moving)
    anchor = min(staying, key=lambda iterm: abs(centre(iterm)[0] - x) + abs(centre(iterm)[1] - y))
    if name in anchors:
        inst = scratch_block.findInst(anchors[name][0])
        anchor = inst.findITerm(anchors[name][1]) if inst is not None else None
        if anchor is None or anchor.getId() not in {iterm.getId() for iterm in staying}:
            fail("the branch of %s cannot join at %s/%s" % (name, *anchors[name]))
    temporary = odb.dbNet.create(scratch_block, "eco_branch_%d" % index)
    for iterm in moving + [anchor]:
        iterm.disconnect()
        iterm.connect(temporary)
    branches[temporary.getName()] = name
    joins[temporary.getName()] = (anchor.getInst().getName(), anchor.getMTerm().getName())
    hold(net)
    print("branch of %s: %d pins joined at %s/%s" % (name, len(moving), anchor.getInst().getName(),
                                                   anchor.getMTerm().getName()))
held = 0
for net in scratch_block.getNets():
    name = net.getName()
    if not signal(net) or net.isSpecial() or name in rerouted or name in branches or name in branched:
        continue
    hold(net)
    held += 1
for name in rerouted:
    wire = scratch_block.findNet(name).getWire()
    if wire is not None:
        odb.dbWire.destroy(wire)
print("held nets: %d" % held)

# routing on the declared layers
span = "%s-%s" % (layers[0], layers[-1])
scratch.evalTclString("set_routing_layers -signal %s" % span)
scratch.evalTclString("global_route -verbose")
drc_report = os.path.join(work, "drc.rpt")
log = scratch.evalTclString(
    "tee -variable router_log {detailed_route -output_drc %s -droute_end_iter %d -verbose 1}; set router_log"
    % (drc_report, iterations))
counts = re.findall(r"Number of violations = ([0-9]+)", log or "")
if not counts:
    fail("no violation count in the router's messages")
print("router violations: %s" % counts[-1])
if int(counts[-1]) != 0:
    fail("the router left %s violations (see %s)" % (counts[-1], drc_report))
for name in rerouted + list(branches):
    net = scratch_block.findNet(name)
    if len(net.getITerms()) > 1 and net.getWire() is None:
        fail("net %s has no wire after routing" % name)
routed_def = os.path.join(work, "routed.def")
scratch.writeDef(routed_def)


# DEF entries of nets
def net_entries(path):
    with open(path) as stream:
        text = stream.read()
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    entries = {}
    for chunk in re.split(r"(?m)^(?=    - )", text[text.index("\n", start + 1) + 1:end + 1]):
        if chunk.strip():
            entries[chunk.split()[1]] = chunk
    return entries


def routing(entry):
    match = re.search(r"\+ ROUTED (.*?)\s*;\s*$", entry, re.S)
    return match.group(1) if match else None


# splice
# The routed wires go into the first session's database, which holds release 1.1's database with
# the edits, so that every other object keeps its order and content. A rerouted net gets a new
# wire, and a temporary net's wire is appended to the wire of the net that it joins.
tech = block.getDb().getTech()


# The decoder gives no patch rectangles to Python, so they are read in order from the net's entry in
# the scratch session's DEF.
# points of a wire on M1 within an area: path points on M1 and the feet of vias from M1
def m1_points(wire, area):
    points = []
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = None
    last = None
    opcode = decoder.next()
    while opcode != odb.dbWireDecoder.END_DECODE:
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                      odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer().getName()
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            last = tuple(decoder.getPoint() if opcode == odb.dbWireDecoder.POINT else decoder.getPoint_ext()[:2])
            if layer == "M1":
                points.append(last)
        elif opcode == odb.dbWireDecoder.TECH_VIA:
            via = decoder.getTechVia()
            bottom = via.getBottomLayer().getName()
            if bottom == "M1" and last is not None:
                points.append(last)
            layer = via.getTopLayer().getName() if layer == bottom else bottom
        opcode = decoder.next()
    return [point for point in points
            if area.xMin() <= point[0] <= area.xMax() and area.yMin() <= point[1] <= area.yMax()]


# centre of the common part of two rectangles, or None
def overlap(first, second):
    x_low, x_high = max(first.xMin(), second.xMin()), min(first.xMax(), second.xMax())
    y_low, y_high = max(first.yMin(), second.yMin()), min(first.yMax(), second.yMax())
    if x_low > x_high or y_low > y_high:
        return None
    return ((x_low + x_high) // 2, (y_low + y_high) // 2)


def inside(point, rect):
    return rect.xMin() <= point[0] <= rect.xMax() and rect.yMin() <= point[1] <= rect.yMax()


# M1 rectangles of a pin, so that a join never leaves the pin's own metal
def pin_shapes(iterm):
    return [rect for layer, rect in iterm.getGeometries() if layer is not None and layer.getName() == "M1"]


# A branch reaches its joining pin beside the net's own via, and the two meet only through the
# cell's M1 pin, which extraction does not follow. An M1 segment along the pin joins the branch's
# via to the net's.
def copy_wire(source, target_net, append, entry, join=None):
    patches = [tuple(int(value) for value in match) for match in
               re.findall(r"RECT \( (-?[0-9]+) (-?[0-9]+) (-?[0-9]+) (-?[0-9]+) \)", entry)]
    decoder = odb.dbWireDecoder()
    decoder.begin(source)
    encoder = odb.dbWireEncoder()
    if append:
        encoder.append(target_net.getWire())
    else:
        if target_net.getWire() is not None:
            odb.dbWire.destroy(target_net.getWire())
        encoder.begin(odb.dbWire.create(target_net))
    junctions = {}
    layer = None
    opcode = decoder.next()
    while opcode != odb.dbWireDecoder.END_DECODE:
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                      odb.dbWireDecoder.VWIRE):
            layer = tech.findLayer(decoder.getLayer().getName())
            if opcode == odb.dbWireDecoder.PATH:
                encoder.newPath(layer, decoder.getWireType())
            elif opcode == odb.dbWireDecoder.JUNCTION:
                encoder.newPath(junctions[decoder.getJunctionValue()], decoder.getWireType())
            else:
                fail("net %s: a short or virtual path in the router's wire" % target_net.getName())
        elif opcode == odb.dbWireDecoder.POINT:
            x, y = decoder.getPoint()
            junctions[decoder.getJunctionId()] = encoder.addPoint(x, y)
        elif opcode == odb.dbWireDecoder.POINT_EXT:
            x, y, extension = decoder.getPoint_ext()
            junctions[decoder.getJunctionId()] = encoder.addPoint(x, y, extension)
        elif opcode == odb.dbWireDecoder.TECH_VIA:
            via = tech.findVia(decoder.getTechVia().getName())
            if via is None:
                fail("net %s: no via %s" % (target_net.getName(), decoder.getTechVia().getName()))
            junctions[decoder.getJunctionId()] = encoder.addTechVia(via)
        elif opcode == odb.dbWireDecoder.RECT:
            if not patches:
                fail("net %s: more patches in the wire than in its DEF entry" % target_net.getName())
            encoder.addRect(*patches.pop(0))
        elif opcode == odb.dbWireDecoder.ITERM:
            iterm = decoder.getITerm()
            encoder.addITerm(block.findInst(iterm.getInst().getName()).findITerm(iterm.getMTerm().getName()))
        elif opcode == odb.dbWireDecoder.BTERM:
            encoder.addBTerm(block.findBTerm(decoder.getBTerm().getName()))
        else:
            fail("net %s: wire opcode %d is not copied" % (target_net.getName(), opcode))
        opcode = decoder.next()
    if join is not None:
        area, targets, shapes = join
        own = m1_points(source, area)
        routes = []
        for a in own:
            for b in targets:
                for first in shapes:
                    for second in shapes:
                        if inside(a, first) and inside(b, second) and overlap(first, second) is not None:
                            middle = overlap(first, second)
                            points = [a, (a[0], middle[1]), middle, (middle[0], b[1]), b]
                            length = sum(abs(p[0] - q[0]) + abs(p[1] - q[1]) for p, q in zip(points, points[1:]))
                            routes.append((length, points))
        if not routes:
            unjoined.append(target_net.getName())
            routes = [(0, [])]
        length, points = min(routes)
        points = [point for index, point in enumerate(points) if index == 0 or point != points[index - 1]]
        if len(points) > 1:
            encoder.newPath(tech.findLayer("M1"), "ROUTED")
            for point in points:
                encoder.addPoint(*point)
    encoder.end()
    if patches:
        fail("net %s: %d patches of its DEF entry not in its wire" % (target_net.getName(), len(patches)))


routed_entries = net_entries(routed_def)
unjoined = []
for name in rerouted:
    copy_wire(scratch_block.findNet(name).getWire(), block.findNet(name), False, routed_entries[name])
for temporary, name in branches.items():
    net = block.findNet(name)
    if net.getWire() is None:
        fail("net %s had no wires to join" % name)
    inst_name, pin_name = joins[temporary]
    anchor = block.findInst(inst_name).findITerm(pin_name)
    area = anchor.getBBox()
    copy_wire(scratch_block.findNet(temporary).getWire(), net, True, routed_entries[temporary],
              (area, m1_points(net.getWire(), area), pin_shapes(anchor)))
# A branch whose points and its net's lie on separate parts of the pin meets the net only through
# the pin, which extraction does not follow; it is left so and named.
if unjoined:
    print("branches that meet their nets only through the pin: %s" % ", ".join(unjoined))
for name in untouchable_insts:
    block.findInst(name).setDoNotTouch(True)
for name in untouchable_nets:
    block.findNet(name).setDoNotTouch(True)
print("dont_touch kept on %d cells and %d nets" % (len(untouchable_insts), len(untouchable_nets)))
design.writeDb(os.path.join(out_dir, "final", "lze.odb"))
design.writeDef(os.path.join(out_dir, "final", "lze.def"))

after = net_entries(os.path.join(out_dir, "final", "lze.def"))
before = net_entries(patched_def)
changed = sorted(name for name in after if before.get(name) != after[name])
unexpected = sorted(set(changed) - set(rerouted) - set(branched))
if unexpected:
    fail("%d nets changed that the edits did not touch: %s" % (len(unexpected), " ".join(unexpected[:10])))
missing = sorted((set(rerouted) | set(branched)) - set(changed))
if missing:
    fail("%d touched nets got no new wire: %s" % (len(missing), " ".join(missing[:10])))

# layers of the new wires alone, vias resolved to their cut and metal layers
used = set()
for name in rerouted + list(branches):
    wiring = routing(routed_entries[name]) or ""
    for word in re.findall(r"(?:^|NEW\s+)(\S+)", wiring) + re.findall(r"\)\s+([A-Za-z]\w*)", wiring):
        if tech.findLayer(word) is not None:
            used.add(word)
        elif tech.findVia(word) is not None:
            used.update(box.getTechLayer().getName() for box in tech.findVia(word).getBoxes())
        elif word not in ("NEW", "RECT", "VIRTUAL", "MASK"):
            fail("unknown layer or via %s in the new wires of %s" % (word, name))
outside = used - allowed
if outside:
    fail("the new wires use %s, outside the declared layers" % " ".join(sorted(outside)))
with open(os.path.join(work, "changed_nets.txt"), "w") as stream:
    for name in changed:
        stream.write("%s %s\n" % ("branch" if name in branched else "routed", name))
print("nets with new wires: %d (%d routed again, %d with a branch)" % (
    len(changed), len(set(changed) & set(rerouted)), len(set(changed) & set(branched))))
print("layers of the new wires: " + " ".join(sorted(used, key=lambda name: (name[1:], name[0]))))
print("metal fix: PASS, %d edits on %d spare cells" % (len(edits), len(used_spares)))
