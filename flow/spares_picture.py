import struct
import sys
import zlib

# usage: spares_picture.py BOXES SPARES PNG [WIDTH]
boxes_file, spares_file, png_file = sys.argv[1:4]
width = int(sys.argv[4]) if len(sys.argv) > 4 else 1000

boxes = []
with open(boxes_file) as text:
    for line in text:
        kind, *numbers = line.split()
        boxes.append((kind, *map(float, numbers[:4])))

# the hand-off list gives each spare's lower-left corner; the cells are 0.27 um high
groups = {}
with open(spares_file) as text:
    for line in text:
        if line.startswith("#"):
            continue
        name, cell, x, y = line.split()[:4]
        group = name.split("_")[1] if name.split("_")[1].startswith("c") else "_".join(name.split("_")[1:3])
        groups.setdefault(group, []).append((float(x), float(y)))

die = next(box for box in boxes if box[0] == "die")
scale = width / (die[3] - die[1])
height = int((die[4] - die[2]) * scale) + 1
pixels = [[(255, 255, 255)] * width for _ in range(height)]


def fill(left, bottom, right, top, colour, least=1):
    x0 = int((left - die[1]) * scale)
    x1 = max(int((right - die[1]) * scale), x0 + least)
    y0 = int((die[4] - top) * scale)
    y1 = max(int((die[4] - bottom) * scale), y0 + least)
    for y in range(max(0, y0), min(height, y1)):
        row = pixels[y]
        for x in range(max(0, x0), min(width, x1)):
            row[x] = colour


colours = {"core": (235, 235, 235), "cell": (175, 190, 215), "macro": (120, 120, 120)}
for kind in ("core", "cell", "macro"):
    for box_kind, left, bottom, right, top in boxes:
        if box_kind == kind:
            fill(left, bottom, right, top, colours[kind])

# a grid group as a red square, a group of the coverage step as a blue one, each 3 um wide
# around the group's centre, and its cells in black over it
for group, corners in groups.items():
    cx = sum(x for x, _ in corners) / len(corners)
    cy = sum(y for _, y in corners) / len(corners) + 0.135
    colour = (30, 60, 230) if group.startswith("c") else (220, 30, 30)
    fill(cx - 1.5, cy - 1.5, cx + 1.5, cy + 1.5, colour, 5)
for corners in groups.values():
    for x, y in corners:
        fill(x, y, x + 0.3, y + 0.27, (0, 0, 0))

raw = b"".join(b"\0" + bytes(value for pixel in row for value in pixel) for row in pixels)


def chunk(tag, data):
    return struct.pack(">I", len(data)) + tag + data + struct.pack(">I", zlib.crc32(tag + data))


with open(png_file, "wb") as png:
    png.write(b"\x89PNG\r\n\x1a\n")
    png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    png.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    png.write(chunk(b"IEND", b""))
