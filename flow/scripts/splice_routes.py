#!/usr/bin/env python3
"""Puts the held-routing session's wires of the listed nets into a DEF."""

import sys


def net_entries(path):
    """NETS entries of a DEF by net name, each as its lines, and the file's lines"""
    with open(path) as handle:
        lines = handle.readlines()
    entries = {}
    inside = False
    current = None
    for number, line in enumerate(lines):
        stripped = line.strip()
        if stripped.startswith("NETS "):
            inside = True
            continue
        if stripped.startswith("END NETS"):
            inside = False
            continue
        if not inside:
            continue
        if stripped.startswith("- ") and current is None:
            current = [stripped.split()[1], number]
        if current is not None and stripped.endswith(";"):
            entries[current[0]] = (current[1], number + 1)
            current = None
    return lines, entries


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: splice_routes.py BASE.def ROUTED.def NETS.txt OUT.def")
    patched_path, scratch_path, touched_path, out_path = sys.argv[1:]
    with open(touched_path) as handle:
        touched = [line.strip() for line in handle if line.strip()]
    lines, entries = net_entries(patched_path)
    scratch_lines, scratch_entries = net_entries(scratch_path)
    replacements = []
    for name in touched:
        escaped = name.replace("[", "\\[").replace("]", "\\]")
        key = escaped if escaped in entries else name
        if key not in entries or key not in scratch_entries:
            sys.exit(f"splice_routes: net {name} is missing from one of the DEFs")
        start, end = scratch_entries[key]
        text = scratch_lines[start:end]
        pins = sum(line.count("( ") for line in text[:1] + [l for l in text[1:] if "ROUTED" not in l and "NEW" not in l])
        if pins > 1 and not any("ROUTED" in line for line in text):
            sys.exit(f"splice_routes: net {name} with {pins} pins was left unrouted")
        replacements.append((entries[key], text))
    for (start, end), text in sorted(replacements, reverse=True):
        lines[start:end] = text
    with open(out_path, "w") as handle:
        handle.writelines(lines)
    print(f"splice_routes: {len(replacements)} nets spliced into {out_path}")


if __name__ == "__main__":
    main()
