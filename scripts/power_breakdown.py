#!/usr/bin/env python3
# Power of a sign-off result by kind and by unit, or of two results side by side
#
# power_breakdown.py [--registers] RESULT [RESULT_AFTER]

import argparse
import json
import math
import os
import re
import sys

FIGURES = [
    ("power_mw", "total"),
    ("internal_power_mw", "internal"),
    ("switching_power_mw", "switching"),
    ("leakage_power_mw", "leakage"),
    ("clock_power_mw", "clock"),
    ("sequential_power_mw", "sequential"),
    ("combinational_power_mw", "combinational"),
    ("macro_power_mw", "macro"),
]
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
KINDS = ["sequential", "combinational", "macro"]

# Flops, latches and clock gates, but not the delay cells (dly*)
SEQUENTIAL = re.compile(r"^(sedf|sdf|edf|df|sdl|dl(?!y))")
STANDARD_CELL = re.compile(r"^sky130_fd_sc_\w+?__(\w+?)(_\d+)?$")
PHYSICAL = re.compile(r"^(fill|decap|tap|diode)")
INDEX = re.compile(r"\[\d+\]")

# Top-level cells by name
TOP_LEVEL = [
    (re.compile(r"^(clock_trunk_|gate_delay)"), "clock trunk"),
    (re.compile(r"^clkbuf_.*timebase_clk"), "clock leaves, timebase_clk"),
    (re.compile(r"^clkbuf_.*clock_trunk_"), "clock leaves, clk"),
    (re.compile(r"^clkbuf_"), "clock leaves, gated clocks"),
    (re.compile(r"^port_"), "port buffers"),
    (re.compile(r"^spare_"), "spare cells"),
    (re.compile(r"^(rebuffer|load_slew|max_cap|antbuf|remap)\d"), "repair buffers"),
    (re.compile(r"^(FILLER|TAP|PHY|ANTENNA)_"), "fill, taps and diodes"),
]

# Sub-blocks that get rows of their own, with the indices kept or merged
SPLITS = {
    "u_bank_router": (re.compile(r"^g_queue\[\d+\]$"), True),
    "u_gate_frame": (re.compile(r"^u_(cardiac|respiratory)$"), True),
    "u_config": (re.compile(r"^g_frame_table\[\d+\]$"), False),
}


class ResultError(Exception):
    pass


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise ResultError(f"{where}: '{text}' is not a number")
    if not math.isfinite(value):
        raise ResultError(f"{where}: '{text}' is not a finite number")
    return value


def read_report(folder):
    path = os.path.join(folder, "report.json")
    if not os.path.isfile(path):
        raise ResultError(f"{path}: no such file")
    try:
        with open(path) as handle:
            report = json.load(handle)
    except json.JSONDecodeError as error:
        raise ResultError(f"{path}: not valid JSON ({error})")
    figures = report.get("figures")
    if not isinstance(figures, dict):
        raise ResultError(f"{path}: no figures")
    values = {}
    for key in [key for key, _ in FIGURES] + ["workload_ns"]:
        value = figures.get(key)
        if value is None:
            raise ResultError(f"{path}: figure {key} is missing")
        if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
            raise ResultError(f"{path}: figure {key} is not a number ({value!r})")
        values[key] = float(value)
    return report.get("name", "?"), values


def unit_of(instance, cell):
    parts = instance.split(".")
    if len(parts) == 1:
        for pattern, unit in TOP_LEVEL:
            if pattern.match(instance):
                return unit
        if cell_kind(cell)[1]:
            return "fill, taps and diodes"
        return "top level"
    unit = parts[0]
    if unit in SPLITS and len(parts) > 2:
        pattern, keep_index = SPLITS[unit]
        if pattern.match(parts[1]):
            block = parts[1] if keep_index else INDEX.sub("", parts[1])
            return f"{unit}.{block}"
    return unit


def cell_kind(cell):
    """Kind of a cell and whether it is a physical-only cell."""
    match = STANDARD_CELL.match(cell)
    if not match:
        return "macro", False
    base = match.group(1)
    if SEQUENTIAL.match(base):
        return "sequential", False
    return "combinational", bool(PHYSICAL.match(base))


def is_register(cell):
    match = STANDARD_CELL.match(cell)
    return bool(match) and bool(re.match(r"^(sedf|sdf|edf|df)", match.group(1)))


