"""Change 1: mends the corner-to-corner spacing left between the routed nets and the held wires.

openroad -python -exit eco1_corner_fix.py FROM.odb NETS TO.odb REPORT

The router keeps a layer's spacing from the held wires, which are fixed in its scratch design,
but not the corner rule (20 nm diagonally on M2 and M3): where a routed line end or the patch
that the router adds to it ends a few nanometres past a held line end on the next track, the
two corners lie 18 nm across and 0 to 8 nm along, closer than 20 nm.

This script reads the ECO database after the routed wires were copied in, and runs the router's
own checker (drt::check_drc) over the routed nets' area. For each corner-spacing marker between
a routed net and another net it extends the routed net's shape along its track, by a patch of
the track's width, until it runs beside the other shape: the two then face each other edge to
edge at the layer's spacing, which the rule allows, and have no corners facing. It tries 4 nm
of overlap first, then 10 nm, then the other shape's whole length on that track, and as the
last resort extends the other net's shape the same way. After each round the checker runs again: a patch
whose marker is gone and that brought no new marker within 100 nm stays, any other is taken
back and the next candidate tried. Markers of other kinds are not touched; every marker of the
last check is written to REPORT, with each patch kept.

Exit status 0 when no corner marker on a routed net is left, 3 when some are left, 1 on an
error.
"""
import os
import re
import sys

import odb
import subprocess

source, net_file, target, report_file = sys.argv[1:5]
work = os.path.dirname(os.path.abspath(report_file))
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
tech = db.getTech()
CHECK_SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "eco1_corner_check.tcl")
THREADS = os.environ.get("CORNER_THREADS", "4")
routed = [line.strip() for line in open(net_file) if line.strip()]
routed_set = set(routed)
decoder = odb.dbWireDecoder
RECT_OPCODE = 14
OPERAND_OPCODE = 11
OPCODE_MASK = 0x1F
MARGIN = 1500          # the checked area reaches this far around the routed nets' wires
NEAR = 100             # a new marker this near a patch takes the patch back
OVERLAPS = (4, 10, None)


def find_net(name):
    return block.findNet(name) or block.findNet(name.replace("[", "\\[").replace("]", "\\]"))


def read_ops(net):
    """The wire of a net as a list of operations that encode() writes back."""
    wire = net.getWire()
    reader = decoder()
    reader.begin(wire)
    ops = []
    while True:
        op = reader.next()
        if op == decoder.END_DECODE:
            return ops
        if op == decoder.PATH:
            ops.append(("path", reader.getLayer().getName(), reader.getWireType()))
        elif op == decoder.JUNCTION:
            ops.append(("junction", reader.getJunctionValue(), reader.getWireType()))
        elif op == decoder.POINT:
            ops.append(("point", reader.getJunctionId(), tuple(reader.getPoint())))
        elif op == decoder.POINT_EXT:
            ops.append(("point", reader.getJunctionId(), tuple(reader.getPoint_ext())))
        elif op == decoder.TECH_VIA:
            ops.append(("via", reader.getJunctionId(), reader.getTechVia().getName()))
        elif op == decoder.RECT:
            index = reader.getJunctionId()
            if (wire.getOpcode(index) & OPCODE_MASK != RECT_OPCODE
                    or any(wire.getOpcode(index + k) & OPCODE_MASK != OPERAND_OPCODE for k in (1, 2, 3))):
                raise SystemExit(f"corner fix: {net.getName()}: no patch at opcode {index}")
            ops.append(("rect", tuple(wire.getData(index + k) for k in range(4))))
        elif op == decoder.ITERM:
            ops.append(("iterm", reader.getITerm()))
        elif op == decoder.BTERM:
            ops.append(("bterm", reader.getBTerm()))
        elif op != decoder.RULE:
            raise SystemExit(f"corner fix: {net.getName()}: wire opcode {op} is not handled")


