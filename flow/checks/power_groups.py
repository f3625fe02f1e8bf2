"""Power of one level's sign-off power list, by group and by unit.

usage: python3 flow/checks/power_groups.py INSTANCES_TSV [--config signoff/NAME.toml]
           [--report REPORT_JSON] [--partition CELL=REPORT_JSON ...]
"""

import argparse
import json
import math
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
TOLERANCE_MW = 0.1

GROUPS = {
    "sram_clock": "SRAM clock pins",
    "sram_stated": "SRAM stated power",
    "sram_leakage": "SRAM leakage",
    "flops": "flip-flops",
    "clock_tree": "clock tree buffers",
    "logic": "combinational, clock gates",
    "partitions": "partitions",
}
OWN_GROUPS = [group for group in GROUPS if group != "partitions"]
SHORT = {
    "sram_clock": "SRAM clk",
    "sram_stated": "SRAM spec",
    "sram_leakage": "SRAM leak",
    "flops": "flops",
    "clock_tree": "clk tree",
    "logic": "logic",
    "partitions": "partition",
}

STANDARD_CELL = re.compile(r"\w+_ASAP7_75t_[A-Z]+")
GATE = re.compile(r"ICG\w*_ASAP7_75t_[A-Z]+")
FLOP = re.compile(r"(S?DFF|SDF|ASYNC_DFF|DHL|DLL)\w*_ASAP7_75t_[A-Z]+")
# tree builder, SRAM clock pin and early leaf buffers of the clock tree step
CLOCK_TREE = re.compile(r"(clkbuf|sram_clkbuf|leafdelay)_\w*")
GENERATE_SCOPE = re.compile(r"\w+\[\d+\]")
SPLIT_UNITS = {"u_spine"}


class Failure(Exception):
    def __init__(self, text, key="inputs"):
        super().__init__(text)
        self.key = key


def stated_macro_power(config_path):
    """{macro: mW} from power.macro_mw of a sign-off configuration and its includes."""
    stated = {}
    pending = [Path(config_path)]
    while pending:
        path = pending.pop()
        try:
            with open(path, "rb") as config_file:
                config = tomllib.load(config_file)
        except (OSError, tomllib.TOMLDecodeError) as error:
            raise Failure(f"configuration {path}: {error}")
        stated |= config.get("power", {}).get("macro_mw", {})
        includes = config.get("include", [])
        pending += [Path(name) for name in ([includes] if isinstance(includes, str) else includes)]
    return stated


def read_list(path):
    """Rows of the power list as (instance, cell, internal, switching, leakage, total) in W."""
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise Failure(f"{path}: {error}")
    if not lines:
        raise Failure(f"{path}: empty file")

    header = lines[0].split("\t")
    missing = [column for column in COLUMNS if column not in header]
    if missing:
        raise Failure(f"{path}: no column {', '.join(missing)} in the header")
    index = [header.index(column) for column in COLUMNS]

    rows = []
    seen = set()
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != len(header):
                raise ValueError(f"{len(fields)} fields, not {len(header)}")
            instance, cell = fields[index[0]], fields[index[1]]
            if not instance or not cell:
                raise ValueError("no instance or cell name")
            if instance in seen:
                raise ValueError(f"instance {instance} listed twice")
            values = [float(fields[column]) for column in index[2:]]
            if not all(math.isfinite(value) for value in values):
                raise ValueError("a figure that is not a number")
        except ValueError as error:
            raise Failure(f"{path} line {number}: {error}: {line!r}")
        seen.add(instance)
        rows.append((instance, cell, *values))
    if not rows:
        raise Failure(f"{path}: no instances")
    return rows


def unit_of(instance):
    """The first level of the instance path, or two where the first is a generate scope or the spine."""
    scopes = instance.split(".")[:-1]
    if not scopes:
        return "(top module)"
    depth = 2 if GENERATE_SCOPE.fullmatch(scopes[0]) or scopes[0] in SPLIT_UNITS else 1
    return ".".join(scopes[:depth])


def read_report(path):
    try:
        with open(path) as report_file:
            report = json.load(report_file)
    except (OSError, ValueError) as error:
        raise Failure(f"{path}: {error}")
    if not isinstance(report, dict):
        raise Failure(f"{path}: not a sign-off report")
    return report


def report_inputs(report, path):
    """{file: hash} of the files that the run read."""
    inputs = report.get("inputs")
    if not isinstance(inputs, dict) or not inputs:
        raise Failure(f"{path} lists no inputs, so its build cannot be told")
    return inputs


