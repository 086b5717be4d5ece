#!/usr/bin/env python3
"""Writes change 1's ECO list from the synthesis of the patched RTL.

eco1_list.py SYNTH_FLAT.v FINAL.v LIST

SYNTH_FLAT.v is the patched synthesis as OpenROAD links it (flat, OpenROAD's names), FINAL.v
the release's final netlist. The new cells are the live registers that the release lacks and the
gates of their fan-in cones that it lacks; the fall detector is the status unit's logic that reads
only registers and the new previous-lock registers. Synthesis renumbers every gate of the status
unit, so there gates are matched through registers and ports, never by name.
"""
import re
import sys

from netlist import read

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK"}
SCAN_FLOP = {"DFFHQNx1_ASAP7_75t_L": "SDFHx1_ASAP7_75t_L"}
STATUS = "u_status/"
IRQ_FLOP = "u_status/st_irq$_SDFFE_PP0P_"


def is_output(kind, pin):
    return pin in OUTPUT_PINS or (kind.startswith("fake") and pin.startswith("rd_out"))


def is_register(kind):
    return kind.startswith("DFF") or kind.startswith("SDF")


class Flat:
    def __init__(self, path):
        modules = read(path)
        top = max(modules.values(), key=lambda m: len(m.cells))
        self.cells = top.cells
        self.ports = top.ports
        self.driver = {}
        self.loads = {}
        for name, (kind, pins) in self.cells.items():
            for pin, net in pins.items():
                if is_output(kind, pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def live(self, outputs):
        seen = set()
        nets = list(outputs)
        for name, (kind, pins) in self.cells.items():
            if kind.startswith("fake"):
                nets += [net for pin, net in pins.items() if not is_output(kind, pin)]
        while nets:
            net = nets.pop()
            if net not in self.driver:
                continue
            name = self.driver[net][0]
            if name in seen:
                continue
            seen.add(name)
            kind, pins = self.cells[name]
            nets += [n for p, n in pins.items() if not is_output(kind, p)]
        return seen


def main():
    synth_path, final_path, list_path = sys.argv[1:]
    synth = Flat(synth_path)
    final = Flat(final_path)
    top_outputs = [net for net, direction in synth.ports.items() if direction == "output"]
    live = synth.live(top_outputs)

    new_registers = sorted(name for name in live if is_register(synth.cells[name][0])
                           and name not in final.cells)
    cells = []
    pins = []
    nets = {}

    def new_net(net):
        nets.setdefault(net, "eco1_" + re.sub(r"[^\w]", "_", net).strip("_"))
        return "new " + nets[net]

    def reference(net, inside_status):
        # the value of a synthesized net in the release's database
        if net in ("1'b0", "1'b1"):
            raise SystemExit(f"eco1_list: constant {net} in the cone")
        if net in nets:
            return "new " + nets[net]
        if net in synth.ports:
            return f"port {net}"
        if net not in synth.driver:
            raise SystemExit(f"eco1_list: {net} has no driver")
        name, pin = synth.driver[net]
        kind = synth.cells[name][0]
        if name.startswith(STATUS) and not is_register(kind):
            return None
        if name in final.cells:
            return f"pin {name}/{pin}"
        return None

    def place_cell(name, kind, origin, connections):
        cells.append((name, SCAN_FLOP.get(kind, kind), origin))
        for pin, net in sorted(connections.items()):
            if is_output(kind, pin):
                pins.append((name, pin, new_net(net)))
            elif pin == "CLK":
                pins.append((name, pin, "clock clk_q"))
            else:
                pins.append((name, pin, resolve(net)))

    def resolve(net):
        # A gate that the release lacks is added with its own fan-in. Synthesis buffers that the
        # flow removed are not: their loads read the buffer's input.
        target = reference(net, False)
        if target is not None:
            return target
        name = synth.driver[net][0]
        kind, connections = synth.cells[name]
        if name.startswith(STATUS) and not is_register(kind):
            raise SystemExit(f"eco1_list: {net} is status logic outside the fall detector")
        if kind.startswith("BUF"):
            return resolve(connections["A"])
        new_net(net)
        place_cell(name, kind, name, connections)
        return "new " + nets[net]

    for name in new_registers:
        kind, connections = synth.cells[name]
        for pin, net in connections.items():
            if is_output(kind, pin):
                new_net(net)
    for name in new_registers:
        place_cell(name, synth.cells[name][0], name, synth.cells[name][1])
    known = {net: "new " + nets[net] for net in nets}

    def resolvable(net):
        return net in known or reference(net, True) is not None or not synth.driver[net][0].startswith(STATUS)

    def value(net):
        if net in known:
            return known[net]
        target = reference(net, True)
        return target if target is not None else resolve(net)

    detector = []
    grown = True
    while grown:
        grown = False
        for name, (kind, connections) in sorted(synth.cells.items()):
            if not name.startswith(STATUS) or is_register(kind) or name in detector:
                continue
            inputs = {p: n for p, n in connections.items() if not is_output(kind, p)}
            if not any(n in known for n in inputs.values()):
                continue
            if all(resolvable(n) for n in inputs.values()):
                detector.append(name)
                out = [n for p, n in connections.items() if is_output(kind, p)][0]
                known[out] = new_net(out)
                grown = True
    fall = None
    for name in detector:
        kind, connections = synth.cells[name]
        new_name = STATUS + "eco1_" + name[len(STATUS):].strip("_")
        cells.append((new_name, kind, name))
        for pin, net in sorted(connections.items()):
            pins.append((new_name, pin, value(net)))
        out = [n for p, n in connections.items() if is_output(kind, p)][0]
        readers = [load for load in synth.loads.get(out, []) if load[0] not in detector]
        if readers:
            fall = (out, readers)
    if fall is None:
        raise SystemExit("eco1_list: no fall detector output")

    # its term in the interrupt: the reader pairs the fall with irq_enable[5]
    out, readers = fall
    enable = "irq_enable[5]"
    (reader, reader_pin), = readers
    reader_kind, reader_pins = synth.cells[reader]
    partner = {"A1": "A2", "A2": "A1", "B1": "B2", "B2": "B1"}.get(reader_pin)
    if not reader_kind.startswith("AO2") or partner is None or reader_pins[partner] != enable:
        raise SystemExit(f"eco1_list: {reader} ({reader_kind}) does not AND the fall with {enable}")

    # In the release, st_irq's D is an OA211 whose B input is the OR of the enabled events and
    # of the first cycle after reset. The new term joins that OR in an AO21 ahead of B.
    irq_d = final.cells[IRQ_FLOP][1]["D"]
    gate, _ = final.driver[irq_d]
    gate_kind, gate_pins = final.cells[gate]
    if not gate_kind.startswith("OA211"):
        raise SystemExit(f"eco1_list: st_irq's D is driven by {gate_kind}, not an OA211")
    events, _ = final.driver[gate_pins["B"]]
    term = STATUS + "eco1_irq_term"
    cells.append((term, "AO21x1_ASAP7_75t_R", f"{reader} pins {reader_pin} and {partner}"))
    pins.append((term, "A1", known[out]))
    pins.append((term, "A2", value(enable)))
    pins.append((term, "B", f"pin {events}/{final.driver[gate_pins['B']][1]}"))
    pins.append((term, "Y", "new eco1_irq_event"))
    pins.append((gate, "B", "new eco1_irq_event"))

    with open(list_path, "w") as out_file:
        out_file.write("# change 1 ECO list, written by eco/eco1_list.py from the patched synthesis\n")
        out_file.write("# cell NAME MASTER SYNTHESIZED_AS\n# pin CELL PIN KIND VALUE "
                       "(new: a net the ECO makes; pin: a release cell's output; port; clock)\n")
        for name, kind, origin in cells:
            out_file.write(f"cell {name} {kind} {origin}\n")
        for name, pin, target in pins:
            out_file.write(f"pin {name} {pin} {target}\n")
    print(f"eco1_list: {len(cells)} cells, {len(new_registers)} registers, {len(set(nets.values())) + 1} new nets")


if __name__ == "__main__":
    main()
