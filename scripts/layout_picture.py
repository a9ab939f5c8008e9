# Layout picture of a placed or routed level

import os
import sys

import klayout.db as db
import klayout.lay as lay

# Read the arguments: DEF, PNG, width in pixels, then LEF files
def_file, png_file, width = sys.argv[1], sys.argv[2], int(sys.argv[3])
lef_files = [os.path.abspath(name) for name in sys.argv[4:]]
hidden = os.environ.get("HIDDEN_LAYERS", "").split()
print(f"layout_picture: {def_file} with {len(lef_files)} LEF files")

# Load the DEF with the technology and cell LEFs
options = db.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
# Draw it with the kit's layer colours, cell outlines only
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(def_file, options, True)
view.load_layer_props(os.environ["LAYER_PROPERTIES"])

# Hide the supply straps, which would cover the cells
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    if any(properties.source.startswith(name) or properties.name.startswith(name) for name in hidden):
        properties.visible = False
        view.set_layer_properties(layer, properties)
    layer.next()
view.max_hier()
view.zoom_fit()
top = view.active_cellview().layout().top_cell().bbox()
height = max(1, int(width * top.height() / top.width()))
view.save_image(png_file, width, height)
print(f"layout_picture: wrote {png_file} ({width} x {height})")
