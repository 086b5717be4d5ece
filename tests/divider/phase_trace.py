import sys

import klayout.db as db
import klayout.lay as lay

# usage: phase_trace.py VCD RUN TEXT PNG
vcd_file, run, text_file, png_file = sys.argv[1:5]

SHOWN = ["clk_ln", "test_clk", "test_mode", "rst_n", "rst_ln", "clk_ln_root", "clk_h", "clk_q", "rst_h"]
PERIOD_LN = 0.889
EDGES_BEFORE = 3
EDGES_AFTER = 16

# value changes
codes = {}
changes = {}
time_ps = 0
with open(vcd_file) as vcd:
    for line in vcd:
        words = line.split()
        if not words:
            continue
        if words[0] == "$var":
            codes[words[3]] = words[4]
            changes.setdefault(words[4], [])
        elif words[0].startswith("#"):
            time_ps = int(words[0][1:])
        elif words[0][0] in "01xz" and words[0][1:] in codes:
            changes[codes[words[0][1:]]].append((time_ps / 1000.0, words[0][0]))
missing = [name for name in SHOWN if not changes.get(name)]
if missing:
    sys.exit("phase_trace: no changes of %s in %s" % (", ".join(missing), vcd_file))


def value_at(name, time):
    value = "x"
    for when, level in changes[name]:
        if when > time:
            break
        value = level
    return value


def edges(name, level):
    found = []
    previous = "x"
    for when, value in changes[name]:
        if value == level and previous == {"0": "1", "1": "0"}[level]:
            found.append(when)
        previous = value
    return found


ln_rises = edges("clk_ln", "1")

# E0 is the clk_ln edge on which rst_ln falls in functional mode, as in the bench
windows = []
for release in edges("rst_ln", "0"):
    if value_at("test_mode", release) != "0" or release not in ln_rises:
        continue
    switches = [when for when in edges("test_mode", "0") if when < release]
    shifted = [when for when in edges("test_mode", "1") if when < release]
    if switches and (not windows or switches[-1] > windows[-1]["release"]):
        # from just before the two test_clk edges that load the divider ahead of the switch
        loads = [when for when in edges("test_clk", "1") if when < switches[-1]][-2:]
        windows.append({"name": "return from shift", "release": release, "start": loads[0] - 1.0})
    elif not shifted and not windows:
        windows.append({"name": "power-up", "release": release,
                        "start": release - (EDGES_BEFORE + 0.5) * PERIOD_LN})
if not any(window["name"] == "power-up" for window in windows):
    sys.exit("phase_trace: no release of rst_ln after power-up in %s" % vcd_file)
if not any(window["name"] == "return from shift" for window in windows):
    sys.exit("phase_trace: no release of rst_ln after a return from shift in %s" % vcd_file)
for window in windows:
    window["end"] = window["release"] + (EDGES_AFTER + 0.5) * PERIOD_LN

# trace excerpt
EVENTS = [("rst_n", "1", "rst_n rises"), ("rst_n", "0", "rst_n falls"), ("test_mode", "0", "test_mode falls"),
          ("rst_ln", "0", "rst_ln falls"), ("rst_ln", "1", "rst_ln rises"), ("rst_h", "0", "rst_h and rst_q fall")]
lines = ["Rising edges of clk_ln, clk_h and clk_q in the divider-phase simulation of %s's final netlist," % run,
         "zero-delay cell models, times in ns. E0 is the clk_ln edge on which rst_ln falls.",
         "Written by tests/divider/phase_trace.py from the waveform of make check-divider-netlist."]
for window in windows:
    release = window["release"]
    lines += ["", "%s, rst_ln falls at %.3f ns" % (window["name"], release), ""]
    lines.append("  %9s  %-5s %-7s %-6s %-6s %-9s %s" % ("time", "edge", "clk_ln", "clk_h", "clk_q", "test_clk", "other"))
    rises = {name: edges(name, "1") for name in ("clk_ln", "clk_h", "clk_q", "test_clk")}
    times = set()
    for name in rises:
        times.update(when for when in rises[name] if window["start"] <= when <= window["end"])
    notes = {}
    for name, level, note in EVENTS:
        for when in edges(name, level):
            if window["start"] <= when <= window["end"]:
                times.add(when)
                notes.setdefault(when, []).append(note)
    for when in sorted(times):
        edge = ""
        if when in rises["clk_ln"] and value_at("test_mode", when) == "0":
            edge = "E%d" % round((when - release) / PERIOD_LN)
        marks = ["rise" if when in rises[name] else "-" for name in ("clk_ln", "clk_h", "clk_q", "test_clk")]
        lines.append("  %9.3f  %-5s %-7s %-6s %-6s %-9s %s" % (when, edge, *marks, ", ".join(notes.get(when, []))))