def encode(net, ops, extras):
    """Writes the net's wire again from its operations, with each extra patch (layer, box) as
    a path of one point, its centre, and the patch's offsets from it."""
    odb.dbWire_destroy(net.getWire())
    wire = odb.dbWire_create(net)
    writer = odb.dbWireEncoder()
    writer.begin(wire)
    junctions = {}
    for op in ops:
        kind = op[0]
        if kind == "path":
            writer.newPath(tech.findLayer(op[1]), op[2])
        elif kind == "junction":
            writer.newPath(junctions[op[1]], op[2])
        elif kind == "point":
            junctions[op[1]] = writer.addPoint(*op[2])
        elif kind == "via":
            junctions[op[1]] = writer.addTechVia(tech.findVia(op[2]))
        elif kind == "rect":
            writer.addRect(*op[1])
        elif kind == "iterm":
            writer.addITerm(op[1])
        elif kind == "bterm":
            writer.addBTerm(op[1])
    for layer, (x1, y1, x2, y2) in extras:
        cx, cy = (x1 + x2) // 2, (y1 + y2) // 2
        writer.newPath(tech.findLayer(layer), "ROUTED")
        writer.addPoint(cx, cy)
        writer.addRect(x1 - cx, y1 - cy, x2 - cx, y2 - cy)
    writer.end()


