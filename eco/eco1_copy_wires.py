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
RECT_OPCODE = 14
OPERAND_OPCODE = 11
OPCODE_MASK = 0x1F
patches = 0
replaced = 0
for name in names:
    source_wire = source.findNet(name).getWire()
    net = block.findNet(name)
    if source_wire is None or net is None:
        raise SystemExit(f"copy wires: {name} is not routed in the scratch design")
    # a release net that crossed a new cell was routed again: its release wire goes
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
        replaced += 1
    wire = odb.dbWire_create(net)
    reader = odb.dbWireDecoder()
    reader.begin(source_wire)
    writer = odb.dbWireEncoder()
    writer.begin(wire)
    junctions = {}
    while True:
        op = reader.next()
        if op == decoder.END_DECODE:
            break
        if op == decoder.PATH:
            writer.newPath(tech.findLayer(reader.getLayer().getName()), reader.getWireType())
        elif op == decoder.JUNCTION:
            writer.newPath(junctions[reader.getJunctionValue()], reader.getWireType())
        elif op == decoder.POINT:
            junctions[reader.getJunctionId()] = writer.addPoint(*reader.getPoint())
        elif op == decoder.POINT_EXT:
            junctions[reader.getJunctionId()] = writer.addPoint(*reader.getPoint_ext())
        elif op == decoder.TECH_VIA:
            junctions[reader.getJunctionId()] = writer.addTechVia(tech.findVia(reader.getTechVia().getName()))
        elif op == decoder.RECT:
            # The decoder gives a patch's offsets only to C++: they follow the opcode in the
            # wire's data, as offsets from the last point, and are copied as they are.
            index = reader.getJunctionId()
            if (source_wire.getOpcode(index) & OPCODE_MASK != RECT_OPCODE
                    or any(source_wire.getOpcode(index + k) & OPCODE_MASK != OPERAND_OPCODE for k in (1, 2, 3))):
                raise SystemExit(f"copy wires: {name}: no patch at opcode {index}")
            writer.addRect(*(source_wire.getData(index + k) for k in range(4)))
            patches += 1
        elif op == decoder.ITERM:
            iterm = reader.getITerm()
            writer.addITerm(block.findInst(iterm.getInst().getName()).findITerm(iterm.getMTerm().getName()))
        elif op == decoder.BTERM:
            writer.addBTerm(block.findBTerm(reader.getBTerm().getName()))
        elif op != decoder.RULE:
            raise SystemExit(f"copy wires: {name}: wire opcode {op} is not copied")
    writer.end()
print(f"copy wires: {len(names)} nets, {patches} patches, {replaced} release wires replaced")
odb.write_db(target_db, target)
