"""Flat gate-level netlist reader"""

import re

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;", re.M)
RANGE = re.compile(r"^(\S+?)\s*\[(\d+):(\d+)\]$")
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", re.M)
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}

# Output pins of the kit's cells
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "H", "L", "CON", "SN"}


def plain(name):
    """A net or instance name without Verilog's escape, so that every tool's spelling compares equal."""
    return name.strip().replace("\\", "").replace(" ", "")


class Netlist:
    def __init__(self, path):
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        self.cells = {}
        self.pins = {}
        self.driver = {}
        self.alias = {}

        # Read the instances and the nets on their pins
        for master, name, body in INSTANCE.findall(text):
            if master in KEYWORDS:
                continue
            name = plain(name)
            connections = {pin: plain(net) for pin, net in PIN.findall(body)}
            self.cells[name] = master
            self.pins[name] = connections
            if "_ASAP7_75t_" in master:
                for pin, net in connections.items():
                    if pin in OUTPUT_PINS and net:
                        self.driver[net] = (name, pin)

        # Read plain assignments, bit by bit where both sides are ranges
        for left, right in ASSIGN.findall(text):
            left_range = RANGE.match(left.strip())
            if left_range and re.match(r"^\d+'[bB][01]+$", right.strip()):
                base, high, low = left_range.group(1), int(left_range.group(2)), int(left_range.group(3))
                bits = right.split("'")[1][1:]
                for index, value in zip(range(high, low - 1, -1) if high >= low else range(high, low + 1), bits.rjust(abs(high - low) + 1, "0")):
                    self.alias[f"{plain(base)}[{index}]"] = f"1'b{value}"
            else:
                self.alias[plain(left)] = plain(right)

        # Read the port directions bit by bit
        self.ports = {}
        for direction, high, low, names in PORT.findall(text):
            for name in names.split(","):
                name = plain(name)
                if high:
                    for index in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        self.ports[f"{name}[{index}]"] = direction
                elif name:
                    self.ports[name] = direction

    def source(self, net):
        """The net behind any chain of assignments."""
        seen = set()
        while net in self.alias and net not in seen:
            seen.add(net)
            net = self.alias[net]
        return net

    def loads(self):
        """Input pins on each net as (instance, pin), and output ports as (None, port), keyed by the net behind its assignments.
        Every pin of a master outside the kit counts as an input."""
        loads = {}
        for name, connections in self.pins.items():
            for pin, net in connections.items():
                if net and pin not in OUTPUT_PINS:
                    loads.setdefault(self.source(net), []).append((name, pin))
        for port, direction in self.ports.items():
            if direction == "output":
                loads.setdefault(self.source(port), []).append((None, port))
        return loads
