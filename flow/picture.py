# ============================================================================
# picture.py  Layout picture of a DEF with KLayout
# ============================================================================

import sys

import klayout.db as db
import klayout.lay as lay

def_file, png_file, *lef_files = sys.argv[1:]

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lef_files
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 1

view = lay.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
view.zoom_fit()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-text-transform", "false")
view.set_config("ghost-cells-visible", "false")

# Cell outlines, macro obstructions on M4 and the M5 straps only
shown = ("OUTLINE", "M4.OBS", "M5", "PLACEMENT_BLK")
layers = view.begin_layers()
while not layers.at_end():
    node = layers.current()
    source = node.source.split("@")[0].split(" ")[0]
    node.visible = source.startswith(shown)
    node.dither_pattern = 1
    layers.next()
view.save_image(png_file, 1200, 1120)
print(f"picture: {png_file}")
