"""Change 1: detailed routing of the nets that the ECO changed, every other net held as it is.

openroad -python eco1_route.py hold FROM.odb HELD.odb GUIDES
openroad -python eco1_route.py restore ROUTED.odb TO.odb GUIDES

Run on the whole routed database, the router takes every net again. Here each routed net becomes
special for the run (hold), its wires copied as special shapes that the router treats as fixed
and its guides set aside in GUIDES; the router leaves a special net's own wire alone. After
detailed routing (eco1_route.tcl), the special shapes go and each held net is a plain net with
its guides again (restore).
"""
import pickle
import sys
import time

import odb

action, source, target, guide_file = sys.argv[1:5]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
start = time.time()

if action == "hold":
    held = {}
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
                to_route.append(net.getName())
            continue
        special = odb.dbSWire_create(net, "ROUTED")
        paths.begin(wire)
        while paths.getNextPath(path):
            while paths.getNextShape(shape):
                box = shape.shape
                if box.isVia():
                    # each layer of the via as a rectangle, so that no special shape names a via
                    via = box.getTechVia() or box.getVia()
                    x, y = shape.point.getX(), shape.point.getY()
                    for part in via.getBoxes():
                        odb.dbSBox_create(special, part.getTechLayer(), x + part.xMin(), y + part.yMin(),
                                          x + part.xMax(), y + part.yMax(), "NONE")
                else:
                    odb.dbSBox_create(special, box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax(),
                                      "NONE")
        # The router reads a special net's guides and stops on them (DRT-0218).
        held[net.getName()] = [
            (guide.getLayer().getName(), guide.getViaLayer().getName() if guide.getViaLayer() else None,
             (guide.getBox().xMin(), guide.getBox().yMin(), guide.getBox().xMax(), guide.getBox().yMax()),
             guide.isCongested(), guide.isJumper(), guide.isConnectedToTerm()) for guide in net.getGuides()]
        for guide in list(net.getGuides()):
            odb.dbGuide.destroy(guide)
        net.setSpecial()
    with open(guide_file, "wb") as out:
        pickle.dump(held, out)
    print(f"eco route: {len(held)} nets held, {len(to_route)} to route ({time.time() - start:.0f} s)")
    print("eco route: " + " ".join(to_route))
elif action == "restore":
    with open(guide_file, "rb") as held_file:
        held = pickle.load(held_file)
    tech = db.getTech()
    restored = 0
    for name, guides in held.items():
        net = block.findNet(name)
        net.destroySWires()
        net.clearSpecial()
        for layer, via_layer, box, congested, jumper, connected in guides:
            guide = odb.dbGuide.create(net, tech.findLayer(layer), tech.findLayer(via_layer) if via_layer else None,
                                       odb.Rect(*box), congested)
            guide.setIsJumper(jumper)
            guide.setIsConnectedToTerm(connected)
            restored += 1
    print(f"eco route: {len(held)} nets and {restored} guides restored ({time.time() - start:.0f} s)")
else:
    raise SystemExit(f"eco route: unknown action {action}")
odb.write_db(db, target)
