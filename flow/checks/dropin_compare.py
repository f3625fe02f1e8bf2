#!/usr/bin/env python3
"""Compare one revision's hand-off with an earlier release's, as a drop-in replacement.

usage: dropin_compare.py OLD_REVISION_DIR NEW_REVISION_DIR [TOLERANCE_PS]

Both folders are build/handoff/<revision> of a build. The abstracts must
agree exactly (die, pin names, directions, layers and shapes), the constraint
files byte for byte, and every port timing arc and clock tree path of the
Liberty views within the tolerance. Prints a MISS line per difference and
exits 1 on any miss or on a file that can't be read.
"""

import filecmp
import os
import re
import sys

LEVELS = ("rfe_slice", "rfe_expander", "rfe_top")
CORNERS = ("slow", "fast", "typical")


class ReadError(Exception):
    pass


# LEF abstract
def read_lef(path):
    if not os.path.isfile(path):
        raise ReadError(f"{path}: missing")
    macro = {"size": None, "pins": {}}
    pin = None
    port_layer = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if words[0] == "SIZE":
                macro["size"] = (words[1], words[3])
            elif words[0] == "PIN":
                pin = words[1]
                macro["pins"][pin] = {"direction": None, "shapes": []}
            elif pin and words[0] == "DIRECTION":
                macro["pins"][pin]["direction"] = words[1]
            elif pin and words[0] == "LAYER":
                port_layer = words[1]
            elif pin and words[0] == "RECT":
                if port_layer is None:
                    raise ReadError(f"{path}:{number}: RECT without a layer")
                macro["pins"][pin]["shapes"].append((port_layer, tuple(words[1:5])))
            elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
                port_layer = None
    if macro["size"] is None or not macro["pins"]:
        raise ReadError(f"{path}: no SIZE or no PIN")
    return macro


def compare_lef(level, old_path, new_path):
    misses = []
    old = read_lef(old_path)
    new = read_lef(new_path)
    if old["size"] != new["size"]:
        misses.append(f"{level} lef size {old['size']} -> {new['size']}")
    for name in sorted(set(old["pins"]) | set(new["pins"])):
        if name not in new["pins"]:
            misses.append(f"{level} lef pin {name} missing")
        elif name not in old["pins"]:
            misses.append(f"{level} lef pin {name} is new")
        elif old["pins"][name] != new["pins"][name]:
            misses.append(f"{level} lef pin {name} {old['pins'][name]} -> {new['pins'][name]}")
    print(f"{level} lef: {len(old['pins'])} pins, size {' x '.join(old['size'])} um, "
          f"{len(misses)} differences")
    return misses


# Liberty views
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


