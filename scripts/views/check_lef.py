#!/usr/bin/env python3
# usage: check_lef.py LEF FACTS
# FACTS is what lef_facts.tcl prints for the final database.
import re
import sys


def fail(message):
    print(f"lef: FAIL, {message}")
    sys.exit(1)


def statement(tokens, position):
    end = tokens.index(";", position)
    return tokens[position:end], end + 1


def read_macro(path):
    text = re.sub(r"#[^\n]*", "", open(path).read())
    tokens = text.replace(";", " ; ").split()
    if tokens.count("MACRO") != 1:
        fail(f"{path} holds {tokens.count('MACRO')} macros, not one")
    position = tokens.index("MACRO") + 2
    macro = {"name": tokens[position - 1], "pins": {}, "obstructions": {}}
    while True:
        word = tokens[position]
        if word == "END" and tokens[position + 1] == macro["name"]:
            return macro
        if word == "PIN":
            name = tokens[position + 1]
            pin = {"direction": None, "use": None, "shapes": []}
            macro["pins"][name] = pin
            position += 2
            while not (tokens[position] == "END" and tokens[position + 1] == name):
                if tokens[position] == "PORT":
                    position = read_shapes(tokens, position + 1, pin["shapes"])
                else:
                    words, position = statement(tokens, position)
                    if words[0] in ("DIRECTION", "USE"):
                        pin[words[0].lower()] = words[1]
            position += 2
        elif word == "OBS":
            shapes = []
            position = read_shapes(tokens, position + 1, shapes)
            for layer, box in shapes:
                macro["obstructions"].setdefault(layer, []).append(box)
        else:
            words, position = statement(tokens, position)
            if words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "CLASS":
                macro["class"] = words[1]


# the layers and rectangles of one PORT or OBS, up to its END
def read_shapes(tokens, position, shapes):
    layer = None
    while tokens[position] != "END":
        words, position = statement(tokens, position)
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            shapes.append((layer, tuple(round(float(value), 3) for value in words[-4:])))
        elif words[0] != "VIA":
            fail(f"unexpected {' '.join(words)} in a port or obstruction")
    return position + 1


# area of a rectangle not covered by a set of rectangles
def uncovered(target, boxes):
    pieces = [target]
    for x0, y0, x1, y1 in boxes:
        left = []
        for a0, b0, a1, b1 in pieces:
            if x1 <= a0 or x0 >= a1 or y1 <= b0 or y0 >= b1:
                left.append((a0, b0, a1, b1))
                continue
            if a0 < x0:
                left.append((a0, b0, x0, b1))
            if x1 < a1:
                left.append((x1, b0, a1, b1))
            middle0, middle1 = max(a0, x0), min(a1, x1)
            if b0 < y0:
                left.append((middle0, b0, middle1, y0))
            if y1 < b1:
                left.append((middle0, y1, middle1, b1))
        pieces = left
    return sum((a1 - a0) * (b1 - b0) for a0, b0, a1, b1 in pieces)


def main():
    lef_path, facts_path = sys.argv[1:3]
    macro = read_macro(lef_path)
    die = None
    pins = {}
    supplies = {}
    supply_layers = {}
    supply_shapes = {}
    keepout = {}
    routing = []
    for number, line in enumerate(open(facts_path), 1):
        words = line.split()
        if not words:
            continue
        kind = words[0]
        if kind == "die":
            die = tuple(float(value) for value in words[1:5])
        elif kind == "pin":
            pin = pins.setdefault(words[1], {"direction": words[2], "shapes": []})
            pin["shapes"].append((words[3], tuple(float(value) for value in words[4:8])))
        elif kind == "supply":
            supplies[words[1]] = words[2]
        elif kind == "supply_layers":
            supply_layers[words[1]] = set(words[2:])
        elif kind == "supply_shape":
            supply_shapes.setdefault(words[1], []).append((words[2], tuple(float(value) for value in words[3:7])))
        elif kind == "keepout":
            keepout[words[1]] = tuple(float(value) for value in words[2:6])
        elif kind == "routing_layers":
            routing = words[1:]
        else:
            fail(f"unparsed line {number} of {facts_path}: {line.strip()}")
    if die is None or not pins or not supplies or not keepout or not routing:
        fail(f"{facts_path} lacks the die, pins, supplies, keep-out or layers")

    faults = []

    # outline
    size = (round(die[2] - die[0], 3), round(die[3] - die[1], 3))
    if macro.get("size") != size:
        faults.append(f"SIZE {macro.get('size')} against the die's {size}")
    if macro.get("class") != "BLOCK":
        faults.append(f"CLASS {macro.get('class')}, not BLOCK")

    # signal pins
    lef_signals = {name for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    for name in sorted(set(pins) - lef_signals):
        faults.append(f"pin {name} of the database is missing")
    for name in sorted(lef_signals - set(pins)):
        faults.append(f"pin {name} is not in the database")
    for name in sorted(set(pins) & lef_signals):
        lef_pin = macro["pins"][name]
        if lef_pin["direction"] != pins[name]["direction"]:
            faults.append(f"pin {name} is {lef_pin['direction']}, {pins[name]['direction']} in the database")
        if sorted(lef_pin["shapes"]) != sorted(pins[name]["shapes"]):
            faults.append(f"pin {name} has {sorted(lef_pin['shapes'])}, {sorted(pins[name]['shapes'])} in the database")

    # supply pins
    for net, kind in sorted(supplies.items()):
        lef_pin = macro["pins"].get(net)
        if lef_pin is None:
            faults.append(f"supply pin {net} is missing")
            continue
        if lef_pin["use"] != kind:
            faults.append(f"supply pin {net} has USE {lef_pin['use']}, {kind} in the database")
        layers = {layer for layer, box in lef_pin["shapes"]}
        if layers != supply_layers.get(net, set()):
            faults.append(f"supply pin {net} is on {sorted(layers)}, {sorted(supply_layers.get(net, set()))} in the database")
        top = {shape for shape in lef_pin["shapes"] if shape[0] in {layer for layer, box in supply_shapes.get(net, [])}}
        if sorted(top) != sorted(supply_shapes.get(net, [])):
            faults.append(f"supply pin {net} has {len(top)} shapes on the top supply layer, {len(supply_shapes.get(net, []))} in the database")

    # obstructions
    # Every layer that the block routes on is obstructed, and the keep-out on every layer that the
    # database obstructs it on.
    used = set()
    for pin in list(pins.values()):
        used |= {layer for layer, box in pin["shapes"]}
    for layers in supply_layers.values():
        used |= layers
    for layer in sorted(used - set(macro["obstructions"])):
        faults.append(f"layer {layer} is used by the block and has no obstruction")
    for layer, box in sorted(keepout.items()):
        left = uncovered(box, macro["obstructions"].get(layer, []))
        if left > 0:
            faults.append(f"keep-out {box} is not obstructed on {layer} ({left:.3f} um2 open)")
    for layer in routing[:routing.index(max(used, key=routing.index)) + 1]:
        if layer not in keepout:
            faults.append(f"the database does not obstruct the keep-out on {layer}")

    if faults:
        for fault in faults[:20]:
            print(f"  {fault}")
        fail(f"{len(faults)} differences from the final database in {lef_path}")
    obstructed = sorted(keepout, key=routing.index)
    print(f"lef: PASS, {lef_path}: {size[0]:g} x {size[1]:g} um, {len(pins)} signal pins and {len(supplies)} supply pins as in"
          f" the database, keep-out obstructed on {obstructed[0]} to {obstructed[-1]}")


main()
