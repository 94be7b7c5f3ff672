# Picture of a metal-only change on the routed top

import collections
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "scripts"))
import eco_layers

gds = os.environ["IMAGE_GDS"]
base_def = os.environ["IMAGE_BASE_DEF"]
def_file = os.environ["IMAGE_DEF"]
png = os.environ["IMAGE_PNG"]
spares_list = os.environ["IMAGE_SPARES"]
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

# Find the used spares in the changed DEF
used = set()
for line in open(spares_list):
    tokens = line.split("#", 1)[0].split()
    if tokens:
        used.add(tokens[-1])
units = 1000.0
cells = []
in_components = False
for line in open(def_file):
    if line.startswith("UNITS DISTANCE MICRONS"):
        units = float(line.split()[3])
    if line.startswith("COMPONENTS"):
        in_components = True
        continue
    if line.startswith("END COMPONENTS"):
        break
    match = re.match(r"\s*-\s+(\S+)\s+(\S+)\s+\+\s+\w+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", line)
    if in_components and match and match.group(1).replace("\\", "") in used:
        name, master, x, y, orient = match.groups()
        width, height = sizes[master]
        cells.append(db.DBox(int(x) / units, int(y) / units, int(x) / units + width, int(y) / units + height))
if len(cells) != len(used):
    raise SystemExit(f"eco_image: FAIL {len(cells)} of {len(used)} used spares found in {def_file}")

# Take the wire segments that the change adds
# Vias and patches are left out: the picture shows where the new wires run.
base = eco_layers.read_nets(base_def)
changed = eco_layers.read_nets(def_file)
segments = []
for name, (_, statements) in changed.items():
    old = base[name][1] if name in base else collections.Counter()
    for statement in statements - old:
        points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", statement)
        if len(points) < 2 or "RECT" in statement:
            continue
        x, y = int(points[0][0]), int(points[0][1])
        path = [db.DPoint(x / units, y / units)]
        for px, py in points[1:]:
            x = x if px == "*" else int(px)
            y = y if py == "*" else int(py)
            path.append(db.DPoint(x / units, y / units))
        segments.append(path)
print(f"eco_image: {len(cells)} spare cells, {len(segments)} new wire segments")

# Draw the change over the top's own layout
layout = db.Layout()
layout.read(gds)
top = layout.top_cell()
wire_layer = layout.layer(db.LayerInfo(1000, 0, "eco wires"))
cell_layer = layout.layer(db.LayerInfo(1001, 0, "eco cells"))
for path in segments:
    top.shapes(wire_layer).insert(db.DPath(path, 0.6))
for box in cells:
    top.shapes(cell_layer).insert(box.enlarged(db.DVector(0.6, 0.6)))

view = lay.LayoutView()
cellview = view.create_layout(True)
view.cellview(cellview).layout().assign(layout)
view.select_cell(view.cellview(cellview).layout().top_cell().cell_index(), cellview)
view.max_hier_levels = 1
view.min_hier_levels = 0
view.add_missing_layers()

# Show the layout in grey, the new wires in red and the used spares in blue
for layer in view.each_layer():
    properties = layer.dup()
    source = (properties.source_layer, properties.source_datatype)
    if source in ((1000, 0), (1001, 0)):
        color = 0xd01010 if source == (1000, 0) else 0x1040e0
        properties.fill_color = color
        properties.frame_color = color
        properties.dither_pattern = 0
    else:
        properties.fill_color = 0xd8d8d8
        properties.frame_color = 0xc8c8c8
        properties.dither_pattern = 5
    layer.assign(properties)
view.set_config("background-color", "#ffffff")
view.set_config("cell-box-flag", "false")
view.set_config("text-visible", "false")
view.set_config("grid-visible", "false")
frame = top.dbbox()
view.zoom_box(frame)
view.save_image(png, 1400, int(1400 * frame.height() / frame.width()))
print(f"eco_image: wrote {png}")
