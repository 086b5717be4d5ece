import sys

import klayout.db as db
import klayout.lay as lay

# usage: eco1_picture.py BOXES GDS PNG [WIDTH]
# BOXES lists the new cells (eco1_picture.tcl). The window holds them all with a margin, and shows
# M2 to M4 with their vias and the new cells filled.
boxes_file, gds_file, png_file = sys.argv[1:4]
width = int(sys.argv[4]) if len(sys.argv) > 4 else 1200
MARGIN = 4.0
HIGHLIGHT = 1010

layout = db.Layout()
layout.read(gds_file)
top = layout.top_cell()
highlight = layout.layer(HIGHLIGHT, 0)
window = None
count = 0
with open(boxes_file) as text:
    for line in text:
        left, bottom, right, top_edge = map(float, line.split()[:4])
        box = db.DBox(left, bottom, right, top_edge)
        top.shapes(highlight).insert(box)
        window = box if window is None else window + box
        count += 1
if window is None:
    sys.exit(f"eco1_picture: no new cell in {boxes_file}")
highlighted = png_file + ".gds"
layout.write(highlighted)

shown = {20, 25, 30, 35, 40, HIGHLIGHT}
view = lay.LayoutView()
view.load_layout(highlighted, True)
view.max_hier()
for layer in view.each_layer():
    layer.visible = layer.source_layer in shown
    if layer.source_layer == HIGHLIGHT:
        layer.fill_color = 0xFF2020
        layer.frame_color = 0xFF2020
        layer.dither_pattern = 0
        layer.width = 2
window = window.enlarged(db.DVector(MARGIN, MARGIN))
view.zoom_box(window)
height = int(width * window.height() / window.width())
view.save_image(png_file, width, height)
print(f"eco1_picture: {count} new cells in a window of {window.width():.1f} x {window.height():.1f} um")
