#!/usr/bin/env python3
"""Reach of each spare kind at the slow corner.

Usage: spare_reach.py LIBERTY RC_RULES [INPUT_SLEW_NS] [SLEW_LIMIT_NS] [PINS]

For each kind of the spare mix (and the drive-1 cells of the same functions,
for comparison), the load at which the output transition reaches the SDC's
limit (1.5 ns) with the given input slew (0.5 ns), taken from the Liberty's
rise_transition and fall_transition tables: bilinear between the table
points, and linear beyond the last load, which the table then marks. The
worst arc and edge of the cell set the figure, and the pin's max_capacitance
caps it. That load, less a few typical input pins (PINS, 4 unless given, of
the median input capacitance of the mix), is turned into microns of met2
and of met3 wire at the capacitance per micron of sky130A's max extraction
rules: a wire of the rules' width between neighbours at the routing pitch
on both sides, with the metal below and above it.
"""

import re
import sys

KINDS = ["xor2_2", "xnor2_2", "nand2_2", "nand4_2", "nor2_2", "nor4_2", "a21oi_2", "mux2_2", "inv_2", "buf_4"]
DRIVE_1 = ["xor2_1", "xnor2_1", "nand2_1", "nand4_1", "nor2_1", "nor4_1", "a21oi_1", "mux2_1", "inv_1", "buf_1"]
# Routing pitch of each layer in the technology LEF, and the layers around it
LAYERS = {"met2": (2, 0.46, 1, 3), "met3": (3, 0.68, 2, 4)}


