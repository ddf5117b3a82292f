#!/usr/bin/env python3
# Registers of flat netlists compared by instance name
#
# check_registers.py --lib LIB [--lib LIB ...] REFERENCE NETLIST [NETLIST ...]

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}


def read_cells(paths):
    """Kind of every cell in the Liberty files: flip-flop, latch, clock gate or logic."""
    kinds = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
                if match:
                    name = match.group(1)
                    kinds[name] = "logic"
                    continue
                if name is None:
                    continue
                if re.match(r"\s*ff\s*\(", line):
                    kinds[name] = "flip-flop"
                elif re.match(r"\s*latch\s*\(", line):
                    kinds[name] = "latch"
                elif "clock_gating_integrated_cell" in line:
                    kinds[name] = "clock gate"
    return kinds


def read_registers(path, kinds):
    """Register instances of a flat netlist, by name, with their kind."""
    registers = {}
    modules = 0
    unknown = set()
    unparsed = []
    with open(path) as handle:
        for line in handle:
            if re.match(r"\s*module\b", line):
                modules += 1
                continue
            match = INSTANCE.match(line)
            if not match or match.group(1) in KEYWORDS:
                words = line.split()
                if words and words[0] in kinds:
                    unparsed.append(line.strip())
                continue
            cell, instance = match.groups()
            if cell not in kinds:
                unknown.add(cell)
                continue
            if kinds[cell] != "logic":
                registers[instance.lstrip("\\")] = kinds[cell]
    return registers, modules, unknown, unparsed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("reference")
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()

    failures = []
    kinds = read_cells(arguments.lib)
    if not any(kind == "flip-flop" for kind in kinds.values()):
        print("check_registers: FAIL, no flip-flop in the Liberty files")
        return 1

    # Registers of each netlist
    found = {}
    for path in [arguments.reference] + arguments.netlists:
        try:
            registers, modules, unknown, unparsed = read_registers(path, kinds)
        except OSError as error:
            print(f"check_registers: FAIL, {error}")
            return 1
        counts = {kind: 0 for kind in ("flip-flop", "latch", "clock gate")}
        for kind in registers.values():
            counts[kind] += 1
        print(f"{path}: {counts['flip-flop']} flip-flops, {counts['latch']} latches, "
              f"{counts['clock gate']} clock gates")
        if modules != 1:
            failures.append(f"{path} holds {modules} modules, not one flat module")
        if unknown:
            failures.append(f"{path} has cells that no Liberty file describes: {' '.join(sorted(unknown))}")
        if unparsed:
            failures.append(f"{path} has {len(unparsed)} cell lines not read as instances, first: {unparsed[0]}")
        if counts["flip-flop"] == 0:
            failures.append(f"{path} has no flip-flop")
        found[path] = registers

    # Names and kinds against the reference. A renamed register shows as one
    # removed and one added.
    reference = found[arguments.reference]
    for path in arguments.netlists:
        registers = found[path]
        added = sorted(set(registers) - set(reference))
        removed = sorted(set(reference) - set(registers))
        changed = sorted(name for name in set(registers) & set(reference) if registers[name] != reference[name])
        print(f"{path} against {arguments.reference}: {len(added)} added, {len(removed)} removed, "
              f"{len(changed)} of another kind")
        for name in added[:20]:
            failures.append(f"{path}: {name} added")
        for name in removed[:20]:
            failures.append(f"{path}: {name} removed")
        for name in changed[:20]:
            failures.append(f"{path}: {name} is a {registers[name]}, a {reference[name]} in the reference")
        if len(added) > 20 or len(removed) > 20 or len(changed) > 20:
            failures.append(f"{path}: more differences than listed")

    for text in failures:
        print(f"FAIL {text}")
    print("check_registers: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
