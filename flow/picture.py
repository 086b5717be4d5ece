import struct
import sys
import zlib

# usage: picture.py BOXES PNG [WIDTH]
boxes_file, png_file = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 800

boxes = []
with open(boxes_file) as text:
    for line in text:
        kind, *numbers = line.split()
        boxes.append((kind, *map(float, numbers[:4])))
die = next(box for box in boxes if box[0] == "die")
scale = width / (die[3] - die[1])
height = int((die[4] - die[2]) * scale) + 1
colours = {"core": (235, 235, 235), "cell": (150, 170, 200), "macro": (200, 90, 60), "pin": (20, 20, 20)}
pixels = [[(255, 255, 255)] * width for _ in range(height)]

# cells first, then macros and pins over them; a pin is drawn at least 3 pixels wide
for kind in ("core", "cell", "macro", "pin"):
    for box_kind, left, bottom, right, top in boxes:
        if box_kind != kind:
            continue
        x0 = int((left - die[1]) * scale)
        x1 = max(int((right - die[1]) * scale), x0 + (3 if kind == "pin" else 1))
        y0 = int((die[4] - top) * scale)
        y1 = max(int((die[4] - bottom) * scale), y0 + (3 if kind == "pin" else 1))
        for y in range(max(0, y0), min(height, y1)):
            row = pixels[y]
            for x in range(max(0, x0), min(width, x1)):
                row[x] = colours[kind]

raw = b"".join(b"\0" + bytes(value for pixel in row for value in pixel) for row in pixels)
def chunk(tag, data):
    return struct.pack(">I", len(data)) + tag + data + struct.pack(">I", zlib.crc32(tag + data))
with open(png_file, "wb") as png:
    png.write(b"\x89PNG\r\n\x1a\n")
    png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    png.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    png.write(chunk(b"IEND", b""))
