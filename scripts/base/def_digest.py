#!/usr/bin/env python3
"""MD5 of a DEF file and of each of its sections, with the number of entries in each."""
import hashlib
import sys

SECTIONS = {"COMPONENTS", "PINS", "SPECIALNETS", "NETS", "BLOCKAGES", "VIAS",
            "NONDEFAULTRULES", "REGIONS", "GROUPS", "PROPERTYDEFINITIONS", "FILLS"}


def digest(path):
    whole = hashlib.md5()
    parts = {}
    counts = {}
    section = None
    with open(path, "rb") as stream:
        for raw in stream:
            whole.update(raw)
            words = raw.decode(errors="replace").split()
            if section is None and words and words[0] in SECTIONS:
                section = words[0]
            name = section or ("ROWS" if words[:1] == ["ROW"] else "TRACKS" if words[:1] == ["TRACKS"]
                               else "GCELLGRID" if words[:1] == ["GCELLGRID"] else "HEADER")
            parts.setdefault(name, hashlib.md5()).update(raw)
            if section and words[:1] == ["-"]:
                counts[section] = counts.get(section, 0) + 1
            elif name in ("ROWS", "TRACKS", "GCELLGRID") and section is None:
                counts[name] = counts.get(name, 0) + 1
            if section and words[:2] == ["END", section]:
                section = None
    lines = ["file %s" % whole.hexdigest()]
    for name in sorted(parts):
        lines.append("section %s %s %d" % (name, parts[name].hexdigest(), counts.get(name, 0)))
    return lines


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: def_digest.py FILE.def")
    print("\n".join(digest(sys.argv[1])))
