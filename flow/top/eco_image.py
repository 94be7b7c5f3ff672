# Picture of the ECO's cells on the routed top

import os
import re

import klayout.db as db
import klayout.lay as lay

gds = os.environ["IMAGE_GDS"]
def_file = os.environ["IMAGE_DEF"]
png = os.environ["IMAGE_PNG"]
lefs = os.environ["IMAGE_LEFS"].split()

# Read the cell sizes
sizes = {}
for lef in lefs:
    macro = None
    for line in open(lef):
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif words[:1] == ["SIZE"] and macro:
            sizes[macro] = (float(words[1]), float(words[3]))

# Find the cells that the change list added
# They are the eco_ cells and the new registers.
added = []
units = 1000.0
in_components = False
for line in open(def_file):
    if line.startswith("UNITS DISTANCE MICRONS"):
        units = float(line.split()[3])
    if line.startswith("COMPONENTS"):
        in_components = True
        continue
    if line.startswith("END COMPONENTS"):
        break
    if not in_components:
        continue
    match = re.match(r"\s*-\s+(\S+)\s+(\S+)\s+\+\s+PLACED\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", line)
    if not match:
        continue
    name, master, x, y, orient = match.groups()
    name = name.replace("\\", "")
    if name.startswith("eco_") or name.startswith("u_regs.trig_enable[") or name.startswith("u_regs.selected[18]"):
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        added.append(db.DBox(int(x) / units, int(y) / units, int(x) / units + width, int(y) / units + height))
if not added:
    raise SystemExit("eco_image: FAIL no added cells in " + def_file)
print(f"eco_image: {len(added)} added cells")

# Draw the added cells on a layer of their own over the top's wires
layout = db.Layout()
layout.read(gds)
top = layout.top_cell()
marker = layout.layer(db.LayerInfo(1000, 0, "eco"))
frame = db.DBox()
for box in added:
    top.shapes(marker).insert(box)
    frame += box
frame = frame.enlarged(db.DVector(12.0, 12.0))
print(f"eco_image: frame {frame}")

view = lay.LayoutView()
cellview = view.create_layout(True)
view.cellview(cellview).layout().assign(layout)
view.select_cell(view.cellview(cellview).layout().top_cell().cell_index(), cellview)
view.max_hier_levels = 1
view.min_hier_levels = 0
view.add_missing_layers()

# Show the top's own wires in grey and the added cells in red
for layer in view.each_layer():
    properties = layer.dup()
    if (properties.source_layer, properties.source_datatype) == (1000, 0):
        properties.fill_color = 0xe01010
        properties.frame_color = 0xe01010
        properties.dither_pattern = 0
    else:
        properties.fill_color = 0xc8c8c8
        properties.frame_color = 0xb0b0b0
        properties.dither_pattern = 5
    layer.assign(properties)
view.set_config("background-color", "#ffffff")
view.set_config("cell-box-flag", "false")
view.set_config("text-visible", "false")
view.set_config("grid-visible", "false")
view.zoom_box(frame)
view.save_image(png, 1600, int(1600 * frame.height() / frame.width()))
print(f"eco_image: wrote {png}")
