import sys

import klayout.lay as lay

# usage: layout_picture.py GDS PNG [WIDTH]
gds_file, png_file = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 1000

# the M8 and M9 straps and their vias would cover the rest, so they are hidden
hidden = {75, 80, 85, 90, 95}

view = lay.LayoutView()
view.load_layout(gds_file, True)
view.max_hier()
for layer in view.each_layer():
    if layer.source_layer in hidden:
        layer.visible = False
view.zoom_fit()
box = view.box()
height = int(width * box.height() / box.width())
view.save_image(png_file, width, height)
