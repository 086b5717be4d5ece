"""Reader for the gate-level Verilog that Yosys and OpenROAD write."""
import re

MODULE = re.compile(r"^module\s+(\S+)\s*\(", re.M)
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.strip()


class Module:
    def __init__(self, name, text):
        self.name = name
        self.cells = {}
        self.assigns = []
        self.ports = {}
        for match in re.finditer(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(\\\S+|[\w$]+)\s*;", text, re.M):
            direction, high, low, name = match.groups()
            name = clean(name)
            if high is None:
                self.ports[name] = direction
            else:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    self.ports[f"{name}[{bit}]"] = direction
        body = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
        for match in re.finditer(r"^\s*assign\s+(.*?)\s*=\s*(.*?);", body, re.M):
            self.assigns.append((clean(match.group(1)), clean(match.group(2))))
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement or statement.split()[0] in KEYWORDS:
                continue
            head = re.match(r"(\S+)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\((.*)\)\s*$", statement, re.S)
            if not head:
                continue
            kind, name, pins = head.groups()
            connections = {}
            for pin in PIN.finditer(pins + ","):
                connections[pin.group(1)] = clean(pin.group(2))
            self.cells[clean(name)] = (kind, connections)


def read(path):
    text = open(path).read()
    starts = [(m.start(), m.group(1)) for m in MODULE.finditer(text)]
    modules = {}
    for index, (start, name) in enumerate(starts):
        end = text.index("endmodule", start)
        modules[clean(name)] = Module(clean(name), text[start:end])
    return modules
