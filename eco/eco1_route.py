"""Change 1: the held design for detailed routing of the changed nets alone.

openroad -python eco1_route.py FROM.odb HELD.def HELD.guide NETS ECO_LIST AGAIN NUBS

Run on the whole routed database, the router takes every net again. In the held design each
routed net is special, its wires copied as special shapes that the router treats as fixed, and
its guides left out (the router stops on a special net's guides, DRT-0218). The router then sees
only the nets without wires, those that the ECO made or took apart, whose names go to NETS and
whose guides go to HELD.guide.

A release net whose wires pass over a new cell's metal is not held but routed again with its
release guides: the scan flops carry pins and obstructions on M2 and V1, and the release's M2
wires crossed those sites when they held only fill. The router treats held wires and the cells
as fixed and does not check them against each other.

NEAR names release nets that eco1_route_check.py found too close to a routed net's shapes after
an earlier round; they are routed again too.
"""
import sys
import time

import odb

source, held_def, guide_file, net_file, eco_list, again_file, nub_file = sys.argv[1:8]
near = {line.strip() for line in open(again_file) if line.strip()}
nubs = {}
for line in open(nub_file):
    fields = line.split()
    if fields:
        nubs.setdefault(fields[1], []).append((fields[2],) + tuple(int(value) for value in fields[3:7]))
# Release wires are checked against the new cells in the first round, whose AGAIN is empty; the
# router has laid every later wire with the cells in place.
first_round = not near
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
tech = db.getTech()
start = time.time()

RECT_OPCODE = 14
OPERAND_OPCODE = 11
OPCODE_MASK = 0x1F


def wire_patches(wire):
    """Absolute boxes of the wire's patches, each with its layer."""
    reader = odb.dbWireDecoder()
    reader.begin(wire)
    points = {}
    last = None
    patches = []
    while True:
        op = reader.next()
        if op == odb.dbWireDecoder.END_DECODE:
            return patches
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
                raise SystemExit(f"eco route: {wire.getNet().getName()}: no patch at opcode {index}")
            if last is None:
                raise SystemExit(f"eco route: {wire.getNet().getName()}: patch before any point")
            dx1, dy1, dx2, dy2 = (wire.getData(index + k) for k in range(4))
            patches.append((reader.getLayer(), last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2))


# Metal of the new cells on the layers that a release wire can reach there: M1 and V1 (the
# lowest via's landing), taken as drawn, since the cells abut release cells as any legal
# placement does, and M2, bloated by more than M2's spacing (18 nm) and corner rule (20 nm).
CELL_LAYERS = {"M1": 0, "V1": 0, "M2": 30}
new_cells = [line.split()[1] for line in open(eco_list) if line.startswith("cell ")]
cell_boxes = []
for name in new_cells:
    # the database keeps a name's brackets escaped
    inst = block.findInst(name) or block.findInst(name.replace("[", "\\[").replace("]", "\\]"))
    if inst is None:
        raise SystemExit(f"eco route: no new cell {name}")
    master = inst.getMaster()
    placed = inst.getBBox()
    orient = inst.getOrient()
    if orient not in ("R0", "MX", "MY", "R180"):
        raise SystemExit(f"eco route: {name} has orientation {orient}")
    flip_x = orient in ("MY", "R180")
    flip_y = orient in ("MX", "R180")
    boxes = list(master.getObstructions())
    for mterm in master.getMTerms():
        for mpin in mterm.getMPins():
            boxes += list(mpin.getGeometry())
    for box in boxes:
        layer = box.getTechLayer()
        if layer is None or layer.getName() not in CELL_LAYERS:
            continue
        x1, x2 = box.xMin(), box.xMax()
        y1, y2 = box.yMin(), box.yMax()
        if flip_x:
            x1, x2 = master.getWidth() - x2, master.getWidth() - x1
        if flip_y:
            y1, y2 = master.getHeight() - y2, master.getHeight() - y1
        bloat = CELL_LAYERS[layer.getName()]
        cell_boxes.append((layer.getName(), placed.xMin() + x1 - bloat, placed.yMin() + y1 - bloat,
                           placed.xMin() + x2 + bloat, placed.yMin() + y2 + bloat, name))