def group_body(text, start):
    """Text of the braced group that opens at or after start."""
    open_at = text.index("{", start)
    depth = 0
    for position in range(open_at, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[open_at + 1:position]
    raise ValueError("unbalanced group")


def numbers(text):
    return [float(value) for value in re.findall(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?", text)]


def table(body, name):
    match = re.search(name + r'\s*\("[^"]*"\)\s*\{', body)
    if not match:
        return None
    text = group_body(body, match.start())
    index_1 = numbers(re.search(r'index_1\s*\("([^"]*)"\)', text).group(1))
    index_2 = numbers(re.search(r'index_2\s*\("([^"]*)"\)', text).group(1))
    rows = [numbers(row) for row in re.findall(r'"([^"]*)"', re.search(r"values\s*\((.*?)\)\s*;", text, re.S).group(1))]
    return index_1, index_2, rows


def interpolate(xs, ys, x):
    """Linear in xs, extrapolated beyond either end."""
    if x <= xs[0]:
        low = 0
    elif x >= xs[-1]:
        low = len(xs) - 2
    else:
        low = max(i for i in range(len(xs) - 1) if xs[i] <= x)
    x0, x1, y0, y1 = xs[low], xs[low + 1], ys[low], ys[low + 1]
    return y0 + (y1 - y0) * (x - x0) / (x1 - x0)


def load_for(tab, slew_in, limit):
    """Load at which the output transition reaches the limit; and whether it lies beyond the table."""
    index_1, index_2, rows = tab
    at_slew = [interpolate(index_1, [row[column] for row in rows], slew_in) for column in range(len(index_2))]
    for column in range(len(index_2) - 1):
        if at_slew[column] <= limit <= at_slew[column + 1]:
            return interpolate(at_slew[column:column + 2], index_2[column:column + 2], limit), False
    if at_slew[0] > limit:
        return 0.0, False
    return interpolate(at_slew[-2:], index_2[-2:], limit), True


def cell_reach(library, name, slew_in, limit):
    match = re.search(r'cell\s*\("sky130_fd_sc_hd__' + re.escape(name) + r'"\)\s*\{', library)
    body = group_body(library, match.start())
    inputs = {}
    best = None
    for pin in re.finditer(r'\bpin\s*\("(\w+)"\)\s*\{', body):
        pin_body = group_body(body, pin.start())
        direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body).group(1)
        if direction == "input":
            inputs[pin.group(1)] = float(re.search(r"\bcapacitance\s*:\s*([\d.]+)", pin_body).group(1))
            continue
        if direction != "output":
            continue
        max_cap = float(re.search(r"max_capacitance\s*:\s*([\d.]+)", pin_body).group(1))
        for timing in re.finditer(r"\btiming\s*\(\s*\)\s*\{", pin_body):
            timing_body = group_body(pin_body, timing.start())
            related = re.search(r'related_pin\s*:\s*"(\w+)"', timing_body).group(1)
            for edge in ("rise_transition", "fall_transition"):
                tab = table(timing_body, edge)
                if tab is None:
                    continue
                load, beyond = load_for(tab, slew_in, limit)
                if best is None or load < best[0]:
                    best = (load, beyond, related, edge.split("_")[0], pin.group(1), max_cap)
    return best, inputs


def wire_cap_per_um(rules, level, pitch, below, above):
    """Capacitance per um (pF) of a wire between neighbours at the pitch, over and under metal."""
    header = "Metal %d OVER %d UNDER %d" % (level, below, above)
    match = re.search(re.escape(header) + r"\s*\nDIST count \d+ width ([\d.]+)\n(.*?)END DIST", rules, re.S)
    width = float(match.group(1))
    rows = [numbers(line) for line in match.group(2).strip().splitlines()]
    spacing = pitch - width
    distances = [row[0] for row in rows]
    coupling = interpolate(distances, [row[1] for row in rows], spacing)
    ground = interpolate(distances, [row[2] for row in rows], spacing)
    return 2 * coupling + ground, header, width, spacing, coupling, ground


def main():
    liberty_path, rules_path = sys.argv[1], sys.argv[2]
    slew_in = float(sys.argv[3]) if len(sys.argv) > 3 else 0.5
    limit = float(sys.argv[4]) if len(sys.argv) > 4 else 1.5
    pins = int(sys.argv[5]) if len(sys.argv) > 5 else 4
    library = open(liberty_path).read()
    rules = open(rules_path).read()

    results = {}
    pin_caps = []
    for name in KINDS + DRIVE_1:
        results[name] = cell_reach(library, name, slew_in, limit)
        if name in KINDS:
            pin_caps += list(results[name][1].values())
    pin_caps.sort()
    pin_cap = pin_caps[len(pin_caps) // 2]

    print("spare_reach: %s" % liberty_path)
    print("spare_reach: input slew %.2f ns, output transition limit %.2f ns" % (slew_in, limit))
    per_um = {}
    for layer, (level, pitch, below, above) in LAYERS.items():
        value, header, width, spacing, coupling, ground = wire_cap_per_um(rules, level, pitch, below, above)
        per_um[layer] = value
        print("spare_reach: %s %.4f fF/um from '%s' of %s, width %.2f um, spacing %.2f um: 2 x %.4f coupling + %.4f ground"
              % (layer, value * 1000, header, rules_path, width, spacing, coupling * 1000, ground * 1000))
    print("spare_reach: %d input pins of %.4f pF (median input pin of the mix) come off the load" % (pins, pin_cap))
    print()
    print("%-9s %-10s %9s %9s %9s %9s %9s  %s" % ("cell", "arc", "load_pF", "max_cap", "reach_pF", "met2_um", "met3_um", "note"))
    for name in KINDS + DRIVE_1:
        (load, beyond, related, edge, output, max_cap), inputs = results[name]
        reach = min(load, max_cap)
        wire = max(reach - pins * pin_cap, 0.0)
        notes = []
        if beyond:
            notes.append("beyond the table's last load")
        if max_cap < load:
            notes.append("max_capacitance binds")
        if name in DRIVE_1:
            notes.append("drive 1, for comparison")
        print("%-9s %-10s %9.4f %9.4f %9.4f %9.0f %9.0f  %s" % (
            name, "%s>%s %s" % (related, output, edge), load, max_cap, reach,
            wire / per_um["met2"], wire / per_um["met3"], ", ".join(notes)))


if __name__ == "__main__":
    main()
