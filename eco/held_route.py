"""Routing of a few changed nets in a routed database, every other net held.

    openroad -python held_route.py hold FROM.odb HELD.def HELD.guide NETS NEW_CELLS AGAIN NUBS FREED
    openroad -python held_route.py check ROUTED.odb NETS NUBS CONFLICTS
    openroad -python held_route.py copy ROUTED.odb FROM.odb TO.odb NETS
    openroad -python held_route.py corners FROM.odb NETS TO.odb REPORT
    python3 held_route.py route FROM.odb NEW_CELLS WORK TO.odb [ROUNDS]

Run on the whole routed database, the router takes every net again and moves neighbouring wires
and clock trunks. Here the nets without wires are routed alone in a scratch design read from
DEF, in which every routed net is special wiring that the router treats as fixed (hold), and
their wires are copied back into the database, whose other wires are not touched (copy).
Holding the nets in the database itself routed them as well, but detailed_route then ended in a
segmentation fault before the database was written.

The router keeps a layer's spacing from the held wires but not the corner rule (20 nm
diagonally on M2 and M3), so check lists the pairs that came too near, and corners mends the
corner markers that the router's own checker finds after the copy. route runs the whole
sequence: hold, detailed routing (held_route.tcl), copy and check, in rounds, then corners.
Where the router ends with violations between a routed net and a held one, which it cannot move,
the held nets that its report names are freed (routed again with their guides) and the round's
route is made again, at most FREE_ATTEMPTS times; violations left after that fail the route.
A net to route takes its guides from the database (held_guides.tcl routes new nets globally),
or else the box of its pins.
"""
import math
import os
import re
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
RECT_OPCODE = 14
OPERAND_OPCODE = 11
OPCODE_MASK = 0x1F


def read_db(path):
    import odb
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db


def find_net(block, name):
    # the database keeps a name's brackets escaped
    return block.findNet(name) or block.findNet(name.replace("[", "\\[").replace("]", "\\]"))


def find_inst(block, name):
    return block.findInst(name) or block.findInst(name.replace("[", "\\[").replace("]", "\\]"))


def read_names(path):
    return [line.strip() for line in open(path) if line.strip()]


# wires

def read_wire(wire):
    """The wire as the operations that write_wire() encodes again, in order. A patch (RECT)
    carries its offsets from the last point and its absolute box on its layer.

    The decoder gives a patch's offsets only to C++: the opcode and its four offsets from the
    last point follow in the wire's data, and are read from there."""
    import odb
    decoder = odb.dbWireDecoder
    reader = decoder()
    reader.begin(wire)
    name = wire.getNet().getName()
    points = {}
    last = None
    ops = []
    while True:
        op = reader.next()
        if op == decoder.END_DECODE:
            return ops
        if op == decoder.PATH:
            ops.append(("path", reader.getLayer().getName(), reader.getWireType()))
        elif op == decoder.JUNCTION:
            last = points[reader.getJunctionValue()]
            ops.append(("junction", reader.getJunctionValue(), reader.getWireType()))
        elif op == decoder.POINT:
            last = tuple(reader.getPoint())
            points[reader.getJunctionId()] = last
            ops.append(("point", reader.getJunctionId(), last))
        elif op == decoder.POINT_EXT:
            point = tuple(reader.getPoint_ext())
            last = point[:2]
            points[reader.getJunctionId()] = last
            ops.append(("point", reader.getJunctionId(), point))
        elif op == decoder.TECH_VIA:
            points[reader.getJunctionId()] = last
            ops.append(("via", reader.getJunctionId(), reader.getTechVia().getName()))
        elif op == decoder.VIA:
            points[reader.getJunctionId()] = last
            ops.append(("block_via", reader.getJunctionId(), reader.getVia().getName()))
        elif op == decoder.RECT:
            index = reader.getJunctionId()
            if (wire.getOpcode(index) & OPCODE_MASK != RECT_OPCODE
                    or any(wire.getOpcode(index + k) & OPCODE_MASK != OPERAND_OPCODE for k in (1, 2, 3))):
                raise SystemExit(f"held route: {name}: no patch at opcode {index}")
            if last is None:
                raise SystemExit(f"held route: {name}: patch before any point")
            offsets = tuple(wire.getData(index + k) for k in range(4))
            box = (last[0] + offsets[0], last[1] + offsets[1], last[0] + offsets[2], last[1] + offsets[3])
            ops.append(("rect", offsets, reader.getLayer().getName(), box))
        elif op == decoder.ITERM:
            ops.append(("iterm", reader.getITerm()))
        elif op == decoder.BTERM:
            ops.append(("bterm", reader.getBTerm()))
        elif op != decoder.RULE:
            raise SystemExit(f"held route: {name}: wire opcode {op} is not handled")


