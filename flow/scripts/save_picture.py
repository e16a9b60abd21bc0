# layout picture of a GDS or a placed DEF, for the documents
# usage: python save_picture.py LAYOUT PNG WIDTH [LYP] [LEF...]
import sys

import klayout.db as db
import klayout.lay as lay

layout_path, png_path, width = sys.argv[1], sys.argv[2], int(sys.argv[3])
properties = sys.argv[4] if len(sys.argv) > 4 and sys.argv[4].endswith(".lyp") else None
lef_files = [path for path in sys.argv[4:] if path.endswith(".lef")]

options = db.LoadLayoutOptions()
if layout_path.endswith(".def"):
    config = options.lefdef_config
    config.lef_files = lef_files
    config.read_lef_with_def = False
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE"
    config.macro_resolution_mode = 1

view = lay.LayoutView()
view.load_layout(layout_path, options, True)
if properties:
    view.load_layer_props(properties)
view.max_hier()
die = view.active_cellview().cell.dbbox()
view.zoom_box(die)
height = int(width * die.height() / die.width()) + 1
view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.save_image(png_path, width, height)