if not cell_boxes:
    raise SystemExit("eco route: the new cells have no metal on " + ", ".join(CELL_LAYERS))
area = (min(b[1] for b in cell_boxes), min(b[2] for b in cell_boxes),
        max(b[3] for b in cell_boxes), max(b[4] for b in cell_boxes))


def layer_boxes(wire):
    """(layer, box) of each wire segment, via layer and patch of the wire."""
    result = []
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
    for layer, x1, y1, x2, y2 in wire_patches(wire):
        result.append((layer.getName(), x1, y1, x2, y2))
    return result


def crosses_new_cell(wire):
    for layer, x1, y1, x2, y2 in layer_boxes(wire):
        if x1 > area[2] or x2 < area[0] or y1 > area[3] or y2 < area[1]:
            continue
        for cell_layer, cx1, cy1, cx2, cy2, name in cell_boxes:
            if layer == cell_layer and x1 < cx2 and x2 > cx1 and y1 < cy2 and y2 > cy1:
                return name
    return None


held = 0
patches = 0
nub_count = 0
to_route = []
crossing = []
too_near = []
paths = odb.dbWirePathItr()
path = odb.dbWirePath()
shape = odb.dbWirePathShape()
for net in block.getNets():
    if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
        continue
    wire = net.getWire()
    if wire is None:
        if len(net.getITerms()) + len(net.getBTerms()) >= 2:
            to_route.append(net)
        continue
    if net.getName() in near:
        if not net.getGuides():
            raise SystemExit(f"eco route: {net.getName()} is to be routed again and has no guides")
        odb.dbWire_destroy(wire)
        too_near.append(net)
        to_route.append(net)
        continue
    cell = crosses_new_cell(wire) if first_round else None
    if cell is not None:
        if not net.getGuides():
            raise SystemExit(f"eco route: {net.getName()} crosses {cell} and has no guides")
        print(f"eco route: {net.getName()} crosses {cell}, routed again")
        odb.dbWire_destroy(wire)
        crossing.append(net)
        to_route.append(net)
        continue
    special = odb.dbSWire_create(net, "ROUTED")
    paths.begin(wire)
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            box = shape.shape
            if box.isVia():
                via = box.getTechVia() or box.getVia()
                x, y = shape.point.getX(), shape.point.getY()
                odb.dbSBox_create(special, via, x, y, "NONE")
            else:
                odb.dbSBox_create(special, box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax(), "NONE")
    # The path iterator leaves out a wire's patches (RECT), which the decoder gives only by
    # position: the opcode and its four offsets from the last point follow in the wire's data.
    for layer, x1, y1, x2, y2 in wire_patches(wire):
        odb.dbSBox_create(special, layer, x1, y1, x2, y2, "NONE")
        patches += 1
    for layer_name, x1, y1, x2, y2 in nubs.get(net.getName(), ()):
        odb.dbSBox_create(special, tech.findLayer(layer_name), x1, y1, x2, y2, "NONE")
        nub_count += 1
    for guide in list(net.getGuides()):
        odb.dbGuide.destroy(guide)
    odb.dbWire_destroy(wire)
    net.setSpecial()
    held += 1

with open(guide_file, "w") as guides, open(net_file, "w") as names:
    for net in to_route:
        if not net.getGuides():
            raise SystemExit(f"eco route: {net.getName()} has no guides")
        names.write(net.getName() + "\n")
        guides.write(f"{net.getName()}\n(\n")
        for guide in net.getGuides():
            box = guide.getBox()
            guides.write(f"{box.xMin()} {box.yMin()} {box.xMax()} {box.yMax()} {guide.getLayer().getName()}\n")
        guides.write(")\n")
odb.write_def(block, held_def)
print(f"eco route: {held} nets held with {patches} patches and {nub_count} nubs, {len(to_route)} to route, "
      f"{len(crossing)} of them release nets over new cells and {len(too_near)} routed again "
      f"({time.time() - start:.0f} s)")
missing = near - {net.getName() for net in too_near}
if missing:
    raise SystemExit("eco route: not routed wires: " + " ".join(sorted(missing)))
