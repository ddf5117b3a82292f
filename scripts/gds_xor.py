"""Layer by layer XOR of two merged GDS files of the block.

python scripts/gds_xor.py START.gds FINAL.gds

Prints each layer that differs, with its shape count and area. Exits 1 if a
layer other than the interconnect's drawing and cut layers differs, or if
either file has no layers.
"""

import sys

import klayout.db as db

# sky130 interconnect: li1 and met1 to met5 (drawing), mcon and via to via4
INTERCONNECT = {
    (67, 20): "li1",
    (67, 44): "mcon",
    (68, 20): "met1",
    (68, 44): "via",
    (69, 20): "met2",
    (69, 44): "via2",
    (70, 20): "met3",
    (70, 44): "via3",
    (71, 20): "met4",
    (71, 44): "via4",
    (72, 20): "met5",
}


def load(path):
    layout = db.Layout()
    layout.read(path)
    if layout.top_cell() is None:
        raise SystemExit(f"FAIL {path}: no top cell")
    return layout


start = load(sys.argv[1])
final = load(sys.argv[2])
store = db.DeepShapeStore()
store.threads = 4

layers = set()
for layout in (start, final):
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layers.add((info.layer, info.datatype))
if not layers:
    raise SystemExit("FAIL no layers")


def region(layout, key):
    index = layout.find_layer(*key)
    if index is None:
        return db.Region()
    return db.Region(layout.top_cell().begin_shapes_rec(index), store)


failures = 0
differing = []
for key in sorted(layers):
    difference = region(start, key) ^ region(final, key)
    if difference.is_empty():
        continue
    name = INTERCONNECT.get(key, "not interconnect")
    area = difference.area() * start.dbu * start.dbu
    differing.append(name)
    print(f"{key[0]}/{key[1]:<3} {name:<17} {difference.count():7d} shapes {area:12.3f} um2")
    if key not in INTERCONNECT:
        failures += 1

print(f"layers compared: {len(layers)}, differing: {len(differing)} ({', '.join(differing) or 'none'})")
if failures:
    print(f"FAIL {failures} layers other than interconnect differ")
    sys.exit(1)
print("gds_xor: only interconnect layers differ")
