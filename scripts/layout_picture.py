import os
import sys

import klayout.db as db
import klayout.lay as lay

gds, png = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 900

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(gds, True)
view.max_hier()
view.zoom_fit()

# LAYERS
# Metal2 to Metal4 by their GDS numbers in the kit's map, so that the signal wiring shows above the grid.
shown = {10: "#4f81bd", 30: "#9bbb59", 50: "#c0504d"}
for layer in view.each_layer():
    number = layer.source_layer
    if number in shown:
        layer.fill_color = int(shown[number][1:], 16)
        layer.frame_color = int(shown[number][1:], 16)
        layer.dither_pattern = 1
        layer.visible = True
    else:
        layer.visible = False

box = view.active_cellview().cell.dbbox()
height = int(width * box.height() / box.width())
view.save_image(png, width, height)
print(f"{png}: {width} x {height}")
