"""Runs the kit's KLayout deck on a clip of the GDS around each corner marker of the router's checker.

$PYTHON_EXE runs/corner_clips.py GDS CHECK_REPORT DECK FOLDER

Each clip is 4 um square around a Corner Spacing marker of CHECK_REPORT (drt::check_drc's
report), and the deck's markers of that marker's layer within 100 nm of it are listed. A damaged
copy of the first clip, in which the shape across the marker's upper or right side is cut back
to the marker's far edge, must show the layer's corner rule there. Exit status 0 when every clip
is clean at its marker and the damaged copy is not, 1 otherwise.
"""
import os
import re
import subprocess
import sys

import klayout.db as kdb
import klayout.rdb as rdb

gds, check_report, deck, folder = sys.argv[1:5]
HALF = 2000
NEAR = 100
CUT = 300
folder = os.path.abspath(folder)
os.makedirs(folder, exist_ok=True)

# the deck with one thread; the kit's copy asks for eight
local_deck = os.path.join(folder, "deck_1thread.lydrc")
text = open(deck).read()
if "threads(8)" not in text:
    raise SystemExit(f"corner clips: {deck} has no threads(8) line")
open(local_deck, "w").write(text.replace("threads(8)", "threads(1)"))

MARKER = re.compile(r"violation type: (.*)\n\s*srcs: (.*)\n\s*bbox = \((\S+), (\S+)\) - \((\S+), (\S+)\) on Layer (\S+)")
report_text = open(check_report).read()
found = MARKER.findall(report_text)
if len(found) != report_text.count("violation type:"):
    raise SystemExit(f"corner clips: {check_report} has markers that were not read")
markers = []
for kind, sources, x1, y1, x2, y2, layer in found:
    if kind == "Corner Spacing":
        nets = [s[4:] if s.startswith("net:") else s for s in sources.split()]
        markers.append((layer, tuple(int(round(float(v) * 1000)) for v in (x1, y1, x2, y2)), nets))
if not markers:
    raise SystemExit(f"corner clips: no corner marker in {check_report}")

layout = kdb.Layout()
layout.read(gds)
top = layout.top_cell()
scale = 0.001 / layout.dbu
GDS_LAYER = {"M1": 19, "M2": 20, "M3": 30}


def dbu(box):
    return kdb.Box(*(int(round(v * scale)) for v in box))


def run_deck(name):
    result = subprocess.run(["klayout", "-b", "-r", local_deck, "-rd", f"in_gds={name}.gds",
                             "-rd", f"report_file={name}.lyrdb"], cwd=folder,
                            stdout=open(os.path.join(folder, name + ".log"), "w"), stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise SystemExit(f"corner clips: the deck ended with status {result.returncode} on {name}.gds")
    database = rdb.ReportDatabase("")
    database.load(os.path.join(folder, name + ".lyrdb"))
    return database


def near_markers(database, layer, box):
    window = kdb.DBox(box[0] / 1000, box[1] / 1000, box[2] / 1000, box[3] / 1000).enlarged(NEAR / 1000, NEAR / 1000)
    result = []
    for item in database.each_item():
        rule = database.category_by_id(item.category_id()).name()
        if not rule.startswith(layer + "."):
            continue
        for value in item.each_value():
            shape = value.edge_pair() if value.is_edge_pair() else value.polygon() if value.is_polygon() else value.box()
            if shape is not None and (shape.bbox().overlaps(window) or shape.bbox().touches(window)):
                result.append(f"{rule} {shape.bbox()}")
    return result, database.num_items()


# one clip for each marker
failed = False
for number, (layer, box, nets) in enumerate(markers, 1):
    centre_x, centre_y = (box[0] + box[2]) // 2, (box[1] + box[3]) // 2
    clip_box = dbu((centre_x - HALF, centre_y - HALF, centre_x + HALF, centre_y + HALF))
    clip = layout.clip(top.cell_index(), clip_box)
    layout.cell(clip).name = f"clip{number}"
    options = kdb.SaveLayoutOptions()
    options.select_cell(clip)
    layout.write(os.path.join(folder, f"clip{number}.gds"), options)
    near, total = near_markers(run_deck(f"clip{number}"), layer, box)
    where = " ".join(f"{v / 1000:.3f}" for v in box)
    print(f"clip {number} {layer} ({where}) {' '.join(nets)}: {total} markers in the clip, "
          + (f"{len(near)} on {layer} within {NEAR} nm: {'; '.join(near)}" if near else f"none on {layer} within {NEAR} nm"))
    failed |= bool(near)

# damaged copy of the first clip: the neighbour across the upper or right side starts at the
# marker's far edge, so that the two shapes face corner to corner
layer, box, nets = markers[0]
damaged = kdb.Layout()
damaged.read(os.path.join(folder, "clip1.gds"))
cell = damaged.top_cell()
cell.flatten(True)
metal = damaged.layer(GDS_LAYER[layer], 0)
width = 18
if layer == "M3":
    cut = (box[2], box[1] - CUT, box[2] + width, box[3])
else:
    cut = (box[0] - CUT, box[3], box[2], box[3] + width)
kept = kdb.Region(cell.shapes(metal)) - kdb.Region(kdb.Box(*(int(round(v * 0.001 / damaged.dbu)) for v in cut)))
cell.shapes(metal).clear()
cell.shapes(metal).insert(kept)
cell.name = "clip1_damaged"
damaged.write(os.path.join(folder, "clip1_damaged.gds"))
near, total = near_markers(run_deck("clip1_damaged"), layer, box)
corner_rule = f"{layer}.S.6"
shown = any(m.startswith(corner_rule + " ") for m in near)
print(f"damaged clip 1: {total} markers in the clip, {corner_rule} at the marker: {'yes' if shown else 'no'}"
      + (f" ({'; '.join(near)})" if near else ""))
failed |= not shown
sys.exit(1 if failed else 0)