def read_instances(folder):
    path = os.path.join(folder, "power", "instances.tsv")
    if not os.path.isfile(path):
        raise ResultError(f"{path}: no such file")
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        missing = [column for column in COLUMNS if column not in header]
        if missing:
            raise ResultError(f"{path}: column {', '.join(missing)} missing from the header")
        position = {column: header.index(column) for column in COLUMNS}
        rows = []
        for line_number, line in enumerate(handle, start=2):
            if not line.endswith("\n"):
                raise ResultError(f"{path}:{line_number}: last line has no end, the file may be cut short")
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise ResultError(f"{path}:{line_number}: {len(fields)} fields, the header has {len(header)}")
            instance = fields[position["instance"]]
            cell = fields[position["cell"]]
            if not instance or not cell:
                raise ResultError(f"{path}:{line_number}: empty instance or cell name")
            where = f"{path}:{line_number}"
            internal, switching, leakage, total = (
                number(fields[position[column]], where) for column in COLUMNS[2:])
            if not math.isclose(internal + switching + leakage, total, rel_tol=1e-6, abs_tol=1e-15):
                raise ResultError(f"{where}: total_w {total} is not the sum of its parts")
            rows.append((instance, cell, internal, switching, leakage, total))
    if not rows:
        raise ResultError(f"{path}: no instance rows")
    return rows


class Result:
    def __init__(self, folder):
        self.folder = folder
        self.name, self.figures = read_report(folder)
        rows = read_instances(folder)

        self.units = {}
        self.registers = {}
        self.counts = {}
        parts = {"internal": 0.0, "switching": 0.0, "leakage": 0.0}
        self.macro_liberty = 0.0
        self.macros = 0
        for instance, cell, internal, switching, leakage, total in rows:
            parts["internal"] += internal
            parts["switching"] += switching
            parts["leakage"] += leakage
            unit = unit_of(instance, cell)
            kind = cell_kind(cell)[0]
            split = self.units.setdefault(unit, {})
            split[kind] = split.get(kind, 0.0) + total * 1e3
            if kind == "macro":
                self.macro_liberty += total * 1e3
                self.macros += 1
            if is_register(cell):
                self.counts[unit] = self.counts.get(unit, 0) + 1
                group = (unit, register_name(instance, unit))
                bits, power = self.registers.get(group, (0, 0.0))
                self.registers[group] = (bits + 1, power + total * 1e3)

        # The instance table must add up to the report's own figures
        for key in ("internal", "switching", "leakage"):
            figure = self.figures[f"{key}_power_mw"]
            if not math.isclose(parts[key] * 1e3, figure, rel_tol=1e-3, abs_tol=1e-3):
                raise ResultError(
                    f"{folder}: instances.tsv gives {parts[key] * 1e3:.3f} mW of {key} power, "
                    f"report.json {figure:.3f} mW")
        liberty = sum(parts.values()) * 1e3
        self.macro_added = self.figures["power_mw"] - liberty
        by_kind = sum(self.figures[f"{key}_power_mw"] for key in ("clock", "sequential", "combinational", "macro"))
        if not math.isclose(by_kind, self.figures["power_mw"], rel_tol=1e-4):
            raise ResultError(f"{folder}: clock, sequential, combinational and macro power add up to "
                              f"{by_kind:.3f} mW, not the total {self.figures['power_mw']:.3f} mW")
        if self.macro_added < -1e-3:
            raise ResultError(f"{folder}: report total {self.figures['power_mw']:.3f} mW is below the "
                              f"instances' {liberty:.3f} mW")
        if self.macros == 0 and self.macro_added > 1e-3:
            raise ResultError(f"{folder}: {self.macro_added:.3f} mW added to macros, but no macro instance")


def register_name(instance, unit):
    """Register of a flop instance within its unit, without bit indices."""
    name = INDEX.sub("", instance.split("$")[0])
    prefix = INDEX.sub("", unit) + "."
    name = name[len(prefix):] if name.startswith(prefix) else name
    return "unnamed flops" if re.match(r"^(.*\.)?_\d+_$", name) else name


def mw(value):
    if value is None:
        return "-"
    text = f"{value:.3f}"
    return "0.000" if text == "-0.000" else text


def difference(before, after):
    if before is None and after is None:
        return "-"
    text = f"{(after or 0.0) - (before or 0.0):+.3f}"
    return "+0.000" if text == "-0.000" else text


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    lines = []
    for index, row in enumerate([header] + rows):
        cells = [str(cell).ljust(width) if position == 0 else str(cell).rjust(width)
                 for position, (cell, width) in enumerate(zip(row, widths))]
        lines.append("  ".join(cells).rstrip())
        if index == 0:
            lines.append("  ".join("-" * width for width in widths))
    return "\n".join(lines)