def partition_power(cell, partition_reports, level_report, level_report_path):
    """mW of a partition's own sign-off run, from its report of the same build as this level's."""
    if cell not in partition_reports:
        raise Failure(f"{cell} is no standard cell and has no power.macro_mw, and no --partition {cell}=REPORT_JSON names its report")
    report_path = partition_reports[cell]
    report = read_report(report_path)

    # Both runs record the hash of every file that they read, the partition's
    # GDS among them. One build gives both runs the same copy of every file.
    own = report_inputs(report, report_path)
    level = report_inputs(level_report, level_report_path)
    shared = sorted(set(own) & set(level))
    layouts = [name for name in shared if name.endswith(".gds")]
    if not layouts:
        raise Failure(f"{report_path} and {level_report_path} list no GDS in common, so {cell}'s report cannot be tied to this build", "build")
    differing = sorted((name for name in shared if own[name] != level[name]), key=lambda name: not name.endswith(".gds"))
    if differing:
        name = differing[0]
        raise Failure(f"{report_path} was run on {name} {str(own[name])[:12]} and {level_report_path} on {str(level[name])[:12]}"
                      f" ({len(differing)} of {len(shared)} shared inputs differ), so {cell}'s report is of another build", "build")

    try:
        milliwatts = report["figures"]["power_mw"]
    except (KeyError, TypeError) as error:
        raise Failure(f"{report_path} gives no power_mw for {cell} ({error})")
    if not isinstance(milliwatts, (int, float)) or milliwatts <= 0:
        raise Failure(f"{report_path} gives power_mw {milliwatts!r} for {cell}")
    return float(milliwatts), layouts


def groups_of(rows, stated, partition_reports, level_report, level_report_path):
    """{unit: {group: mW}}, the clock gates' mW, {partition cell: mW of its own run} and the files that tie each partition."""
    table = defaultdict(lambda: defaultdict(float))
    gates = 0.0
    partitions = {}
    ties = {}
    for instance, cell, internal, switching, leakage, _ in rows:
        unit = table[unit_of(instance) if STANDARD_CELL.fullmatch(cell) or cell in stated else instance]
        milliwatts = (internal + switching + leakage) * 1e3
        if cell in stated:
            # The read data nets' switching, under 0.01 mW a macro, counts with the pins.
            unit["sram_clock"] += (internal + switching) * 1e3
            unit["sram_leakage"] += leakage * 1e3
            unit["sram_stated"] += stated[cell]
        elif not STANDARD_CELL.fullmatch(cell):
            if cell not in partitions:
                if level_report is None:
                    raise Failure(f"{cell} is a partition, and {level_report_path}, which must tie it to this build, cannot be read")
                partitions[cell], ties[cell] = partition_power(cell, partition_reports, level_report, level_report_path)
            unit["partitions"] += milliwatts + partitions[cell]
        elif FLOP.fullmatch(cell):
            unit["flops"] += milliwatts
        elif CLOCK_TREE.fullmatch(instance.split(".")[-1]):
            unit["clock_tree"] += milliwatts
        else:
            unit["logic"] += milliwatts
            if GATE.fullmatch(cell):
                gates += milliwatts
    missing = sorted(set(stated) - {row[1] for row in rows})
    if missing:
        raise Failure(f"power.macro_mw names {', '.join(missing)}, which the list does not hold")
    unused = sorted(set(partition_reports) - set(partitions))
    if unused:
        raise Failure(f"--partition names {', '.join(unused)}, which the list does not hold")
    return table, gates, partitions, ties