def wire_patches(wire):
    """(layer name, box) of each patch of a wire."""
    return [(op[2], op[3]) for op in read_wire(wire) if op[0] == "rect"]


def path_shapes(wire):
    """Each shape of the wire's paths: ("via", via, x, y) or ("segment", layer, box). The path
    iterator leaves the patches out."""
    import odb
    paths = odb.dbWirePathItr()
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    paths.begin(wire)
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            box = shape.shape
            if box.isVia():
                yield "via", box.getTechVia() or box.getVia(), shape.point.getX(), shape.point.getY()
            else:
                yield "segment", box.getTechLayer(), (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def wire_boxes(wire):
    """(layer name, box) of each segment, via layer and patch of a wire."""
    result = []
    if wire is None:
        return result
    for kind, *shape in path_shapes(wire):
        if kind == "via":
            via, x, y = shape
            for via_box in via.getBoxes():
                result.append((via_box.getTechLayer().getName(),
                               (via_box.xMin() + x, via_box.yMin() + y, via_box.xMax() + x, via_box.yMax() + y)))
        else:
            layer, box = shape
            result.append((layer.getName(), box))
    return result + wire_patches(wire)


def write_wire(net, ops, extras=()):
    """Writes the net's wire from operations of read_wire(), which may come from another
    database: layers, vias, pins and ports are found by name in the net's own. Each extra
    patch (layer, box) goes on as a path of one point, its centre, with the patch's offsets."""
    import odb
    block = net.getBlock()
    tech = block.getDataBase().getTech()
    if net.getWire() is not None:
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
        elif kind == "block_via":
            junctions[op[1]] = writer.addVia(block.findVia(op[2]))
        elif kind == "rect":
            writer.addRect(*op[1])
        elif kind == "iterm":
            iterm = op[1]
            writer.addITerm(block.findInst(iterm.getInst().getName()).findITerm(iterm.getMTerm().getName()))
        elif kind == "bterm":
            writer.addBTerm(block.findBTerm(op[1].getName()))
    for layer, (x1, y1, x2, y2) in extras:
        cx, cy = (x1 + x2) // 2, (y1 + y2) // 2
        writer.newPath(tech.findLayer(layer), "ROUTED")
        writer.addPoint(cx, cy)
        writer.addRect(x1 - cx, y1 - cy, x2 - cx, y2 - cy)
    writer.end()


# held design

# Metal of the new cells on the layers that a held wire can reach there: M1 and V1 (the lowest
# via's landing), taken as drawn, since the cells abut others as any legal placement does, and
# M2, bloated by more than M2's spacing (18 nm) and corner rule (20 nm).
CELL_LAYERS = {"M1": 0, "V1": 0, "M2": 30}


def new_cell_names(path):
    """Cell names, one a line; lines of an ECO list ('cell NAME ...') give their second field
    and other ECO list lines are skipped."""
    names = []
    for line in open(path):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "cell" and len(fields) > 1:
            names.append(fields[1])
        elif len(fields) == 1:
            names.append(fields[0])
    return names


def cell_metal(block, names):
    """(layer, x1, y1, x2, y2, cell) of the new cells' metal on CELL_LAYERS, bloated."""
    boxes = []
    for name in names:
        inst = find_inst(block, name)
        if inst is None:
            raise SystemExit(f"held route: no new cell {name}")
        master = inst.getMaster()
        placed = inst.getBBox()
        orient = inst.getOrient()
        if orient not in ("R0", "MX", "MY", "R180"):
            raise SystemExit(f"held route: {name} has orientation {orient}")
        flip_x = orient in ("MY", "R180")
        flip_y = orient in ("MX", "R180")
        shapes = list(master.getObstructions())
        for mterm in master.getMTerms():
            for mpin in mterm.getMPins():
                shapes += list(mpin.getGeometry())
        for box in shapes:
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
            boxes.append((layer.getName(), placed.xMin() + x1 - bloat, placed.yMin() + y1 - bloat,
                          placed.xMin() + x2 + bloat,
                          placed.yMin() + y2 + bloat, name))
    return boxes


# A net without guides is guided by the box of its pins, grown by this much, on M1 to M6. The
# nets of a hold buffer are short, and the router keeps to the held wires anyway.
GUIDE_MARGIN = 2000
GUIDE_LAYERS = ("M1", "M2", "M3", "M4", "M5", "M6")


def box_guides(net, tech, die):
    boxes = [iterm.getBBox() for iterm in net.getITerms()] + [bterm.getBBox() for bterm in net.getBTerms()]
    x1 = max(die.xMin(), min(box.xMin() for box in boxes) - GUIDE_MARGIN)
    y1 = max(die.yMin(), min(box.yMin() for box in boxes) - GUIDE_MARGIN)
    x2 = min(die.xMax(), max(box.xMax() for box in boxes) + GUIDE_MARGIN)
    y2 = min(die.yMax(), max(box.yMax() for box in boxes) + GUIDE_MARGIN)
    return [(layer, (x1, y1, x2, y2)) for layer in GUIDE_LAYERS if tech.findLayer(layer) is not None]


def hold(source, held_def, guide_file, net_file, new_cells, again_file, nub_file, freed_file):
    """Writes the held design: each routed net special, its wires, vias and patches copied as
    special shapes and its guides left out (the router stops on a special net's guides,
    DRT-0218). The nets without wires go to NETS and their guides to HELD.guide.

    A held net whose wires pass over a new cell's metal is not held but routed again with its
    own guides: a scan flop carries pins and obstructions on M2 and V1, and wires that crossed
    its site when it held only fill are in its way. The router treats held wires and the cells
    as fixed and does not check them against each other. AGAIN names held nets that the check
    found too near a routed net's shapes after an earlier round; they are routed again too,
    and NUBS adds the check's nubs to the held nets. FREED names held nets that the router's
    own report paired with a routed net in an earlier attempt of this round; they are routed
    again as well."""
    import odb
    near = set(read_names(again_file))
    freed = set(read_names(freed_file))
    nubs = {}
    for line in open(nub_file):
        fields = line.split()
        if fields:
            nubs.setdefault(fields[1], []).append((fields[2],) + tuple(int(value) for value in fields[3:7]))
    # Held wires are checked against the new cells in the first round, whose AGAIN is empty;
    # the router has laid every later wire with the cells in place.
    first_round = not near
    db = read_db(source)
    block = db.getChip().getBlock()
    tech = db.getTech()
    start = time.time()

    # the new cells' metal, grouped by cell with each group's extent
    cells = {}
    for box in cell_metal(block, new_cell_names(new_cells)):
        cells.setdefault(box[5], []).append(box)
    groups = [((min(b[1] for b in boxes), min(b[2] for b in boxes), max(b[3] for b in boxes),
                max(b[4] for b in boxes)), boxes) for boxes in cells.values()]

    def crosses_new_cell(wire):
        if not groups:
            return None
        for layer, (x1, y1, x2, y2) in wire_boxes(wire):
            for area, boxes in groups:
                if x1 > area[2] or x2 < area[0] or y1 > area[3] or y2 < area[1]:
                    continue
                for cell_layer, cx1, cy1, cx2, cy2, name in boxes:
                    if layer == cell_layer and x1 < cx2 and x2 > cx1 and y1 < cy2 and y2 > cy1:
                        return name
        return None

    held = 0
    patches = 0
    nub_count = 0
    to_route = []
    crossing = []
    too_near = []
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
                raise SystemExit(f"held route: {net.getName()} is to be routed again and has no guides")
            odb.dbWire_destroy(wire)
            too_near.append(net)
            to_route.append(net)
            continue
        cell = crosses_new_cell(wire) if first_round else None
        reason = f"crosses {cell}" if cell is not None else (
            "met a routed net in the router's report" if net.getName() in freed else None)
        if reason is not None:
            if not net.getGuides():
                raise SystemExit(f"held route: {net.getName()} {reason} and has no guides")
            print(f"held route: {net.getName()} {reason}, routed again")
            odb.dbWire_destroy(wire)
            crossing.append(net)
            to_route.append(net)
            continue
        special = odb.dbSWire_create(net, "ROUTED")
        for kind, *shape in path_shapes(wire):
            if kind == "via":
                odb.dbSBox_create(special, *shape, "NONE")
            else:
                layer, box = shape
                odb.dbSBox_create(special, layer, *box, "NONE")
        for layer_name, (x1, y1, x2, y2) in wire_patches(wire):
            odb.dbSBox_create(special, tech.findLayer(layer_name), x1, y1, x2, y2, "NONE")
            patches += 1
        for layer_name, x1, y1, x2, y2 in nubs.get(net.getName(), ()):
            odb.dbSBox_create(special, tech.findLayer(layer_name), x1, y1, x2, y2, "NONE")
            nub_count += 1
        for guide in list(net.getGuides()):
            odb.dbGuide.destroy(guide)
        odb.dbWire_destroy(wire)
        net.setSpecial()
        held += 1

    boxed = 0
    with open(guide_file, "w") as guides, open(net_file, "w") as names:
        for net in to_route:
            names.write(net.getName() + "\n")
            guides.write(f"{net.getName()}\n(\n")
            if net.getGuides():
                for guide in net.getGuides():
                    box = guide.getBox()
                    guides.write(f"{box.xMin()} {box.yMin()} {box.xMax()} {box.yMax()} {guide.getLayer().getName()}\n")
            else:
                for layer, box in box_guides(net, tech, block.getDieArea()):
                    guides.write(f"{box[0]} {box[1]} {box[2]} {box[3]} {layer}\n")
                boxed += 1
            guides.write(")\n")
    odb.write_def(block, held_def)
    print(f"held route: {held} nets held with {patches} patches and {nub_count} nubs, {len(to_route)} to route, "
          f"{len(crossing)} of them held nets over new cells or freed and {len(too_near)} routed again, "
          f"{boxed} guided by their pins' box ({time.time() - start:.0f} s)")
    missing = (near | freed) - {net.getName() for net in too_near + crossing}
    if missing:
        raise SystemExit("held route: not routed wires: " + " ".join(sorted(missing)))


# check

# corner-to-corner spacing of the kit's M2 and M3 (LEF58_CORNERSPACING), used on every routing
# layer; side by side, each layer's own spacing
CORNER = 20
NUB = 2
BUCKET = 1000


def check(routed_path, net_file, nub_file, conflict_file):
    """Lists each routed net's shape (wire, via or patch) that lies within a layer's spacing of
    a held special shape, or within the corner spacing where the two lie diagonally, and writes
    each pair to CONFLICTS (routed net, held net, layer, and a nub of 2 nm just outside the held
    shape's corner that faces the routed shape) for the next round. The nubs of NUBS are not
    held metal and are not checked. Returns 0 when nothing was found, 3 when pairs were written.

    The router checks the nets that it routes against each other, but not the patches that it
    adds at its end against the held wires. This reads each box on its own, so it also counts
    corners inside a net's merged shape and lists more pairs than the router's checker."""
    nubs = set()
    for line in open(nub_file):
        fields = line.split()
        if fields:
            nubs.add((fields[2],) + tuple(int(value) for value in fields[3:7]))
    db = read_db(routed_path)
    block = db.getChip().getBlock()
    tech = db.getTech()
    names = read_names(net_file)

    def spacing(layer_name):
        layer = tech.findLayer(layer_name)
        return layer.getSpacing() if layer.getType() == "ROUTING" else 0

    def gaps(a, b):
        return max(a[0], b[0]) - min(a[2], b[2]), max(a[1], b[1]) - min(a[3], b[3])

    def too_near(a, b, limit):
        gap_x, gap_y = gaps(a, b)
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
        for layer, (x1, y1, x2, y2) in wire_boxes(net.getWire()):
            limit = spacing(layer)
            if not limit:
                continue
            reach = max(limit, CORNER)
            for bx in range((x1 - reach) // BUCKET, (x2 + reach) // BUCKET + 1):
                for by in range((y1 - reach) // BUCKET, (y2 + reach) // BUCKET + 1):
                    buckets.setdefault((layer, bx, by), []).append(((x1, y1, x2, y2), name))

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
    return 3 if found else 0


# copy

def copy(routed_path, source, target, net_file):
    """Copies the routed nets' wires from the scratch design into the database, opcode by
    opcode with their patches; a net routed again loses its old wire."""
    import odb
    routed = read_db(routed_path).getChip().getBlock()
    db = read_db(source)
    block = db.getChip().getBlock()
    names = read_names(net_file)
    patches = 0
    replaced = 0
    for name in names:
        routed_net = routed.findNet(name)
        net = block.findNet(name)
        if routed_net is None or routed_net.getWire() is None or net is None:
            raise SystemExit(f"copy wires: {name} is not routed in the scratch design")
        if net.getWire() is not None:
            replaced += 1
        ops = read_wire(routed_net.getWire())
        patches += sum(1 for op in ops if op[0] == "rect")
        write_wire(net, ops)
    print(f"copy wires: {len(names)} nets, {patches} patches, {replaced} held wires replaced")
    odb.write_db(db, target)


# corner fix

MARGIN = 1500          # the checked area reaches this far around the routed nets' wires
NEAR = 100             # a new marker this near a patch takes the patch back
OVERLAPS = (4, 10, None)
MARKER = re.compile(r"violation type: (.*)\n\s*srcs: (.*)\n\s*bbox = \((\S+), (\S+)\) - \((\S+), (\S+)\) on Layer (\S+)")


def corners(source, net_file, target, report_file):
    """Mends the corner markers between the routed nets and other nets.

    The router's own checker (drt::check_drc, in a session of its own) runs over the routed
    nets' area. For each corner-spacing marker between a routed net and another net, the routed
    net's shape is extended along its track by a patch of the track's width until it runs
    beside the other shape: the two then face each other edge to edge at the layer's spacing,
    which the rule allows. It tries 4 nm of overlap first, then 10 nm, then the other shape's
    whole length, and last the other net's shape extended the same way. After each round the
    checker runs again: a patch whose marker is gone and that brought no new marker within
    100 nm stays, any other is taken back and the next candidate tried. Every marker of the
    last check goes to REPORT, with each patch kept. Returns 0 when no corner marker on a
    routed net and no new marker is left, 3 otherwise."""
    import odb
    work = os.path.dirname(os.path.abspath(report_file))
    db = read_db(source)
    block = db.getChip().getBlock()
    tech = db.getTech()
    threads = os.environ.get("CORNER_THREADS", "4")
    routed = read_names(net_file)
    routed_set = set(routed)

    def net_boxes(name):
        return wire_boxes(find_net(block, name).getWire())

    # the checked areas: the routed nets' wires, grown, merged where they overlap
    areas = []
    for name in routed:
        net = find_net(block, name)
        if net is None or net.getWire() is None:
            raise SystemExit(f"corner fix: {name} is not routed")
        for _, (x1, y1, x2, y2) in wire_boxes(net.getWire()):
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

    check_count = 0

    def run_checker():
        """Markers of the router's checker over the areas: (type, layer, box, sources)."""
        nonlocal check_count
        check_count += 1
        trial = os.path.join(work, "corner_trial.odb")
        odb.write_db(db, trial)
        stem = os.path.join(work, f"corner_check_{check_count}")
        for index in range(len(areas)):
            if os.path.exists(f"{stem}_{index + 1}.rpt"):
                os.remove(f"{stem}_{index + 1}.rpt")
        env = dict(os.environ, CORNER_ODB=trial, CORNER_THREADS=threads, CORNER_REPORT=stem,
                   CORNER_AREAS=" ".join("{" + " ".join(str(v) for v in a) + "}" for a in areas))
        with open(stem + ".log", "w") as log:
            status = subprocess.run(["openroad", "-no_splash", "-exit", os.path.join(HERE, "held_corner_check.tcl")],
                                    env=env, stdout=log, stderr=subprocess.STDOUT).returncode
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
        """Patches (net, layer, box) that make the two shapes of a corner marker run side by
        side, in the order tried, the routed net's first."""
        kind, layer, box, names = marker
        along = 0 if tech.findLayer(layer).getDirection() == "HORIZONTAL" else 1
        across = 1 - along
        nets = [n for n in names if n in routed_set] + [n for n in names if n not in routed_set]
        shapes = {n: net_boxes(n) for n in nets}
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
        net = find_net(block, net_name)
        if net_name not in original:
            original[net_name] = read_wire(net.getWire())
        write_wire(net, original[net_name], extras.get(net_name, []))

    markers = run_checker()
    first = sorted(markers)
    targets = sorted(m for m in markers if is_target(m))
    print(f"corner fix: {len(markers)} markers in the areas, {len(targets)} corner markers on routed nets")
    queue = {m: candidates(m) for m in targets}
    kept = {}
    left = [m for m, options in queue.items() if not options]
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
        after = run_checker()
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
        markers = run_checker()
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
    return 3 if remaining or new_markers else 0


# the whole sequence

KIT_LEFS = ("asap7_tech_1x_201209.lef", "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
            "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeregfile_32x46.lef", "fakeregfile_128x64.lef",
            "fakeram_256x64.lef", "fakeregfile_64x64.lef")


def run_logged(command, log, env=None, allowed=(0,)):
    with open(log, "w") as out:
        status = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, env=env).returncode
    if status not in allowed:
        tail = open(log).read().splitlines()[-5:]
        raise SystemExit(f"held route: {' '.join(command[:4])} ended with status {status} ({log}):\n"
                         + "\n".join(tail))
    return status


def report_nets(path):
    """The nets that the router's violation report names (srcs: net:NAME)."""
    names = set()
    for line in open(path):
        if line.strip().startswith("srcs:"):
            names.update(item[4:] for item in line.split()[1:] if item.startswith("net:"))
    return names


def grep(log, pattern):
    for line in open(log):
        if re.search(pattern, line):
            print(line.rstrip())


FREE_ATTEMPTS = 3


def route(source, new_cells, work, target, rounds=1):
    """Routes the nets without wires of SOURCE, every other net held, and writes TARGET.

    Rounds route the nets that the check finds too near a held shape again, every other net
    held, with a nub outside each corner that they came too near. A second round did not
    converge on change 1's route, so one round is the default and the pairs left are reported;
    the corner fix then mends what the router's checker finds."""
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    lefs = " ".join(os.path.join(flow_home, "platforms/asap7/lef", name) for name in KIT_LEFS)
    threads = os.environ.get("HELD_ROUTE_THREADS", "10")
    corner_threads = os.environ.get("CORNER_THREADS", "4")
    script = os.path.abspath(__file__)
    os.makedirs(work, exist_ok=True)
    for name in ("again.txt", "nubs.txt"):
        open(os.path.join(work, name), "w").close()

    def at(name):
        return os.path.join(work, name)

    current = source
    status = 0
    routed_lists = []
    left = 0
    for round_number in range(1, rounds + 1):
        nets = at(f"nets_{round_number}.txt")
        freed = at(f"freed_{round_number}.txt")
        open(freed, "w").close()
        for attempt in range(1, FREE_ATTEMPTS + 1):
            run_logged(["openroad", "-python", "-no_splash", "-exit", script, "hold", current, at("held.def"),
                        at("held.guide"), nets, new_cells, at("again.txt"), at("nubs.txt"), freed],
                       at(f"held_{round_number}.log"))
            grep(at(f"held_{round_number}.log"), r"^held route: [0-9]")
            drc = at(f"drc_{round_number}.rpt")
            env = dict(os.environ, HELD_LEFS=lefs, HELD_DEF=at("held.def"), HELD_GUIDES=at("held.guide"),
                       HELD_THREADS=threads, HELD_ITERATIONS=os.environ.get("HELD_ITERATIONS", "64"),
                       HELD_DRC_REPORT=drc, HELD_ROUTED=at("routed.odb"))
            log = at(f"route_{round_number}.log")
            run_logged(["openroad", "-no_splash", "-exit", os.path.join(HERE, "held_route.tcl")], log, env)
            violations = [line.rstrip() for line in open(log) if "Number of violations" in line]
            if not violations:
                raise SystemExit(f"held route: no violation count in {log}")
            print(f"attempt {attempt}: {violations[-1]}")
            left = int(violations[-1].split("=")[-1].strip(" ."))
            if left == 0:
                break
            routed = set(read_names(nets))
            offenders = sorted({name for name in report_nets(drc) if name not in routed}
                               - set(read_names(freed)))
            if not offenders or attempt == FREE_ATTEMPTS:
                break
            print(f"held route: freeing {len(offenders)} held nets from the router's report: " + " ".join(offenders))
            with open(freed, "a") as out:
                out.write("".join(f"{name}\n" for name in offenders))
        run_logged(["openroad", "-python", "-no_splash", "-exit", script, "copy", at("routed.odb"), current,
                    at(f"round_{round_number}.odb"), nets], at(f"copy_{round_number}.log"))
        grep(at(f"copy_{round_number}.log"), r"^copy wires:")
        current = at(f"round_{round_number}.odb")
        routed_lists.append(nets)
        conflicts = at(f"conflicts_{round_number}.txt")
        log = at(f"check_{round_number}.log")
        status = run_logged(["openroad", "-python", "-no_splash", "-exit", script, "check", at("routed.odb"), nets,
                             at("nubs.txt"), conflicts], log, allowed=(0, 3))
        print(open(log).read().splitlines()[-1])
        with open(at("nubs.txt"), "a") as nubs:
            nubs.write(open(conflicts).read())
        with open(at("again.txt"), "w") as again:
            again.write("".join(f"{name}\n" for name in sorted({line.split()[0] for line in open(conflicts)
                                                                 if line.strip()})))
        if status == 0:
            break
    if status != 0:
        print(f"held route: pairs too near are left after {rounds} rounds (check_*.log)")
    if left:
        print(f"held route: {left} router violations are left after {FREE_ATTEMPTS} attempts (drc_*.rpt)")
    names = sorted({name for path in routed_lists for name in read_names(path)})
    with open(at("nets_routed.txt"), "w") as out:
        out.write("".join(f"{name}\n" for name in names))
    log = at("corner.log")
    status = run_logged(["openroad", "-python", "-no_splash", "-exit", script, "corners", current,
                         at("nets_routed.txt"), target, at("corner.rpt")], log,
                        dict(os.environ, CORNER_THREADS=corner_threads), allowed=(0, 3))
    grep(log, r"^corner fix: [0-9]")
    if status != 0:
        print("held route: corner markers are left after the corner fix (corner.rpt)")
    return 3 if left else 0


COMMANDS = {"hold": (hold, 8), "check": (check, 4), "copy": (copy, 4), "corners": (corners, 4), "route": (route, 4)}


def main(argv):
    if not argv or argv[0] not in COMMANDS:
        raise SystemExit(__doc__)
    function, count = COMMANDS[argv[0]]
    arguments = argv[1:]
    if argv[0] == "route" and len(arguments) == 5:
        arguments = arguments[:4] + [int(arguments[4])]
    elif len(arguments) != count:
        raise SystemExit(__doc__)
    return function(*arguments) or 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