def wire_boxes(net):
    """(layer, (x1, y1, x2, y2)) of each segment, via layer and patch of a net's wire."""
    result = []
    wire = net.getWire()
    if wire is None:
        return result
    paths = odb.dbWirePathItr()
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    paths.begin(wire)
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            box = shape.shape
            if box.isVia():
                via = box.getTechVia() or box.getVia()
                x, y = shape.point.getX(), shape.point.getY()
                for via_box in via.getBoxes():
                    result.append((via_box.getTechLayer().getName(),
                                   (via_box.xMin() + x, via_box.yMin() + y, via_box.xMax() + x, via_box.yMax() + y)))
            else:
                result.append((box.getTechLayer().getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
    reader = decoder()
    reader.begin(wire)
    points = {}
    last = None
    while True:
        op = reader.next()
        if op == decoder.END_DECODE:
            return result
        if op == decoder.POINT:
            last = tuple(reader.getPoint())
            points[reader.getJunctionId()] = last
        elif op == decoder.POINT_EXT:
            last = tuple(reader.getPoint_ext()[:2])
            points[reader.getJunctionId()] = last
        elif op == decoder.TECH_VIA:
            points[reader.getJunctionId()] = last
        elif op == decoder.JUNCTION:
            last = points[reader.getJunctionValue()]
        elif op == decoder.RECT:
            index = reader.getJunctionId()
            dx1, dy1, dx2, dy2 = (wire.getData(index + k) for k in range(4))
            result.append((reader.getLayer().getName(), (last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2)))


# the checked areas: the routed nets' wires, grown, merged where they overlap
areas = []
for name in routed:
    net = find_net(name)
    if net is None or net.getWire() is None:
        raise SystemExit(f"corner fix: {name} is not routed")
    for _, (x1, y1, x2, y2) in wire_boxes(net):
        areas.append([x1 - MARGIN, y1 - MARGIN, x2 + MARGIN, y2 + MARGIN])
merged = True
while merged:
    merged = False
    for i in range(len(areas)):
        for j in range(i + 1, len(areas)):
            a, b = areas[i], areas[j]
            if a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]:
                areas[i] = [min(a[0], b[0]), min(a[1], b[1]), max(a[2], b[2]), max(a[3], b[3])]
                del areas[j]
                merged = True
                break
        if merged:
            break
print(f"corner fix: {len(routed)} routed nets, checked in {len(areas)} areas: "
      + ", ".join(f"({a[0] / 1000:.1f} {a[1] / 1000:.1f} {a[2] / 1000:.1f} {a[3] / 1000:.1f})" for a in areas))

MARKER = re.compile(r"violation type: (.*)\n\s*srcs: (.*)\n\s*bbox = \((\S+), (\S+)\) - \((\S+), (\S+)\) on Layer (\S+)")
check_count = 0


def check():
    """Markers of the router's checker over the areas: (type, layer, box, sources). The
    database as it stands is written and checked by a session of its own."""
    global check_count
    check_count += 1
    trial = os.path.join(work, "corner_trial.odb")
    odb.write_db(db, trial)
    stem = os.path.join(work, f"corner_check_{check_count}")
    for index in range(len(areas)):
        if os.path.exists(f"{stem}_{index + 1}.rpt"):
            os.remove(f"{stem}_{index + 1}.rpt")
    env = dict(os.environ, CORNER_ODB=trial, CORNER_THREADS=THREADS, CORNER_REPORT=stem,
               CORNER_AREAS=" ".join("{" + " ".join(str(v) for v in a) + "}" for a in areas))
    with open(stem + ".log", "w") as log:
        status = subprocess.run(["openroad", "-no_splash", "-exit", CHECK_SCRIPT], env=env, stdout=log,
                                stderr=subprocess.STDOUT).returncode
    if status != 0:
        raise SystemExit(f"corner fix: the check session ended with status {status} ({stem}.log)")
    markers = set()
    for index in range(len(areas)):
        out = f"{stem}_{index + 1}.rpt"
        if not os.path.exists(out):
            raise SystemExit(f"corner fix: the checker wrote no {out}")
        text = open(out).read()
        found = MARKER.findall(text)
        if len(found) != text.count("violation type:"):
            raise SystemExit(f"corner fix: {out} has markers that were not read")
        for kind, sources, bx1, by1, bx2, by2, layer in found:
            box = tuple(int(round(float(value) * 1000)) for value in (bx1, by1, bx2, by2))
            names = tuple(sorted(s[4:] if s.startswith("net:") else s for s in sources.split()))
            markers.add((kind, layer, box, names))
    os.remove(trial)
    return markers


def touching(boxes, layer, box):
    return [b for l, b in boxes if l == layer and b[0] <= box[2] + 1 and b[2] >= box[0] - 1
            and b[1] <= box[3] + 1 and b[3] >= box[1] - 1]


def extent(boxes, layer, seed, along):
    """Along-track interval of the net's metal on the seed box's track, through the seed."""
    across = 1 - along
    lo, hi = seed[along], seed[along + 2]
    grown = True
    while grown:
        grown = False
        for l, b in boxes:
            if l != layer or b[across] > seed[across] or b[across + 2] < seed[across + 2]:
                continue
            if b[along] <= hi and b[along + 2] >= lo and (b[along] < lo or b[along + 2] > hi):
                lo, hi = min(lo, b[along]), max(hi, b[along + 2])
                grown = True
    return lo, hi


def candidates(marker):
    """Patches that make the two shapes of a corner marker run side by side: (net, layer, box)
    in the order tried, the routed net's first."""
    kind, layer, box, names = marker
    along = 0 if tech.findLayer(layer).getDirection() == "HORIZONTAL" else 1
    across = 1 - along
    nets = [n for n in names if n in routed_set] + [n for n in names if n not in routed_set]
    shapes = {n: wire_boxes(find_net(n)) for n in nets}
    result = []
    for mover, other in ((nets[0], nets[1]), (nets[1], nets[0])):
        mine = touching(shapes[mover], layer, box)
        theirs = touching(shapes[other], layer, box)
        # the boxes on either side of the marker, across the tracks
        mine = [b for b in mine if b[across] >= box[across + 2] or b[across + 2] <= box[across]]
        theirs = [b for b in theirs if b[across] >= box[across + 2] or b[across + 2] <= box[across]]
        if not mine or not theirs:
            continue
        seed = max(mine, key=lambda b: b[across + 2] - b[across])
        lo, hi = extent(shapes[mover], layer, seed, along)
        olo, ohi = extent(shapes[other], layer, theirs[0], along)
        for overlap in OVERLAPS:
            if lo >= ohi:           # the mover lies past the other's end: extend it back
                reach = olo if overlap is None else max(olo, ohi - overlap)
                span = (reach, lo)
            elif hi <= olo:         # the mover lies before the other's start: extend it on
                reach = ohi if overlap is None else min(ohi, olo + overlap)
                span = (hi, reach)
            else:
                continue
            if span[1] <= span[0]:
                continue
            patch = [0, 0, 0, 0]
            patch[along], patch[along + 2] = span
            patch[across], patch[across + 2] = seed[across], seed[across + 2]
            result.append((mover, layer, tuple(patch)))
    seen = []
    for item in result:
        if item not in seen:
            seen.append(item)
    return seen


def is_target(marker):
    kind, layer, box, names = marker
    return kind == "Corner Spacing" and len(names) == 2 and any(n in routed_set for n in names)


original = {}
extras = {}


def apply(net_name):
    net = find_net(net_name)
    if net_name not in original:
        original[net_name] = read_ops(net)
    encode(net, original[net_name], extras.get(net_name, []))


markers = check()
first = sorted(markers)
targets = sorted(m for m in markers if is_target(m))
print(f"corner fix: {len(markers)} markers in the areas, {len(targets)} corner markers on routed nets")
queue = {m: candidates(m) for m in targets}
kept = {}
left = []
for marker, options in queue.items():
    if not options:
        left.append(marker)
round_number = 0
while True:
    trying = {}
    for marker, options in queue.items():
        if marker in kept or marker in left:
            continue
        if not options:
            left.append(marker)
            continue
        net_name, layer, box = options.pop(0)
        extras.setdefault(net_name, []).append((layer, box))
        trying[marker] = (net_name, layer, box)
        apply(net_name)
    if not trying:
        break
    round_number += 1
    after = check()
    new = after - markers
    for marker, (net_name, layer, box) in trying.items():
        gone = marker not in after
        close = [m for m in new if m[2][0] - NEAR <= box[2] and m[2][2] + NEAR >= box[0]
                 and m[2][1] - NEAR <= box[3] and m[2][3] + NEAR >= box[1]]
        if gone and not close:
            kept[marker] = (net_name, layer, box)
            print(f"corner fix: round {round_number}: {net_name} {layer} patch "
                  f"({box[0]} {box[1]} {box[2]} {box[3]}) clears the marker with {' '.join(marker[3])}")
        else:
            extras[net_name].remove((layer, box))
            apply(net_name)
            why = "the marker stays" if not gone else f"{len(close)} new markers"
            print(f"corner fix: round {round_number}: {net_name} {layer} patch "
                  f"({box[0]} {box[1]} {box[2]} {box[3]}) taken back, {why}")
    markers = check()
    # markers that a kept patch cleared are gone for good; others stay in the queue
last = markers
with open(report_file, "w") as report:
    report.write(f"# corner fix on {len(routed)} routed nets: {len(targets)} corner markers, "
                 f"{len(kept)} mended, {len(left)} left\n")
    for marker, (net_name, layer, box) in sorted(kept.items()):
        report.write(f"patch {net_name} {layer} {box[0]} {box[1]} {box[2]} {box[3]} "
                     f"for {marker[0]} {marker[1]} with {' '.join(n for n in marker[3] if n != net_name)}\n")
    for marker in sorted(last):
        kind, layer, box, names = marker
        status = "target" if is_target(marker) else ("before" if marker in first else "new")
        report.write(f"marker {status} {kind.replace(' ', '_')} {layer} {box[0]} {box[1]} {box[2]} {box[3]} "
                     f"{' '.join(names)}\n")
remaining = [m for m in last if is_target(m)]
new_markers = [m for m in last if m not in first]
print(f"corner fix: {len(targets)} corner markers on routed nets, {len(kept)} mended by a patch, "
      f"{len(remaining)} left; {len(new_markers)} markers that the first check did not have")
odb.write_db(db, target)
sys.exit(3 if remaining or new_markers else 0)
