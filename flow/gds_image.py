# ============================================================================
# gds_image.py           Small PNG of the routed stream
# ============================================================================
import sys

import klayout.lay as lay

gds_file, layer_file, png_file = sys.argv[1], sys.argv[2], sys.argv[3]

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds_file, True)
view.load_layer_props(layer_file)
view.max_hier()
view.zoom_fit()
view.save_image(png_file, 400, 800)
