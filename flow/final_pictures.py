import sys

import klayout.db as db
import klayout.lay as lay

# usage: final_pictures.py BOXES GDS MACROS_PNG DENSITY_PNG [WIDTH]
# BOXES is what picture.tcl wrote from the database that the GDS was streamed from.
boxes_file, gds_file, macros_png, density_png = sys.argv[1:5]
width = int(sys.argv[5]) if len(sys.argv) > 5 else 1000

boxes = {}
macros = []
with open(boxes_file) as text:
    for line in text:
        kind, *fields = line.split()
        box = db.DBox(*map(float, fields[:4]))
        if kind == "macro":
            macros.append((box, fields[4].replace("\\", ""), fields[5]))
        else:
            boxes.setdefault(kind, []).append(box)
if "die" not in boxes or not macros:
    sys.exit(f"final_pictures: no die or no macro in {boxes_file}")
die = boxes["die"][0]
core = boxes["core"][0]
macros.sort(key=lambda macro: macro[1])

# drawing layers; the GDS keeps its own numbers, which are all below 1000
DIE, CORE, MACRO, LABEL, PIN, WIRE, BINS = 1000, 1001, 1002, 1003, 1004, 1005, 1100
text_size = die.width() / 95
line_pitch = 1.7 * text_size


def add_text(shapes, string, x, y):
    label = db.DText(string, db.DTrans(db.DVector(x, y)))
    label.size = text_size
    label.valign = 1
    shapes.insert(label)


# Numbers are drawn as polygons, centred on the point, since the viewer marks the origin of a
# text object with a dot; its polygon font has capitals alone, so names are text objects.
def add_number(layout, shapes, string, x, y, size):
    generator = db.TextGenerator.default_generator()
    glyphs = generator.text(string, layout.dbu, size / (generator.height() * generator.dbu()))
    centre = glyphs.bbox().center()
    shapes.insert(glyphs.moved(round(x / layout.dbu) - centre.x, round(y / layout.dbu) - centre.y))


# macros numbered in name order, with the names in a table below the die
def draw_macros(cell, layout, top):
    outlines = cell.shapes(layout.layer(MACRO, 0))
    labels = cell.shapes(layout.layer(LABEL, 0))
    for number, (box, name, master) in enumerate(macros, 1):
        outlines.insert(box)
        size = min(2 * text_size, box.width() * 0.4)
        add_number(layout, labels, str(number), box.center().x, box.center().y, size)
        add_text(labels, f"{number:2d}  {name} ({master})", die.left + text_size, top - number * line_pitch)
    return top - (len(macros) + 1) * line_pitch


def new_view():
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "2")
    view.set_config("apply-text-trans", "true")
    view.set_config("text-lazy-rendering", "false")
    view.set_config("ghost-cells-visible", "false")
    view.set_config("inst-visible", "false")
    return view


# layers in drawing order, the last on top; each is (layer, datatype, fill, frame, pattern, line width)
def show(view, layers):
    view.clear_layers()
    for number, datatype, fill, frame, pattern, line_width in layers:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/{datatype}@1"
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = pattern
        properties.width = line_width
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()


def save(view, png, bottom):
    frame = db.DBox(die.left - 2, bottom, die.right + 2, die.top + 2)
    view.zoom_box(frame)
    view.save_image(png, width, int(width * frame.height() / frame.width()))


SOLID, HOLLOW = 0, 1
BLACK = 0x000000

# Layout with the macros: signal routing on M4 to M7, drawn faint, is copied off its layers
# without the grid's straps, which are wider. The macros are abstracts in the GDS, so their
# outlines come from the database.
routing = {40: 0xb4c6ea, 50: 0xb2dcbb, 60: 0xe6bfe0, 70: 0xe9d59a}
strap_width = 0.1
view = new_view()
view.load_layout(gds_file, True)
layout = view.cellview(0).layout()
top = view.cellview(0).cell
for number in routing:
    source = layout.find_layer(number, 0)
    if source is None:
        sys.exit(f"final_pictures: no layer {number}/0 in {gds_file}")
    wires = top.shapes(layout.layer(WIRE, number))
    for shape in top.shapes(source).each(db.Shapes.SBoxes | db.Shapes.SPaths | db.Shapes.SPolygons):
        box = shape.dbbox()
        narrow = shape.path_dwidth if shape.is_path() else min(box.width(), box.height())
        if narrow < strap_width:
            wires.insert(shape)
top.shapes(layout.layer(DIE, 0)).insert(die)
top.shapes(layout.layer(CORE, 0)).insert(core)
for box in boxes.get("pin", []):
    top.shapes(layout.layer(PIN, 0)).insert(box)
