# Partition GDS stream

import os
import sys

import klayout.db as db

def_path = os.environ["STREAM_DEF"]
gds_path = os.environ["STREAM_GDS"]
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

# Empty every cell that the DEF names, vias aside
# The LEF gives the cells only pins and outlines. The kit's GDS fills them in below, and
# the SRAMs, which have no layout in the kit, stay empty.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()

# Merge the kit's cell layouts
# Cells of the same name take the GDS's shapes.
for path in cell_gds_paths:
    layout.read(path)
    print(f"stream: merged {path}")

# Keep the partition's tree alone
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