def tokens(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return TOKEN.findall(text)


def parse_liberty(path):
    """Nested groups as (kind, arguments, attributes, children)."""
    if not os.path.isfile(path):
        raise ReadError(f"{path}: missing")
    items = tokens(path)
    position = 0

    def group(kind, arguments):
        nonlocal position
        attributes = {}
        children = []
        while position < len(items):
            word = items[position]
            if word == "}":
                position += 1
                return (kind, arguments, attributes, children)
            name = word
            position += 1
            if position >= len(items):
                break
            if items[position] == ":":
                value = items[position + 1]
                position += 2
                if position < len(items) and items[position] == ";":
                    position += 1
                attributes[name] = value.strip('"')
            elif items[position] == "(":
                position += 1
                values = []
                while position < len(items) and items[position] != ")":
                    if items[position] != ",":
                        values.append(items[position].strip('"'))
                    position += 1
                position += 1
                if position < len(items) and items[position] == "{":
                    position += 1
                    children.append(group(name, values))
                else:
                    if position < len(items) and items[position] == ";":
                        position += 1
                    attributes.setdefault(name, []).append(values)
            else:
                raise ReadError(f"{path}: unexpected token {items[position]!r} after {name!r}")
        raise ReadError(f"{path}: group {kind} not closed")

    if not items or items[0] != "library":
        raise ReadError(f"{path}: not a Liberty library")
    position = 1
    if items[position] != "(":
        raise ReadError(f"{path}: no library name")
    while items[position] != "{":
        position += 1
    position += 1
    return group("library", [])


def numbers(rows):
    values = []
    for row in rows:
        for field in row:
            for item in field.split(","):
                item = item.strip()
                if item:
                    values.append(float(item))
    return values


def liberty_arcs(path):
    library = parse_liberty(path)
    cells = [child for child in library[3] if child[0] == "cell"]
    if len(cells) != 1:
        raise ReadError(f"{path}: {len(cells)} cells, expected one")
    arcs = {}
    pins = {}

    def pin_groups(node):
        for child in node[3]:
            if child[0] == "pin":
                yield child
            elif child[0] == "bus":
                yield from pin_groups(child)

    for pin in pin_groups(cells[0]):
        name = pin[1][0]
        pins[name] = pin[2].get("direction")
        for timing in (child for child in pin[3] if child[0] == "timing"):
            kind = timing[2].get("timing_type", "combinational")
            related = timing[2].get("related_pin", "")
            for table in timing[3]:
                if "values" not in table[2]:
                    continue
                key = (name, related, kind, table[0])
                arcs[key] = numbers(table[2]["values"])
    if not arcs:
        raise ReadError(f"{path}: no timing arcs")
    return pins, arcs


def compare_liberty(level, corner, old_path, new_path, tolerance):
    misses = []
    old_pins, old_arcs = liberty_arcs(old_path)
    new_pins, new_arcs = liberty_arcs(new_path)
    if old_pins != new_pins:
        misses.append(f"{level} {corner} lib pins or directions differ")
    worst = {}
    for key in sorted(set(old_arcs) | set(new_arcs)):
        if key not in old_arcs or key not in new_arcs:
            misses.append(f"{level} {corner} lib arc {'/'.join(key)} only in {'new' if key in new_arcs else 'old'}")
            continue
        old_values = old_arcs[key]
        new_values = new_arcs[key]
        if len(old_values) != len(new_values):
            misses.append(f"{level} {corner} lib arc {'/'.join(key)} table size {len(old_values)} -> {len(new_values)}")
            continue
        change = max(abs(a - b) for a, b in zip(old_values, new_values))
        kind = key[2]
        if change > worst.get(kind, (-1.0, None))[0]:
            worst[kind] = (change, key)
        if change > tolerance:
            misses.append(f"{level} {corner} lib arc {'/'.join(key)} moved {change:.1f} ps")
    for kind in sorted(worst):
        change, key = worst[kind]
        print(f"{level} {corner} lib {kind}: largest change {change:.1f} ps ({key[0]}, {key[3]})")
    print(f"{level} {corner} lib: {len(old_arcs)} tables, {len(misses)} beyond {tolerance:g} ps")
    return misses


def main():
    if len(sys.argv) not in (3, 4):
        print(__doc__.strip().splitlines()[2], file=sys.stderr)
        return 2
    old_dir, new_dir = sys.argv[1], sys.argv[2]
    tolerance = float(sys.argv[3]) if len(sys.argv) == 4 else 20.0
    misses = []
    try:
        for level in LEVELS:
            old_level = os.path.join(old_dir, level)
            new_level = os.path.join(new_dir, level)
            misses += compare_lef(level, os.path.join(old_level, f"{level}.lef"),
                                  os.path.join(new_level, f"{level}.lef"))
            old_sdc = os.path.join(old_level, "constraints")
            new_sdc = os.path.join(new_level, "constraints")
            if not os.path.isdir(old_sdc) or not os.path.isdir(new_sdc):
                raise ReadError(f"{level}: constraints folder missing")
            names = sorted(set(os.listdir(old_sdc)) | set(os.listdir(new_sdc)))
            for name in names:
                old_file = os.path.join(old_sdc, name)
                new_file = os.path.join(new_sdc, name)
                if not (os.path.isfile(old_file) and os.path.isfile(new_file)):
                    misses.append(f"{level} sdc {name} only in one revision")
                elif not filecmp.cmp(old_file, new_file, shallow=False):
                    misses.append(f"{level} sdc {name} differs")
            print(f"{level} sdc: {len(names)} files compared")
            for corner in CORNERS:
                misses += compare_liberty(level, corner, os.path.join(old_level, f"{level}_{corner}.lib"),
                                          os.path.join(new_level, f"{level}_{corner}.lib"), tolerance)
    except (ReadError, ValueError, IndexError, OSError) as error:
        print(f"MISS dropin: can't compare: {error}")
        return 1
    for miss in misses:
        print(f"MISS dropin {miss}")
    print(f"drop-in comparison: {len(misses)} misses, tolerance {tolerance:g} ps")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