def kind_rows(result):
    figures = result.figures
    rows = [(label, figures[key]) for key, label in FIGURES]
    rows.append(("macro, Liberty", result.macro_liberty))
    rows.append(("macro, added by the check", result.macro_added))
    return rows


def unit_order(results):
    names = set()
    for result in results:
        names.update(result.units)
    clock = sorted(name for name in names if name.startswith("clock "))
    other = sorted(name for name in names if not name.startswith("u_") and name not in clock)
    units = sorted(name for name in names if name.startswith("u_"))
    return units + other + clock


def unit_cells(result, unit):
    split = result.units.get(unit)
    if split is None:
        return [None] * 4
    return [split.get(kind) for kind in KINDS] + [sum(split.values())]


def print_single(result, registers):
    print(f"{result.name}: {result.folder}")
    print(f"workload {result.figures['workload_ns']:.1f} ns, {result.macros} macros, "
          f"{result.macro_added / result.macros if result.macros else 0.0:.3f} mW added to each\n")
    print(table(["power by kind", "mW"], [(label, mw(value)) for label, value in kind_rows(result)]))
    print()

    rows = []
    for unit in unit_order([result]):
        cells = unit_cells(result, unit)
        rows.append([unit, result.counts.get(unit, "-")] + [mw(value) for value in cells])
    total = sum(unit_cells(result, unit)[3] for unit in result.units)
    rows.append(["instances", sum(result.counts.values()), "", "", "", mw(total)])
    rows.append(["macro, added by the check", "", "", "", mw(result.macro_added), mw(result.macro_added)])
    rows.append(["total", "", "", "", "", mw(total + result.macro_added)])
    print(table(["power by unit (mW)", "registers"] + KINDS + ["total"], rows))

    if registers:
        print()
        rows = sorted(result.registers.items(), key=lambda item: -item[1][1])
        print(table(["register group (unit)", "register", "bits", "mW"],
                    [[unit, name, bits, mw(power)] for (unit, name), (bits, power) in rows]))


def print_pair(before, after, registers):
    print(f"before  {before.name}: {before.folder}")
    print(f"after   {after.name}: {after.folder}\n")

    rows = []
    for (label, old), (_, new) in zip(kind_rows(before), kind_rows(after)):
        rows.append([label, mw(old), mw(new), difference(old, new)])
    old, new = before.figures["workload_ns"], after.figures["workload_ns"]
    rows.append(["workload (ns)", f"{old:.1f}", f"{new:.1f}", f"{new - old:+.1f}"])
    print(table(["power by kind (mW)", "before", "after", "change"], rows))
    print()

    rows = []
    for unit in unit_order([before, after]):
        old = unit_cells(before, unit)
        new = unit_cells(after, unit)
        rows.append([unit] + [mw(value) for value in old] + [mw(value) for value in new]
                    + [difference(old[3], new[3])])
    for label, old, new in [("macro, added by the check", before.macro_added, after.macro_added),
                            ("total", before.figures["power_mw"], after.figures["power_mw"])]:
        rows.append([label, "", "", "", mw(old), "", "", "", mw(new), difference(old, new)])
    header = ["power by unit (mW)"] + ["seq.", "comb.", "macro", "before"] \
        + ["seq.", "comb.", "macro", "after", "change"]
    print(table(header, rows))

    if registers:
        print()
        groups = sorted(set(before.registers) | set(after.registers),
                        key=lambda group: -max(before.registers.get(group, (0, 0.0))[1],
                                               after.registers.get(group, (0, 0.0))[1]))
        rows = []
        for group in groups:
            old = before.registers.get(group)
            new = after.registers.get(group)
            rows.append([group[0], group[1], old[0] if old else "-", mw(old[1] if old else None),
                         new[0] if new else "-", mw(new[1] if new else None),
                         difference(old[1] if old else None, new[1] if new else None)])
        print(table(["register group (unit)", "register", "bits", "before", "bits", "after", "change"], rows))


def main():
    parser = argparse.ArgumentParser(description="Power of sign-off results by kind and by unit")
    parser.add_argument("results", nargs="+", metavar="RESULT", help="sign-off result folder, before then after")
    parser.add_argument("--registers", action="store_true", help="also list the power of each register group")
    arguments = parser.parse_args()
    if len(arguments.results) > 2:
        parser.error("at most two result folders")

    try:
        results = [Result(folder) for folder in arguments.results]
    except (ResultError, OSError) as error:
        print(f"power_breakdown: {error}", file=sys.stderr)
        return 1

    if len(results) == 1:
        print_single(results[0], arguments.registers)
    else:
        print_pair(results[0], results[1], arguments.registers)
    return 0


if __name__ == "__main__":
    sys.exit(main())
