"""Change 1: held shapes too near the routed nets' shapes, after a round of eco1_route.tcl.

openroad -python eco1_route_check.py ROUTED.odb NETS NUBS CONFLICTS

The router checks the nets that it routes against each other, but not the patches that it adds
at its end against the held wires, which are fixed: the first ECO route left four corner-to-
corner errors on M2 and M3 between its patches and held vias, which the sign-off's DRC found.
This script reads the scratch design after a round of routing and finds every routed net's
shape (wire, via or patch) that lies within a layer's spacing of a held special shape, or within
the corner-to-corner spacing where the two lie diagonally. It writes each such pair to CONFLICTS
(routed net, held net, layer, and a nub of 2 nm just outside the held shape's corner that faces
the routed shape); eco1_route.py then routes those routed nets again in the next round, with
every nub found so far added to its held net, so that the router keeps its spacing from them.
The nubs listed in NUBS are not held metal and are not checked. Exit status 0 when nothing was
found, 3 when pairs were written, 1 on an error.
"""
import math
import sys

import odb

routed_path, net_file, nub_file, conflict_file = sys.argv[1:5]
NUB = 2
nubs = set()
for line in open(nub_file):
    fields = line.split()
    if fields:
        nubs.add((fields[2],) + tuple(int(value) for value in fields[3:7]))
db = odb.dbDatabase.create()
odb.read_db(db, routed_path)
block = db.getChip().getBlock()
tech = db.getTech()
names = [line.strip() for line in open(net_file) if line.strip()]

# corner-to-corner spacing of the kit's M2 and M3 (LEF58_CORNERSPACING), used on every routing
# layer; side by side, each layer's own spacing
CORNER = 20
RECT_OPCODE = 14
OPERAND_OPCODE = 11
OPCODE_MASK = 0x1F
BUCKET = 1000


def spacing(layer_name):
    layer = tech.findLayer(layer_name)
    return layer.getSpacing() if layer.getType() == "ROUTING" else 0


def wire_boxes(wire):
    """(layer, x1, y1, x2, y2) of each segment, via layer and patch of a routed wire."""
    result = []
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
                    result.append((via_box.getTechLayer().getName(), via_box.xMin() + x, via_box.yMin() + y,
                                   via_box.xMax() + x, via_box.yMax() + y))
            else:
                result.append((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    reader = odb.dbWireDecoder()
    reader.begin(wire)
    points = {}
    last = None
    while True:
        op = reader.next()
        if op == odb.dbWireDecoder.END_DECODE:
            return result
        if op == odb.dbWireDecoder.POINT:
            last = tuple(reader.getPoint())
            points[reader.getJunctionId()] = last
        elif op == odb.dbWireDecoder.POINT_EXT:
            last = tuple(reader.getPoint_ext()[:2])
            points[reader.getJunctionId()] = last
        elif op in (odb.dbWireDecoder.TECH_VIA, odb.dbWireDecoder.VIA):
            points[reader.getJunctionId()] = last
        elif op == odb.dbWireDecoder.JUNCTION:
            last = points[reader.getJunctionValue()]
        elif op == odb.dbWireDecoder.RECT:
            index = reader.getJunctionId()
            if (wire.getOpcode(index) & OPCODE_MASK != RECT_OPCODE
                    or any(wire.getOpcode(index + k) & OPCODE_MASK != OPERAND_OPCODE for k in (1, 2, 3))):
                raise SystemExit(f"route check: {wire.getNet().getName()}: no patch at opcode {index}")
            dx1, dy1, dx2, dy2 = (wire.getData(index + k) for k in range(4))
            result.append((reader.getLayer().getName(), last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2))


def too_near(a, b, limit):
    """True when two boxes lie closer than the layer allows: side by side closer than its
    spacing, or corner to corner closer than the corner rule (Euclidean)."""
    gap_x = max(a[0], b[0]) - min(a[2], b[2])
    gap_y = max(a[1], b[1]) - min(a[3], b[3])
    if gap_x > 0 and gap_y > 0:
        return math.hypot(gap_x, gap_y) < CORNER
    return max(gap_x, gap_y) < limit


# the routed shapes, in buckets of 1 um on each layer
buckets = {}
routed_nets = set()
for name in names:
    net = block.findNet(name)
    if net is None or net.getWire() is None:
        raise SystemExit(f"route check: {name} is not routed")
    routed_nets.add(net.getName())
    for layer, x1, y1, x2, y2 in wire_boxes(net.getWire()):
        limit = spacing(layer)
        if not limit:
            continue
        reach = max(limit, CORNER)
        for bx in range((x1 - reach) // BUCKET, (x2 + reach) // BUCKET + 1):
            for by in range((y1 - reach) // BUCKET, (y2 + reach) // BUCKET + 1):
                buckets.setdefault((layer, bx, by), []).append(((x1, y1, x2, y2), name))


def gaps(a, b):
    return max(a[0], b[0]) - min(a[2], b[2]), max(a[1], b[1]) - min(a[3], b[3])


def near_routed(layer, box):
    limit = spacing(layer)
    if not limit:
        return None
    for bx in range(box[0] // BUCKET, box[2] // BUCKET + 1):
        for by in range(box[1] // BUCKET, box[3] // BUCKET + 1):
            for routed_box, name in buckets.get((layer, bx, by), ()):
                if too_near(routed_box, box, limit):
                    return name, gaps(routed_box, box), routed_box
    return None


def nub(held, routed):
    """A NUB x NUB box just outside the corner of the held box that faces the routed box."""
    x = held[2] if routed[0] >= held[2] else held[0] - NUB
    y = held[3] if routed[1] >= held[3] else held[1] - NUB
    return (x, y, x + NUB, y + NUB)


found = {}
for net in block.getNets():
    if not net.isSpecial() or net.getSigType() in ("POWER", "GROUND") or net.getName() in routed_nets:
        continue
    for swire in net.getSWires():
        for sbox in swire.getWires():
            if sbox.isVia():
                via = sbox.getTechVia() or sbox.getBlockVia()
                point = sbox.getViaXY()
                x, y = (point.getX(), point.getY()) if hasattr(point, "getX") else point
                boxes = [(b.getTechLayer().getName(), (b.xMin() + x, b.yMin() + y, b.xMax() + x, b.yMax() + y))
                         for b in via.getBoxes()]
            else:
                boxes = [(sbox.getTechLayer().getName(), (sbox.xMin(), sbox.yMin(), sbox.xMax(), sbox.yMax()))]
            for layer, box in boxes:
                if (layer,) + box in nubs:
                    continue
                near = near_routed(layer, box)
                if near is None:
                    continue
                name, (gap_x, gap_y), routed_box = near
                corner = gap_x > 0 and gap_y > 0
                key = (name, net.getName(), layer, nub(box, routed_box) if corner else box)
                found[key] = (gap_x, gap_y, box)

with open(conflict_file, "w") as conflicts:
    for (name, held, layer, nub_box), (gap_x, gap_y, box) in sorted(found.items()):
        kind = "corner" if gap_x > 0 and gap_y > 0 else "side"
        print(f"route check: {name} is too near {held} on {layer} at {box[0] / 1000:.3f} {box[1] / 1000:.3f} "
              f"({kind}, gaps {gap_x} and {gap_y} nm)")
        conflicts.write(f"{name} {held} {layer} {' '.join(str(value) for value in nub_box)}\n")
routed_found = {key[0] for key in found}
print(f"route check: {len(found)} pairs, {len(routed_found)} of the {len(names)} routed nets too near held nets")
sys.exit(3 if found else 0)
