# GDS of a finished level

import os
import re
import sys

import pya

top_name = os.environ["LEVEL"]
def_file = os.environ["GDS_DEF"]
out_file = os.environ["GDS_OUT"]
lefs = os.environ["GDS_LEFS"].split()
cell_gds = os.environ["GDS_FILES"].split()
allowed_empty = re.compile(os.environ.get("GDS_ALLOW_EMPTY", "^$"))

# Read the DEF with absolute LEF and layer map paths
# The technology file's paths would count from the DEF's folder, and a DEF
# read without its LEFs loses its vias with only a warning.
platform = os.environ["PLATFORM_DIR"]
tech = pya.Technology()
tech.load(os.path.join(platform, "sg13g2.lyt"))
options = tech.load_layout_options
options.lefdef_config.map_file = os.path.join(platform, "sg13g2.map")
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 1
layout = pya.Layout()
layout.read(def_file, options)
print(f"gds: read {os.path.basename(def_file)}", flush=True)

# Empty the cells that the DEF made from LEF, then read their layouts
# Emptied cells are marked as ghosts, so that the first layout read fills them
# and a later file that holds the same cell adds no second copy.
top_index = layout.cell(top_name).cell_index()
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
        cell.ghost_cell = True
merge_options = pya.LoadLayoutOptions()
merge_options.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for gds in cell_gds:
    layout.read(gds, merge_options)
    print(f"gds: merged {os.path.basename(gds)}", flush=True)

# Keep the design's tree only
result = pya.Layout()
result.dbu = layout.dbu
top = result.create_cell(top_name)
top.copy_tree(layout.cell(top_name))

# Fail on a cell without a layout
errors = 0
for cell in result.each_cell():
    if cell.is_empty() and not allowed_empty.match(cell.name):
        print(f"gds: cell {cell.name} has no layout", flush=True)
        errors += 1
for cell in result.each_cell():
    if cell.name != top_name and cell.parent_cells() == 0:
        print(f"gds: orphan cell {cell.name}", flush=True)
        errors += 1
if errors:
    sys.exit(1)

# Name the format, since the output's temporary name has no GDS suffix
save_options = pya.SaveLayoutOptions()
save_options.format = "GDS2"
result.write(out_file, save_options)
print(f"gds: wrote {os.path.basename(out_file)}", flush=True)
