# Top-level GDS stream

import os
import sys

import klayout.db as db

def_path = os.environ["STREAM_DEF"]
gds_path = os.environ["STREAM_GDS"]
part_gds_path = os.environ["STREAM_PART_GDS"]
lef_paths = [os.path.abspath(path) for path in os.environ["STREAM_LEFS"].split()]
cell_gds_paths = os.environ["STREAM_CELL_GDS"].split()

# Read the routed DEF with the kit's layer map
# The LEF paths are given whole, because the technology file's own paths count from the
# DEF's folder and vias go missing, with a warning only, where they don't resolve.
technology = db.Technology()
technology.load(os.environ["STREAM_TECH"])
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_paths
options.lefdef_config.read_lef_with_def = False
layout = db.Layout()
layout.read(def_path, options)
top = layout.top_cell()
print(f"stream: read {def_path}, top cell {top.name}, {layout.cells()} cells")

# Empty every cell that the DEF names, and rename the top's vias
# The partition's GDS brings vias of its own, some under the same generated names, so the
# top's vias take a prefix. The LEF gives the other cells only pins and outlines.
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index():
        continue
    if cell.name.startswith("VIA") or cell.name.startswith("via"):
        cell.name = f"{top.name}_{cell.name}"
    else:
        cell.clear()

# Merge the partition's GDS
# Its cell takes the partition's layout, and the kit cells inside it fill the top's
# cells of the same name.
layout.read(part_gds_path)
print(f"stream: merged {part_gds_path}")

# Fill the kit cells that only the top uses
# Each takes its shapes from the kit's GDS, and cells that the partition filled stay as
# they are.
for path in cell_gds_paths:
    kit = db.Layout()
    kit.read(path)
    filled = 0
    for kit_cell in kit.each_cell():
        cell = layout.cell(kit_cell.name)
        if cell is None or not cell.is_empty():
            continue
        cell.copy_tree(kit_cell)
        filled += 1
    print(f"stream: {filled} cells from {path}")

# Keep the top's tree alone
result = db.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(top.name)
result_top.copy_tree(top)

# List the cells that stayed empty
empty = sorted({cell.name for cell in result.each_cell() if cell.is_empty() and cell.cell_index() != result_top.cell_index()})
for name in empty:
    print(f"stream: {name} has no layout")
unexpected = [name for name in empty if not name.startswith("fake")]
if unexpected:
    print(f"stream: cells without layout: {' '.join(unexpected)}")
    sys.exit(1)

# Write without time stamps, so that the same layout gives the same file
save_options = db.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
result.write(gds_path, save_options)
print(f"stream: wrote {gds_path}, {result.cells()} cells")