with open(text_file, "w") as text:
    text.write("\n".join(lines) + "\n")

# waveform picture
# Drawn as shapes in a layout, one panel for each of the first power-up and shift windows,
# and saved by the layout viewer.
PANEL_WIDTH = 900.0
ROW = 30.0
SWING = 18.0
LABEL_WIDTH = 110.0
GAP = 60.0
layers = {"wave": (1, 0x1f4e9a), "unknown": (2, 0xd03020), "grid": (3, 0xc8c8c8), "text": (4, 0x000000),
          "release": (5, 0x20a040)}

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("grid-show-ruler", "false")
cellview = view.create_layout(False)
layout = view.cellview(cellview).layout()
layout.dbu = 0.01
top = layout.create_cell("waves")
shapes = {kind: top.shapes(layout.layer(number, 0)) for kind, (number, colour) in layers.items()}
font = db.TextGenerator.default_generator()


def label(text, x, y, size=10.0):
    region = font.text(text, layout.dbu, size / (font.height() * font.dbu()))
    shapes["text"].insert(region.moved(int(x / layout.dbu), int(y / layout.dbu)))


def box(kind, left, bottom, right, top_edge):
    shapes[kind].insert(db.DBox(left, bottom, right, top_edge))


panels = [next(window for window in windows if window["name"] == name) for name in ("power-up", "return from shift")]
panel_height = ROW * (len(SHOWN) + 2)
for index, window in enumerate(panels):
    base = (len(panels) - 1 - index) * (panel_height + GAP)
    scale = PANEL_WIDTH / (window["end"] - window["start"])

    def x_of(time):
        return LABEL_WIDTH + (min(max(time, window["start"]), window["end"]) - window["start"]) * scale

    label("%s, %s" % (window["name"], run), LABEL_WIDTH, base + panel_height - 12.0, 12.0)
    for when in ln_rises:
        if window["start"] <= when <= window["end"]:
            box("grid", x_of(when) - 0.3, base + ROW * 0.5, x_of(when) + 0.3, base + panel_height - ROW)
    box("release", x_of(window["release"]) - 0.8, base + ROW * 0.5, x_of(window["release"]) + 0.8,
        base + panel_height - ROW)
    label("E0", x_of(window["release"]) + 2.0, base + 2.0)
    label("%.1f ns" % window["start"], LABEL_WIDTH, base + 2.0)
    label("%.1f ns" % window["end"], LABEL_WIDTH + PANEL_WIDTH - 60.0, base + 2.0)

    for row, name in enumerate(SHOWN):
        low = base + panel_height - ROW * (row + 2)
        label(name, 4.0, low + 2.0)
        segments = []
        level = value_at(name, window["start"])
        start = window["start"]
        for when, value in changes[name]:
            if window["start"] < when < window["end"] and value != level:
                segments.append((start, when, level))
                start, level = when, value
        segments.append((start, window["end"], level))
        previous = None
        for left, right, value in segments:
            if value in "xz":
                box("unknown", x_of(left), low, x_of(right), low + SWING)
                previous = None
                continue
            y = low + (SWING if value == "1" else 0.0)
            box("wave", x_of(left), y - 0.8, x_of(right), y + 0.8)
            if previous is not None and previous != y:
                box("wave", x_of(left) - 0.8, min(previous, y), x_of(left) + 0.8, max(previous, y))
            previous = y

for kind, (number, colour) in layers.items():
    node = lay.LayerPropertiesNode()
    node.source = "%d/0@%d" % (number, cellview + 1)
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
view.select_cell(top.cell_index(), cellview)
view.max_hier()
view.zoom_box(db.DBox(0, -10, LABEL_WIDTH + PANEL_WIDTH + 10, len(panels) * (panel_height + GAP)))
view.save_image(png_file, 1200, int(1200 * len(panels) * (panel_height + GAP + 10) / (LABEL_WIDTH + PANEL_WIDTH + 10)))
print("phase_trace: %d windows, excerpt in %s, waveform in %s" % (len(windows), text_file, png_file))
