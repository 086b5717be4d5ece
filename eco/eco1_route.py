"""Change 1: the held design for detailed routing of the changed nets alone.

openroad -python eco1_route.py FROM.odb HELD.def HELD.guide NETS

Run on the whole routed database, the router takes every net again. In the held design each
routed net is special, its wires copied as special shapes that the router treats as fixed, and
its guides left out (the router stops on a special net's guides, DRT-0218). The router then sees
only the nets without wires, those that the ECO made or took apart, whose names go to NETS and
whose guides go to HELD.guide.
"""
import sys
import time

import odb

source, held_def, guide_file, net_file = sys.argv[1:5]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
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


held = 0
patches = 0
to_route = []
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
    special = odb.dbSWire_create(net, "ROUTED")
    paths.begin(wire)
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            box = shape.shape
            if box.isVia():
                via = box.getTechVia() or box.getVia()
                odb.dbSBox_create(special, via, shape.point.getX(), shape.point.getY(), "NONE")
            else:
                odb.dbSBox_create(special, box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax(), "NONE")
    # The path iterator leaves out a wire's patches (RECT), which the decoder gives only by
    # position: the opcode and its four offsets from the last point follow in the wire's data.
    for layer, x1, y1, x2, y2 in wire_patches(wire):
        odb.dbSBox_create(special, layer, x1, y1, x2, y2, "NONE")
        patches += 1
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
print(f"eco route: {held} nets held with {patches} patches, {len(to_route)} to route ({time.time() - start:.0f} s)")
