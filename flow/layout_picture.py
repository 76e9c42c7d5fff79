import sys

import klayout.db as db
import klayout.lay as lay

gds_file, properties_file, png_file = sys.argv[1:4]
width = int(sys.argv[4]) if len(sys.argv) > 4 else 3000

view = lay.LayoutView()
view.load_layout(gds_file, True)
view.load_layer_props(properties_file)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.zoom_fit()
box = view.active_cellview().cell.dbbox()
view.save_image(png_file, width, round(width * box.height() / box.width()))
print("wrote", png_file)
