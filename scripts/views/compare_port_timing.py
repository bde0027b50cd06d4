#!/usr/bin/env python3
# usage: compare_port_timing.py BLOCK_TABLE MODEL_TABLE CORNER KIND=PS [KIND:PORTS=PS ...]
# Each table line is: port clock kind ps, as port_timing.tcl writes it. A tolerance names a kind
# of figure, and a tolerance that also names ports (a pattern) takes precedence for those ports.
import fnmatch
import sys

COMPARED = ("setup", "hold", "clock_to_output")


def fail(corner, message):
    print(f"liberty {corner}: FAIL, {message}")
    sys.exit(1)


def read_table(corner, path):
    figures = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(corner, f"no table {path} ({error.strerror})")
    for number, line in enumerate(lines, 1):
        words = line.split()
        if len(words) != 4:
            fail(corner, f"unparsed line {number} of {path}: {line}")
        port, clock, kind, value = words
        try:
            figures[(port, clock, kind)] = float(value)
        except ValueError:
            fail(corner, f"unparsed line {number} of {path}: {line}")
    if not any(key[2] in COMPARED for key in figures):
        fail(corner, f"{path} holds no setup, hold or clock-to-output figure")
    return figures


def tolerance_of(tolerances, corner, port, kind):
    for (rule_kind, pattern), value in tolerances.items():
        if rule_kind == kind and pattern and fnmatch.fnmatchcase(port, pattern):
            return value
    if (kind, None) not in tolerances:
        fail(corner, f"no tolerance for {kind}")
    return tolerances[(kind, None)]


def main():
    block_path, model_path, corner = sys.argv[1:4]
    tolerances = {}
    for rule in sys.argv[4:]:
        target, value = rule.split("=")
        kind, _, pattern = target.partition(":")
        tolerances[(kind, pattern or None)] = float(value)
    block = read_table(corner, block_path)
    model = read_table(corner, model_path)
    faults = []
    worst = (0.0, None)
    for key in sorted(set(block) | set(model)):
        if key[2] not in COMPARED:
            continue
        label = f"{key[2]} of {key[0]} at {key[1]}"
        if key not in model:
            faults.append(f"{label}: {block[key]:.1f} ps in the block, none in the model")
            continue
        if key not in block:
            faults.append(f"{label}: {model[key]:.1f} ps in the model, none in the block")
            continue
        difference = model[key] - block[key]
        tolerance = tolerance_of(tolerances, corner, key[0], key[2])
        if abs(difference) > abs(worst[0]):
            worst = (difference, label)
        if abs(difference) > tolerance:
            faults.append(f"{label}: model {model[key]:.1f} ps, block {block[key]:.1f} ps")

    # The model has one clock to output, the late one, for setup and hold alike.
    gaps = {}
    for (port, clock, kind), value in block.items():
        late = model.get((port, clock, "clock_to_output"))
        if kind == "clock_to_output_early" and late is not None:
            gaps[clock] = max(gaps.get(clock, (late - value, port)), (late - value, port))
    early_note = ""
    if gaps:
        early_note = "; the block's early clock to output is below the model's by up to " + ", ".join(
            f"{gap:.1f} ps at {clock} ({port})" for clock, (gap, port) in sorted(gaps.items()))

    compared = sum(1 for key in block if key[2] in COMPARED)
    if faults:
        for fault in faults[:20]:
            print(f"  {fault}")
        fail(corner, f"{len(faults)} of {compared} figures are beyond their tolerance or missing")
    rules = ", ".join(f"{kind}{':' + pattern if pattern else ''} {value:g} ps" for (kind, pattern), value in tolerances.items())
    print(f"liberty {corner}: PASS, {compared} setup, hold and clock-to-output figures within tolerance ({rules};"
          f" worst {worst[0]:+.1f} ps, {worst[1]}){early_note}")


main()
