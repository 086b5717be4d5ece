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

held = 0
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
print(f"eco route: {held} nets held, {len(to_route)} to route ({time.time() - start:.0f} s)")