labels = top.shapes(layout.layer(LABEL, 0))
add_text(labels, "signal routing on M4, M5, M6 and M7 (blue, green, pink, yellow); M1 to M3, vias and supply straps not drawn",
         die.left + text_size, die.bottom - line_pitch)
bottom = draw_macros(top, layout, die.bottom - 1.5 * line_pitch)
show(view, [
    (CORE, 0, 0xf6f6f6, 0xf6f6f6, SOLID, 0),
    *[(WIRE, number, colour, colour, SOLID, 0) for number, colour in routing.items()],
    (MACRO, 0, 0xf3d2b0, 0xa02810, SOLID, 3),
    (DIE, 0, 0xffffff, 0x404040, HOLLOW, 1),
    (PIN, 0, BLACK, BLACK, SOLID, 1),
    (LABEL, 0, BLACK, BLACK, SOLID, 1),
])
save(view, macros_png, bottom)

# Standard-cell density is the cell area in a bin over the area of its rows, which leave out
# the macros and their halos. Fill, decap and tap cells are not counted.
bin_size = 2.16
columns = int(core.width() / bin_size + 0.999)
rows = int(core.height() / bin_size + 0.999)


def bin_box(row, column):
    left = core.left + column * bin_size
    bottom = core.bottom + row * bin_size
    return db.DBox(left, bottom, min(left + bin_size, core.right), min(bottom + bin_size, core.top))


def overlaps(box):
    first_column, last_column = (max(0, min(columns - 1, int((x - core.left) / bin_size))) for x in (box.left, box.right))
    first_row, last_row = (max(0, min(rows - 1, int((y - core.bottom) / bin_size))) for y in (box.bottom, box.top))
    for row in range(first_row, last_row + 1):
        for column in range(first_column, last_column + 1):
            overlap = bin_box(row, column) & box
            if not overlap.empty():
                yield row, column, overlap.area()


used = [[0.0] * columns for _ in range(rows)]
free = [[0.0] * columns for _ in range(rows)]
for box in boxes.get("row", []):
    for row, column, area in overlaps(box):
        free[row][column] += area
for box in boxes.get("cell", []):
    for row, column, area in overlaps(box):
        used[row][column] += area

# ten classes of 10%; a bin with rows on less than a quarter of its area is left blank
ramp = [0xffffcc, 0xffeda0, 0xfed976, 0xfeb24c, 0xfd8d3c, 0xfc4e2a, 0xe31a1c, 0xbd0026, 0x800026, 0x4d0019]
density_layout = db.Layout()
density_layout.dbu = 0.001
cell = density_layout.create_cell(top.name)
densities = []
for row in range(rows):
    for column in range(columns):
        box = bin_box(row, column)
        if free[row][column] < 0.25 * box.area():
            continue
        density = used[row][column] / free[row][column]
        densities.append(density)
        level = min(len(ramp) - 1, int(density * 10))
        cell.shapes(density_layout.layer(BINS, level)).insert(box)
cell.shapes(density_layout.layer(DIE, 0)).insert(die)

# colour scale below the die, the macro table below it
labels = cell.shapes(density_layout.layer(LABEL, 0))
scale_top = die.bottom - 1.5 * line_pitch
add_text(labels, f"standard-cell area per {bin_size} um bin, over the area of its rows",
         die.left + text_size, scale_top + 0.5 * line_pitch)
step = die.width() * 0.5 / len(ramp)
for level in range(len(ramp)):
    left = die.left + text_size + level * step
    cell.shapes(density_layout.layer(BINS, level)).insert(db.DBox(left, scale_top - 1.5 * text_size, left + step, scale_top))
for level in range(0, len(ramp) + 1, 2):
    add_text(labels, f"{level * 10}%", die.left + text_size + level * step, scale_top - 2.4 * text_size)
bottom = draw_macros(cell, density_layout, scale_top - 3.5 * text_size - 1.5 * line_pitch)

view = new_view()
index = view.create_layout(False)
view.cellview(index).layout().assign(density_layout)
view.cellview(index).cell = view.cellview(index).layout().top_cell()
show(view, [
    *[(BINS, level, colour, colour, SOLID, 0) for level, colour in enumerate(ramp)],
    (MACRO, 0, 0xc8c8c8, 0x303030, SOLID, 2),
    (DIE, 0, 0xffffff, 0x404040, HOLLOW, 1),
    (LABEL, 0, BLACK, BLACK, SOLID, 1),
])
save(view, density_png, bottom)

densities.sort()
print(f"density over {len(densities)} bins of {bin_size} um: mean {sum(densities) / len(densities):.1%}, "
      f"median {densities[len(densities) // 2]:.1%}, 95th percentile {densities[int(0.95 * len(densities))]:.1%}, "
      f"highest {densities[-1]:.1%}")
