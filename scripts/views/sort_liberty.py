#!/usr/bin/env python3
"""Write a Liberty model with every pin's timing groups in a fixed order.

usage: sort_liberty.py written.lib sorted.lib

The model writer lists the timing groups of a pin that has arcs of several clocks in an order
that is not the same from one session to the next, so that two models of one database differ.
This script keeps every line as written and only orders the timing groups inside each pin or
bus group: by related pin, timing type, timing sense and condition, and then by the group's
whole text. Anything else keeps its place. It stops with an error on a line it cannot place in
the group structure (braces that do not balance, a group left open at the end of the file), and
it checks that the sorted file holds the same lines as the written one.
"""

import re
import sys

HEADER = re.compile(r'^\s*([A-Za-z_][A-Za-z0-9_]*)\s*\(([^)]*)\)\s*\{\s*$')
ATTRIBUTE = re.compile(r'^\s*([A-Za-z_][A-Za-z0-9_]*)\s*:\s*(.*?)\s*;?\s*$')
KEY_ATTRIBUTES = ('related_pin', 'timing_type', 'timing_sense', 'when')
PIN_GROUPS = ('pin', 'bus', 'bundle')


class Group:
    def __init__(self, kind, line):
        self.kind = kind
        self.header = line
        self.items = []          # lines (str) and groups (Group)
        self.closing = None

    def lines(self):
        out = [self.header]
        for item in self.items:
            out.extend(item.lines() if isinstance(item, Group) else [item])
        out.append(self.closing)
        return out


def braces(line, number):
    """Net count of braces in a line, outside quoted strings."""
    depth_change = 0
    quoted = False
    for char in line:
        if char == '"':
            quoted = not quoted
        elif not quoted and char == '{':
            depth_change += 1
        elif not quoted and char == '}':
            depth_change -= 1
    if quoted:
        raise SystemExit(f'sort_liberty: line {number}: a quoted string goes on past its line')
    return depth_change


def parse(lines):
    root = Group('file', None)
    stack = [root]
    for number, line in enumerate(lines, 1):
        change = braces(line, number)
        if change == 1:
            match = HEADER.match(line)
            if not match:
                raise SystemExit(f'sort_liberty: line {number}: a group opens on a line of unknown form: {line.strip()}')
            group = Group(match.group(1), line)
            stack[-1].items.append(group)
            stack.append(group)
        elif change == -1:
            if line.strip() != '}' or len(stack) == 1:
                raise SystemExit(f'sort_liberty: line {number}: a group closes where none is open or on a line of unknown form')
            stack.pop().closing = line
        elif change == 0:
            stack[-1].items.append(line)
        else:
            raise SystemExit(f'sort_liberty: line {number}: more than one brace opens or closes: {line.strip()}')
    if len(stack) != 1:
        raise SystemExit(f'sort_liberty: the file ends with {len(stack) - 1} group(s) open')
    return root


def key(group):
    attributes = {}
    for item in group.items:
        if isinstance(item, str):
            match = ATTRIBUTE.match(item)
            if match:
                attributes[match.group(1)] = match.group(2)
    return tuple(attributes.get(name, '') for name in KEY_ATTRIBUTES) + ('\n'.join(group.lines()),)


def order(group):
    """Sorts the timing groups of every pin group below this one; returns how many pins had two or more."""
    count = 0
    for item in group.items:
        if isinstance(item, Group):
            count += order(item)
    if group.kind in PIN_GROUPS:
        slots = [index for index, item in enumerate(group.items) if isinstance(item, Group) and item.kind == 'timing']
        if len(slots) > 1:
            count += 1
            ordered = sorted((group.items[index] for index in slots), key=key)
            for index, item in zip(slots, ordered):
                group.items[index] = item
    return count


def main():
    if len(sys.argv) != 3:
        raise SystemExit('usage: sort_liberty.py written.lib sorted.lib')
    with open(sys.argv[1]) as source:
        text = source.read()
    lines = text.split('\n')
    if lines and lines[-1] == '':
        lines.pop()
    root = parse(lines)
    pins = order(root)
    out = []
    for item in root.items:
        out.extend(item.lines() if isinstance(item, Group) else [item])
    if sorted(out) != sorted(lines):
        raise SystemExit('sort_liberty: the sorted model does not hold the lines of the written one')
    with open(sys.argv[2], 'w') as target:
        target.write('\n'.join(out) + '\n')
    print(f'liberty order: {len(lines)} lines, timing groups ordered in {pins} pins')


if __name__ == '__main__':
    main()