def report_figures(level_report):
    """The level's sign-off power figures in mW, where its report holds them."""
    try:
        figures = level_report["figures"]
        return {name: float(figures[name]) for name in ("power_mw", "sequential_power_mw", "clock_power_mw",
                                                        "combinational_power_mw", "macro_power_mw")}
    except (KeyError, TypeError, ValueError):
        return None


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def main(arguments):
    parser = argparse.ArgumentParser(description="Power of a sign-off power list by group and by unit.")
    parser.add_argument("instances")
    parser.add_argument("--config", help="sign-off configuration (default: signoff/NAME.toml, NAME from the list's folder)")
    parser.add_argument("--report", help="the level's sign-off report (default: report.json of the list's run)")
    parser.add_argument("--partition", action="append", default=[], metavar="CELL=REPORT_JSON",
                        help="a partition's sign-off report of the same build, once for each partition in the list")
    options = parser.parse_args(arguments)

    list_path = Path(options.instances)
    level_folder = list_path.parent.parent
    config_path = options.config or f"signoff/{level_folder.name}.toml"
    level_report_path = Path(options.report) if options.report else level_folder / "report.json"
    try:
        partition_reports = {}
        for entry in options.partition:
            cell, _, path = entry.partition("=")
            if not cell or not path or cell in partition_reports:
                raise Failure(f"--partition {entry}: give each partition once, as CELL=REPORT_JSON")
            partition_reports[cell] = Path(path)
        try:
            level_report = read_report(level_report_path)
        except Failure:
            level_report = None
        stated = stated_macro_power(config_path)
        rows = read_list(list_path)
        table, gates, partitions, ties = groups_of(rows, stated, partition_reports, level_report, level_report_path)
    except Failure as error:
        print(f"MISS power-groups/{error.key}: {error}")
        print("power groups: 1 misses")
        return 1

    totals = {group: sum(unit[group] for unit in table.values()) for group in GROUPS}
    own = sum(totals[group] for group in OWN_GROUPS)
    grand = own + totals["partitions"]
    added = totals["sram_stated"] + sum(partitions[row[1]] for row in rows if row[1] in partitions)
    listed = sum(row[5] for row in rows) * 1e3

    # groups
    print(f"power of {list_path}, {len(rows)} instances, macro power from {config_path}")
    print()
    print(f"{'group':<28} {'mW':>8}")
    for group in OWN_GROUPS:
        print(f"{GROUPS[group]:<28} {totals[group]:8.2f}")
    if partitions:
        print(f"{'own cells':<28} {own:8.2f}")
        for cell, milliwatts in sorted(partitions.items()):
            copies = sum(1 for row in rows if row[1] == cell)
            print(f"{cell:<28} {copies * milliwatts:8.2f}  ({copies} x {milliwatts:.2f} mW of its own run)")
    print(f"{'total':<28} {grand:8.2f}")

    # units
    shown = OWN_GROUPS + (["partitions"] if partitions else [])
    print()
    print(f"{'unit':<28}" + "".join(f" {SHORT[group]:>9}" for group in shown) + f" {'total':>9}")
    for name in sorted(table, key=natural):
        unit = table[name]
        print(f"{name:<28}" + "".join(f" {unit[group]:9.2f}" for group in shown) + f" {sum(unit.values()):9.2f}")
    print()

    misses = 0
    text = f"the groups less the added power give {grand - added:.2f} mW, the list's total_w {listed:.2f} mW"
    if listed <= 0 or abs(grand - added - listed) > TOLERANCE_MW:
        print(f"MISS power-groups/total: {text}")
        misses += 1
    else:
        print(f"ok: {text}")
    for cell, layouts in sorted(ties.items()):
        print(f"ok: {partition_reports[cell]} is of the build of {level_report_path} ({', '.join(layouts)})")

    # The level's own report, where there is one, must give the same flops,
    # clock network and logic, which shows that the names above found them.
    figures = None if level_report is None else report_figures(level_report)
    if figures is None:
        print(f"not compared: {level_report_path} holds no power figures")
    else:
        compared = [
            ("sequential_power_mw", totals["flops"], "flip-flops"),
            ("clock_power_mw", totals["clock_tree"] + gates, "clock tree buffers and clock gates"),
            ("combinational_power_mw", totals["logic"] - gates, "combinational cells"),
        ]
        if not partitions:
            compared.append(("macro_power_mw", totals["sram_clock"] + totals["sram_stated"] + totals["sram_leakage"], "SRAMs"))
            compared.append(("power_mw", grand, "total"))
        for figure, milliwatts, text in compared:
            line = f"{text} {milliwatts:.2f} mW, the report's {figure} {figures[figure]:.2f} mW"
            if abs(milliwatts - figures[figure]) > TOLERANCE_MW:
                print(f"MISS power-groups/{figure}: {line}")
                misses += 1
            else:
                print(f"ok: {line}")
        # Sign-off adds a partition's own run only where it finds that run's
        # report, so its total can leave a partition out.
        if partitions:
            print(f"note: the report's power_mw is {figures['power_mw']:.2f} mW, against {grand:.2f} mW here "
                  f"with every partition at the power of its own run")

    print(f"power groups: {misses} misses")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
