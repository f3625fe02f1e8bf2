#!/usr/bin/env python3
"""Compare one revision's hand-off with an earlier release's, as a drop-in replacement.

usage: dropin_compare.py OLD_REVISION_DIR NEW_REVISION_DIR [TOLERANCE_PS]

Both folders are build/handoff/<revision> of a build. The abstracts of every
level must agree exactly (die, pin names, directions, layers and shapes in
any order), and the constraint files byte for byte. The top's Liberty views
must keep each clock tree path (the insertion delay) within the tolerance,
and the common shift of its functional ports' arcs too: the median, over
every setup, hold and clock-to-output arc of one clock, of how much later
the arc makes the port's register clock look. That is where a rebalanced
tree shows. A single arc also moves with its port buffer and wire from one
layout to the next, so the largest single change is printed, not held. A
table is read at the specification's port conditions, 20 ps of transition
on every input and 5 fF on every output, since its outer points (up to
320 ps and 92 fF) lie far from them. Prints a MISS line per miss and exits 1
on any miss or on a file that can't be read.
"""

import filecmp
import os
import re
import sys

LEVELS = ("rfe_slice", "rfe_expander", "rfe_top")
# The chip places rfe_top alone, so its views' timing is held. The
# partitions' views are reported: only this block's top reads them, and its
# sign-off and flat timing judge the new ones.
HELD_TIMING = ("rfe_top",)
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
                macro["pins"][pin]["shapes"].sort()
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
        misses.append(f"dropin/{level}/lef: size {old['size']} -> {new['size']}")
    for name in sorted(set(old["pins"]) | set(new["pins"])):
        if name not in new["pins"]:
            misses.append(f"dropin/{level}/lef: pin {name} missing")
        elif name not in old["pins"]:
            misses.append(f"dropin/{level}/lef: pin {name} is new")
        elif old["pins"][name] != new["pins"][name]:
            misses.append(f"dropin/{level}/lef: pin {name} {old['pins'][name]} -> {new['pins'][name]}")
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


# the specification's port conditions
OPERATING_POINT = {
    "related_pin_transition": 20.0,
    "constrained_pin_transition": 20.0,
    "input_net_transition": 20.0,
    "total_output_net_capacitance": 5.0,
}


def interpolate(index, value):
    """Position of value in an ascending index: (lower point, weight of the upper one)."""
    if len(index) == 1:
        return 0, 0.0
    for k in range(len(index) - 1):
        if value <= index[k + 1] or k == len(index) - 2:
            span = index[k + 1] - index[k]
            weight = (value - index[k]) / span if span else 0.0
            return k, min(max(weight, 0.0), 1.0)
    raise ValueError("empty index")


def table_value(path, table, templates):
    values = numbers(table[2]["values"])
    name = table[1][0] if table[1] else "scalar"
    if name == "scalar":
        if len(values) != 1:
            raise ReadError(f"{path}: scalar table with {len(values)} values")
        return values[0]
    if name not in templates:
        raise ReadError(f"{path}: no template {name}")
    variables, indices = templates[name]
    indices = [numbers(table[2][f"index_{n + 1}"]) if f"index_{n + 1}" in table[2] else indices[n]
               for n in range(len(variables))]
    for variable in variables:
        if variable not in OPERATING_POINT:
            raise ReadError(f"{path}: template {name} has an unknown variable {variable}")
    if len(variables) == 1:
        k, w = interpolate(indices[0], OPERATING_POINT[variables[0]])
        if len(values) != len(indices[0]):
            raise ReadError(f"{path}: table size does not match template {name}")
        return values[k] if len(values) == 1 else values[k] * (1 - w) + values[k + 1] * w
    if len(variables) == 2:
        rows, columns = len(indices[0]), len(indices[1])
        if len(values) != rows * columns:
            raise ReadError(f"{path}: table size does not match template {name}")
        i, wi = interpolate(indices[0], OPERATING_POINT[variables[0]])
        j, wj = interpolate(indices[1], OPERATING_POINT[variables[1]])
        at = lambda r, c: values[min(r, rows - 1) * columns + min(c, columns - 1)]
        return ((at(i, j) * (1 - wj) + at(i, j + 1) * wj) * (1 - wi)
                + (at(i + 1, j) * (1 - wj) + at(i + 1, j + 1) * wj) * wi)
    raise ReadError(f"{path}: template {name} has {len(variables)} variables")


