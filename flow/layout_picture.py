import sys

import klayout.lay as lay

# usage: layout_picture.py GDS PNG [WIDTH]
gds_file, png_file = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 1000

# routing layers M4 to M7 and the die area only; cell outlines, M1 to M3 and the M8 and
# M9 straps would cover the rest
shown = {40, 50, 60, 70, 235}

view = lay.LayoutView()
view.load_layout(gds_file, True)
view.max_hier()
for layer in view.each_layer():
    layer.visible = layer.source_layer in shown
view.zoom_fit()
box = view.box()
height = int(width * box.height() / box.width())
view.save_image(png_file, width, height)
