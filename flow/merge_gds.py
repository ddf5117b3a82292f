# GDS of the routed block: the DEF's wires and pins, with every cell's own layout
#
# klayout -zz -r flow/merge_gds.py -rd def_file=D -rd gds_file=G -rd tech_file=LYT
#   -rd lef_files="TECH CELLS ..." -rd cell_gds="CELLS.gds ..."

import sys

import klayout.db as db

lefs = [path for path in lef_files.split()]
libraries = [path for path in cell_gds.split()]

# The technology's LEF/DEF mapping, with the LEF files given by full path,
# since the .lyt names them relative to the DEF's folder
technology = db.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Cells drawn in the libraries lose the abstract that the LEF gave them
drawn = set()
for path in libraries:
    library = db.Layout()
    library.read(path)
    drawn.update(cell.name for cell in library.each_cell())
used = set()
for index in top.called_cells():
    used.add(layout.cell(index).name)
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and cell.name in drawn:
        cell.clear()
for path in libraries:
    layout.read(path)

# Every placed cell must have a layout, vias of the DEF aside
missing = sorted(name for name in used if name not in drawn and not name.startswith("VIA"))
empty = sorted(name for name in used if name in drawn and layout.cell(layout.cell_by_name(name)).is_empty())
if missing or empty:
    print("cells without a layout: " + " ".join(missing + empty))
    sys.exit(1)

# Pins on the drawing layers too: datatype 16 holds the pin shapes, and the
# top level's wires can stop short of them unless they are also on 20
copied = 0
for layer_index in layout.layer_indexes():
    info = layout.get_info(layer_index)
    if info.datatype == 16 and 67 <= info.layer <= 72:
        drawing = layout.layer(info.layer, 20)
        shapes = top.shapes(layer_index)
        for shape in shapes.each(db.Shapes.SBoxes | db.Shapes.SPolygons | db.Shapes.SPaths):
            top.shapes(drawing).insert(shape)
            copied += 1

# Only the top cell's tree goes out
output = db.Layout()
output.dbu = layout.dbu
output_top = output.create_cell(top.name)
output_top.copy_tree(top)
output.write(gds_file)
print(f"{gds_file}: {len(used)} cells, {copied} pin shapes copied to datatype 20")