def liberty_arcs(path):
    library = parse_liberty(path)
    templates = {}
    for child in library[3]:
        if child[0] == "lu_table_template":
            variables = [child[2][key] for key in ("variable_1", "variable_2", "variable_3") if key in child[2]]
            indices = [numbers(child[2][f"index_{n + 1}"]) for n in range(len(variables))]
            templates[child[1][0]] = (variables, indices)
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
                arcs[key] = table_value(path, table, templates)
    if not arcs:
        raise ReadError(f"{path}: no timing arcs")
    return pins, arcs


TEST_PINS = ("scan_in", "scan_out", "scan_en", "test_mode")


def port_class(pin):
    base = pin.split("[")[0]
    if base in TEST_PINS:
        return "test"
    if base.startswith("rst_"):
        return "reset"
    return "functional"


def implied_shift(kind, table, change):
    """How much later the port's register clock looks from one arc's change."""
    if kind.startswith("setup"):
        return -change
    if kind.startswith("hold"):
        return change
    if kind == "rising_edge" and table.startswith("cell_"):
        return change
    return None


def compare_liberty(level, corner, old_path, new_path, tolerance, held):
    misses = []
    old_pins, old_arcs = liberty_arcs(old_path)
    new_pins, new_arcs = liberty_arcs(new_path)
    if old_pins != new_pins:
        misses.append(f"dropin/{level}/{corner}/pins: pins or directions differ")
    for key in sorted(set(old_arcs) ^ set(new_arcs)):
        misses.append(f"dropin/{level}/{corner}/arcs: {'/'.join(key)} only in {'new' if key in new_arcs else 'old'}")
    shifts = {}
    largest = {}
    for key in sorted(set(old_arcs) & set(new_arcs)):
        pin, related, kind, table = key
        change = new_arcs[key] - old_arcs[key]
        if "clock_tree_path" in kind:
            print(f"{level} {corner} lib {pin} {kind} {table}: {old_arcs[key]:.1f} -> {new_arcs[key]:.1f} ps")
            if held and abs(change) > tolerance:
                misses.append(f"dropin/{level}/{corner}/{pin}/tree: {kind} {table} moved {change:+.1f} ps")
            continue
        group = (port_class(pin), related, kind if kind in ("minimum_period", "min_pulse_width") else "ports")
        if abs(change) > abs(largest.get(group, (0.0, None))[0]):
            largest[group] = (change, key)
        shift = implied_shift(kind, table, change)
        if shift is not None and port_class(pin) == "functional":
            shifts.setdefault(related, []).append(shift)
    for related in sorted(shifts):
        values = sorted(shifts[related])
        middle = len(values) // 2
        median = values[middle] if len(values) % 2 else (values[middle - 1] + values[middle]) / 2
        print(f"{level} {corner} lib functional ports of {related}: common shift {median:+.1f} ps "
              f"over {len(values)} arcs")
        if held and abs(median) > tolerance:
            misses.append(f"dropin/{level}/{corner}/{related}/ports: functional ports shifted {median:+.1f} ps")
    for group in sorted(largest):
        change, key = largest[group]
        print(f"{level} {corner} lib {group[0]} {group[2]} of {group[1] or '-'}: largest single change "
              f"{change:+.1f} ps ({key[0]} {key[2]} {key[3]})")
    print(f"{level} {corner} lib: {len(old_arcs)} tables, {len(misses)} misses"
          f"{'' if held else ' (reported, not held)'}")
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
                    misses.append(f"dropin/{level}/sdc: {name} only in one revision")
                elif not filecmp.cmp(old_file, new_file, shallow=False):
                    misses.append(f"dropin/{level}/sdc: {name} differs")
            print(f"{level} sdc: {len(names)} files compared")
            for corner in CORNERS:
                misses += compare_liberty(level, corner, os.path.join(old_level, f"{level}_{corner}.lib"),
                                          os.path.join(new_level, f"{level}_{corner}.lib"), tolerance,
                                          level in HELD_TIMING)
    except (ReadError, ValueError, IndexError, OSError) as error:
        print(f"MISS dropin/inputs: can't compare: {error}")
        print("drop-in comparison: 1 misses")
        return 1
    for miss in misses:
        print(f"MISS {miss}")
    print(f"drop-in comparison, tolerance {tolerance:g} ps: {len(misses)} misses")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
