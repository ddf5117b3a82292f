# Picture of the routed block for the documents
#
# klayout -zz -r scripts/layout_picture.py -rd def_file=D -rd png_file=P
#   -rd tech_file=LYT -rd lef_files="TECH CELLS SRAM"
#   [-rd nets_file=NETS -rd spares_file=CHOICE]
#
# With a metal-only change's nets and choice of spares, the picture frames the
# change and draws its wires and cells over the layout.

import re

import klayout.db as db
import klayout.lay as lay

# Cell sizes from the LEF files, since the abstracts have no shapes to measure
sizes = {}
outlines = {}
for path in lef_files.split():
    with open(path) as lef:
        for name, width, height in re.findall(r"MACRO\s+(\S+).*?SIZE\s+(\S+)\s+BY\s+(\S+)", lef.read(), re.S):
            sizes[name] = float(width) * float(height)
            outlines[name] = (float(width), float(height))

technology = db.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.instance_property_name = "NAME"
options.lefdef_config.net_property_name = "NET"

change_nets = set()
used_spares = set()
if "nets_file" in globals():
    with open(nets_file) as names:
        change_nets = {line.strip().replace("\\", "") for line in names if line.strip()}
    with open(spares_file) as choice:
        used_spares = set(re.findall(r"^\d\s+\S+\s+(spare_\S+)", choice.read(), re.M))
    if not change_nets or not used_spares:
        raise RuntimeError("no change nets or no spares to draw")
# The supply straps cover the die on met4 and would hide everything else
options.lefdef_config.produce_special_routing = False

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()
die = top.bbox()

picture = db.Layout()
picture.dbu = layout.dbu
canvas = picture.create_cell("shg")

# Signal and clock wires on met1 to met4
wires = picture.layer(1, 0)
for layer_index in layout.layer_indexes():
    info = layout.get_info(layer_index)
    if info.layer in (68, 69, 70, 71) and info.datatype == 20:
        canvas.shapes(wires).insert(top.shapes(layer_index))

# Pins of the block
pins = picture.layer(2, 0)
for layer_index in layout.layer_indexes():
    info = layout.get_info(layer_index)
    if 68 <= info.layer <= 71 and info.datatype == 16:
        for shape in top.shapes(layer_index).each():
            box = shape.bbox()
            # the supply pins are the met4 straps, full height or cut short
            # by a macro row
            if box.height() > 100000 or str(shape.property("NET")) in ("VPWR", "VGND"):
                continue
            canvas.shapes(pins).insert(box.enlarged(12000, 12000))

# Macros with their names, and the standard cells counted into tiles
macros = picture.layer(3, 0)
labels = picture.layer(4, 0)
generator = db.TextGenerator.default_generator()
tile = 30000
columns = die.width() // tile + 1
rows = die.height() // tile + 1
occupied = [[0.0] * columns for _ in range(rows)]
for instance in top.each_inst():
    cell = layout.cell(instance.cell_index)
    if cell.name.startswith("sky130_sram"):
        box = instance.bbox()
        canvas.shapes(macros).insert(box)
        name = instance.property("NAME") or ""
        # Drawn as polygons, since the offscreen view has no font for texts
        label = generator.text(name.replace(".u_macro", "").replace("u_", ""), picture.dbu, 45.0)
        label.move(box.center().x - label.bbox().center().x, box.center().y - label.bbox().center().y)
        canvas.shapes(labels).insert(label)
        continue
    if not cell.name.startswith("sky130_fd_sc_hd__"):
        continue
    if any(kind in cell.name for kind in ("__fill_", "__decap_", "__tapvpwrvgnd_")):
        continue
    origin = instance.trans.disp
    column = min(max((origin.x - die.left) // tile, 0), columns - 1)
    row = min(max((origin.y - die.bottom) // tile, 0), rows - 1)
    occupied[row][column] += sizes.get(cell.name, 0.0) / layout.dbu ** 2

# Density in five steps of 20 %
steps = [picture.layer(10 + step, 0) for step in range(5)]
for row in range(rows):
    for column in range(columns):
        density = occupied[row][column] / (tile * tile)
        if density < 0.05:
            continue
        step = min(int(density * 5), 4)
        left = die.left + column * tile
        bottom = die.bottom + row * tile
        canvas.shapes(steps[step]).insert(db.Box(left, bottom, left + tile, bottom + tile))

outline = picture.layer(5, 0)
canvas.shapes(outline).insert(die)

# The change: its wires, and the spare cells that it used
frame = die.enlarged(30000, 30000)
if change_nets:
    changed = picture.layer(6, 0)
    spares = picture.layer(7, 0)
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        if info.layer in (68, 69, 70, 71) and info.datatype == 20:
            for shape in top.shapes(layer_index).each():
                name = shape.property("NET")
                if name is not None and str(name).replace("\\", "") in change_nets:
                    canvas.shapes(changed).insert(shape.bbox().enlarged(400, 400))
    for instance in top.each_inst():
        if instance.property("NAME") in used_spares:
            width, height = outlines[layout.cell(instance.cell_index).name]
            outline = instance.trans * db.Box(0, 0, round(width / layout.dbu), round(height / layout.dbu))
            canvas.shapes(spares).insert(outline.enlarged(1500, 1500))
    if canvas.shapes(changed).is_empty() or canvas.shapes(spares).size() != len(used_spares):
        raise RuntimeError("the change's wires or spares were not found in the layout")
    # Framed on the spares: the change's older nets run on to the
    # configuration registers some 500 um south
    frame = canvas.bbox_per_layer(spares).enlarged(60000, 60000)

# Drawing
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-color", "#000000")
index = view.create_layout(False)
view.cellview(index).layout().assign(picture)
view.select_cell(view.cellview(index).layout().cell("shg").cell_index(), index)


def show(layer, fill, frame, dither, width=1, transparent=False):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layer}/0@{index + 1}"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = dither
    properties.width = width
    properties.transparent = transparent
    view.insert_layer(view.end_layers(), properties)


show(1, 0xd0d0d0, 0xd0d0d0, 1)
for step, colour in enumerate((0xdbe9f6, 0xa6cbe3, 0x6aaed6, 0x3182bd, 0x08519c)):
    show(10 + step, colour, colour, 0)
show(3, 0xf2c14e, 0x7a5c00, 0, 2)
show(2, 0xd62728, 0xd62728, 0)
show(5, 0x000000, 0x000000, 1, 2)
show(4, 0x000000, 0x000000, 0)
show(6, 0xd62728, 0xd62728, 0)
show(7, 0x2ca02c, 0x1b5e20, 0, 2)

view.max_hier()
view.zoom_box(db.DBox(frame) * picture.dbu)
height = int(800 * frame.height() / frame.width())
view.save_image(png_file, 800, height)
