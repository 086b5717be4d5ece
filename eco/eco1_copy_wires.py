"""Change 1: copies the wires of the changed nets from the scratch design into the ECO database.

openroad -python eco1_copy_wires.py ROUTED.odb ECO.odb TO.odb NETS
"""
import sys

import odb

routed_path, eco_path, target, net_file = sys.argv[1:5]
source_db = odb.dbDatabase.create()
odb.read_db(source_db, routed_path)
target_db = odb.dbDatabase.create()
odb.read_db(target_db, eco_path)
source = source_db.getChip().getBlock()
block = target_db.getChip().getBlock()
tech = target_db.getTech()
names = [line.strip() for line in open(net_file) if line.strip()]

decoder = odb.dbWireDecoder
shape = odb.dbShape()
for name in names:
    source_wire = source.findNet(name).getWire()
    net = block.findNet(name)
    if source_wire is None or net is None or net.getWire() is not None:
        raise SystemExit(f"copy wires: {name} is not routed in the scratch design or is wired already")
    wire = odb.dbWire_create(net)
    reader = odb.dbWireDecoder()
    reader.begin(source_wire)
    writer = odb.dbWireEncoder()
    writer.begin(wire)
    junctions = {}
    last = (0, 0)
    while True:
        op = reader.next()
        if op == decoder.END_DECODE:
            break
        if op == decoder.PATH:
            writer.newPath(tech.findLayer(reader.getLayer().getName()), reader.getWireType())
        elif op == decoder.JUNCTION:
            writer.newPath(junctions[reader.getJunctionValue()], reader.getWireType())
        elif op == decoder.POINT:
            last = reader.getPoint()
            junctions[reader.getJunctionId()] = writer.addPoint(*last)
        elif op == decoder.POINT_EXT:
            x, y, extension = reader.getPoint_ext()
            last = (x, y)
            junctions[reader.getJunctionId()] = writer.addPoint(x, y, extension)
        elif op == decoder.TECH_VIA:
            junctions[reader.getJunctionId()] = writer.addTechVia(tech.findVia(reader.getTechVia().getName()))
        elif op == decoder.RECT:
            # the decoder gives a patch only through the wire's shape, in absolute coordinates
            source_wire.getShape(reader.getJunctionId(), shape)
            writer.addRect(shape.xMin() - last[0], shape.yMin() - last[1], shape.xMax() - last[0],
                           shape.yMax() - last[1])
        elif op == decoder.ITERM:
            iterm = reader.getITerm()
            writer.addITerm(block.findInst(iterm.getInst().getName()).findITerm(iterm.getMTerm().getName()))
        elif op == decoder.BTERM:
            writer.addBTerm(block.findBTerm(reader.getBTerm().getName()))
        elif op != decoder.RULE:
            raise SystemExit(f"copy wires: {name}: wire opcode {op} is not copied")
    writer.end()
print(f"copy wires: {len(names)} nets")
odb.write_db(target_db, target)
