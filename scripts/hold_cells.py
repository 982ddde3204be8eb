#!/usr/bin/env python3
"""Hold delay cells by endpoint class"""

import argparse
import glob
import os
import re
import sys
from collections import Counter, defaultdict, deque

# Hold repair names its cells hold1, hold2 and so on, and every stage keeps counting.
HOLD_NAME = re.compile(r"^hold\d+$")
BUFFER_PREFIXES = ("BUF", "HB")
SEQUENTIAL_PREFIXES = ("SDF", "DFF", "DLL", "DHL", "ICG")
CLOCK_PINS = {"CLK", "clk", "rclk", "wclk"}

# Inputs that carry no hold relation: clocks, constants in function, and the resets,
# whose hold checks are false paths
QUIET_PORTS = {"clk", "hclk", "sensor_clk", "test_mode", "scan_en", "rst_n", "hresetn", "sensor_rst_n"}

INTERFACES = [
    ("receive", r"^rx_"),
    ("receive-post", r"^post_"),
    ("placement", r"^wr_"),
    ("completion", r"^cpl_"),
    ("feedthrough", r"^ft_(in|out)$"),
    ("AHB-Lite", r"^(hsel|haddr|htrans|hwrite|hsize|hwdata|hready|hreadyout|hrdata|hresp)$"),
    ("resets", r"^(rst_n|hresetn|sensor_rst_n)$"),
    ("test", r"^(test_mode|scan_en|scan_in|scan_out)$"),
]

TABLES = [
    ("context", r"context_bank"),
    ("region", r"region_bank"),
    ("page list", r"page_bank"),
    ("descriptor", r"descriptor_bank"),
    ("staging", r"stage_bank"),
]

PIN_KINDS = [
    ("address", r"(addr_in|raddr_in|waddr_in)$"),
    ("data", r"(wd_in|wdata_in)$"),
    ("mask", r"(w_mask_in|wmask_in)$"),
    ("enables", r"(ce_in|we_in|ren_in|wen_in)$"),
]

SCAN_RELATIONS = [
    ("same gated branch", "scan links, same gated branch"),
    ("same free branch", "scan links, same free branch"),
    ("across gated branches", "scan links, across gated branches"),
    ("gated and free", "scan links, gated to free or free to gated"),
    ("across clocks", "scan links, across clocks (lockup latches)"),
]

TOKEN = re.compile(r"\s*(\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:=#])")


class ParseError(Exception):
    pass


def lookup(patterns, name):
    for label, pattern in patterns:
        if re.search(pattern, name):
            return label
    return None


def base_name(net):
    return net.split("[")[0]


def tokens(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    found = []
    position = 0
    end = len(text.rstrip())
    while position < end:
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise ParseError(f"{path}:{line}: cannot read '{text[position:position + 40].strip()}'")
        found.append(match.group(1))
        position = match.end()
    return found


class Netlist:
    """A flat structural netlist: instances with their pin nets bit by bit, and the module's ports."""

    def __init__(self, path):
        self.path = path
        self.masters = {}
        self.pins = {}
        self.ports = {}
        self.widths = {}
        self.alias = {}
        self.words = tokens(path)
        self.at = 0
        self.parse()

    def next(self):
        if self.at >= len(self.words):
            raise ParseError(f"{self.path}: the netlist ends inside a statement")
        word = self.words[self.at]
        self.at += 1
        return word

    def expect(self, word):
        got = self.next()
        if got != word:
            raise ParseError(f"{self.path}: expected '{word}' and found '{got}' near token {self.at}")

    def peek(self):
        return self.words[self.at] if self.at < len(self.words) else ""

    def name(self):
        word = self.next()
        if not re.match(r"^(\\\S+|[A-Za-z_][\w$]*)$", word):
            raise ParseError(f"{self.path}: expected a name and found '{word}' near token {self.at}")
        return word.lstrip("\\")

    def range(self):
        if self.peek() != "[":
            return None
        self.expect("[")
        high = int(self.next())
        self.expect(":")
        low = int(self.next())
        self.expect("]")
        return high, low

    def bits(self, name):
        if name not in self.widths:
            return [name]
        high, low = self.widths[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def expression(self):
        """Nets of one connection, most significant bit first."""
        if self.peek() == "{":
            self.expect("{")
            nets = []
            while True:
                nets += self.expression()
                word = self.next()
                if word == "}":
                    return nets
                if word != ",":
                    raise ParseError(f"{self.path}: expected ',' or '}}' in a concatenation, found '{word}'")
        if self.peek() == ")":
            return []
        word = self.peek()
        if re.match(r"^\d+'[bB]", word):
            self.next()
            return [f"1'b{bit}" for bit in word.split("'")[1][1:]]
        name = self.name()
        if self.peek() == "[":
            self.expect("[")
            high = int(self.next())
            if self.peek() == ":":
                self.expect(":")
                low = int(self.next())
                self.expect("]")
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            self.expect("]")
            return [f"{name}[{high}]"]
        return self.bits(name)

    def parse(self):
        self.expect("module")
        self.module = self.name()
        while self.next() != ";":
            pass
        while True:
            word = self.next()
            if word == "endmodule":
                break
            if word in ("input", "output", "inout", "wire"):
                span = self.range()
                while True:
                    name = self.name()
                    if span:
                        self.widths[name] = span
                    if word != "wire":
                        for bit in self.bits(name):
                            self.ports[bit] = word
                    if self.next() == ";":
                        break
            elif word == "assign":
                left = self.expression()
                self.expect("=")
                right = self.expression()
                self.expect(";")
                if len(left) != len(right):
                    raise ParseError(f"{self.path}: an assign joins {len(left)} bits to {len(right)}")
                for target, source in zip(left, right):
                    self.alias[target] = source
            else:
                self.at -= 1
                master = self.name()
                if self.peek() == "#":
                    raise ParseError(f"{self.path}: instance of {master} has parameters, which a flat netlist never carries")
                instance = self.name()
                self.expect("(")
                connections = {}
                while self.peek() != ")":
                    self.expect(".")
                    pin = self.name()
                    self.expect("(")
                    nets = self.expression()
                    self.expect(")")
                    if len(nets) == 1:
                        connections[pin] = nets[0]
                    else:
                        for index, net in enumerate(nets):
                            connections[f"{pin}[{len(nets) - 1 - index}]"] = net
                    if self.peek() == ",":
                        self.next()
                self.expect(")")
                self.expect(";")
                if instance in self.masters:
                    raise ParseError(f"{self.path}: instance {instance} appears twice")
                self.masters[instance] = master
                self.pins[instance] = connections

    def source(self, net):
        seen = set()
        while net in self.alias and net not in seen:
            seen.add(net)
            net = self.alias[net]
        return net


def read_lef_directions(paths):
    """Pin directions and class of every macro in the LEF files."""
    directions, classes = {}, {}
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro, pin = words[1], None
                directions[macro] = {}
            elif macro and words[0] == "CLASS" and pin is None:
                classes[macro] = words[1]
            elif macro and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and words[0] == "DIRECTION":
                directions[macro][pin] = words[1]
            elif macro and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return directions, classes


def read_def_components(path):
    """Instance name and master of every component in a DEF."""
    components = {}
    inside = False
    for line in open(path):
        if line.startswith("COMPONENTS "):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            return components
        if inside:
            match = re.match(r"^\s*- (\S+) (\S+)", line)
            if match:
                components[match.group(1).replace("\\", "")] = match.group(2)
    raise ParseError(f"{path} has no complete COMPONENTS section")


class Design:
    def __init__(self, netlist, directions, classes):
        self.netlist = netlist
        self.masters = netlist.masters
        self.classes = classes
        self.directions = directions
        self.driver = {}
        self.loads = defaultdict(list)
        missing = sorted({master for master in self.masters.values() if master not in directions})
        if missing:
            raise ParseError(f"no LEF view gives the pins of {', '.join(missing[:5])}")

        # Join every pin to its net by direction
        for instance, connections in netlist.pins.items():
            pins = directions[self.masters[instance]]
            for pin, net in connections.items():
                direction = pins.get(pin)
                if direction is None:
                    raise ParseError(f"{instance} ({self.masters[instance]}) has no pin {pin} in its LEF view")
                net = netlist.source(net)
                if direction == "OUTPUT":
                    if net in self.driver:
                        raise ParseError(f"net {net} has two drivers, {self.driver[net][0]} and {instance}")
                    self.driver[net] = (instance, pin)
                else:
                    self.loads[net].append((instance, pin))

    def kind(self, instance):
        master = self.masters[instance]
        if master.startswith(BUFFER_PREFIXES):
            return "buffer"
        if self.classes.get(master) == "BLOCK":
            return "macro"
        if master.startswith(SEQUENTIAL_PREFIXES):
            return "sequential"
        return "logic"

    def input_net(self, instance):
        return self.netlist.source(self.netlist.pins[instance]["A"])

    def output_net(self, instance):
        return self.netlist.source(self.netlist.pins[instance]["Y"])

    def back_through_buffers(self, net):
        """Driver of a net behind any chain of buffers and delay cells: a port bit or (instance, pin)."""
        passed = []
        while True:
            if net in self.netlist.ports and self.netlist.ports[net] == "input":
                return ("port", net), passed
            if net not in self.driver:
                return ("undriven", net), passed
            instance, pin = self.driver[net]
            if self.kind(instance) != "buffer":
                return ("pin", instance, pin), passed
            passed.append(instance)
            net = self.input_net(instance)

    def cone_ports(self, net, limit=5000):
        """Input ports in the fan-in cone of a net, back through logic to registers and macros."""
        ports = Counter()
        queue = deque([net])
        seen = set()
        while queue and len(seen) < limit:
            net = queue.popleft()
            if net in seen:
                continue
            seen.add(net)
            if self.netlist.ports.get(net) == "input":
                if base_name(net) not in QUIET_PORTS:
                    ports[base_name(net)] += 1
                continue
            if net not in self.driver:
                continue
            instance, _ = self.driver[net]
            if self.kind(instance) not in ("buffer", "logic"):
                continue
            for pin, input_net in self.netlist.pins[instance].items():
                if self.directions[self.masters[instance]][pin] != "OUTPUT":
                    queue.append(self.netlist.source(input_net))
        if queue:
            raise ParseError(f"the fan-in cone of {net} is larger than {limit} nets")
        return ports

    def endpoints(self, instance):
        """Pins and output ports that a cell reaches through buffers, delay cells and logic."""
        found = set()
        queue = deque([self.output_net(instance)])
        seen = set()
        while queue:
            net = queue.popleft()
            if net in seen:
                continue
            seen.add(net)
            if self.netlist.ports.get(net) == "output":
                found.add(("port", net))
            for load, pin in self.loads.get(net, []):
                if self.kind(load) in ("buffer", "logic"):
                    for out_pin, out_net in self.netlist.pins[load].items():
                        if self.driver.get(self.netlist.source(out_net)) == (load, out_pin):
                            queue.append(self.netlist.source(out_net))
                else:
                    found.add(("pin", load, pin))
        return found

    def clock_branch(self, instance, pin):
        """The clock gate or clock port above a clock pin, through buffers and inverters."""
        net = self.netlist.source(self.netlist.pins[instance][pin])
        for _ in range(64):
            if self.netlist.ports.get(net) == "input":
                return ("free", net)
            if net not in self.driver:
                return ("undriven", net)
            driver, _ = self.driver[net]
            master = self.masters[driver]
            if master.startswith("ICG"):
                clock = self.clock_branch(driver, "CLK")[1]
                return ("gated", driver, clock)
            if not master.startswith(("BUF", "INV", "HB")):
                return ("other", driver)
            net = self.netlist.source(self.netlist.pins[driver]["A"])
        return ("loop", net)


def register_branch(design, instance):
    for pin in CLOCK_PINS:
        if pin in design.netlist.pins[instance]:
            return design.clock_branch(instance, pin)
    return ("none", instance)


def scan_relation(launch, capture):
    if launch[0] not in ("gated", "free") or capture[0] not in ("gated", "free"):
        return None
    launch_clock = launch[-1]
    capture_clock = capture[-1]
    if launch_clock != capture_clock:
        return "across clocks"
    if launch[0] == capture[0] == "gated":
        return "same gated branch" if launch[1] == capture[1] else "across gated branches"
    if launch[0] == capture[0] == "free":
        return "same free branch"
    return "gated and free"


def classify_endpoint(design, endpoint, source):
    """Class of one endpoint of a delay cell, given the driver behind its buffers."""
    if source[0] == "port":
        interface = lookup(INTERFACES, base_name(source[1])) or base_name(source[1])
        return f"input ports, {interface}"
    if endpoint[0] == "port":
        interface = lookup(INTERFACES, base_name(endpoint[1])) or base_name(endpoint[1])
        return f"output ports, {interface}"
    _, instance, pin = endpoint
    kind = design.kind(instance)
    if kind == "macro":
        table = lookup(TABLES, instance)
        pin_kind = lookup(PIN_KINDS, base_name(pin))
        if table and pin_kind:
            return f"SRAM, {table}, {pin_kind}"
        return f"other macro pins ({design.masters[instance]})"
    if pin == "SI":
        if source[0] != "pin" or design.kind(source[1]) not in ("sequential",):
            return "scan links, other launch"
        relation = scan_relation(register_branch(design, source[1]), register_branch(design, instance))
        return dict(SCAN_RELATIONS).get(relation, "scan links, other launch")
    if kind == "sequential" and design.masters[instance].startswith("ICG"):
        return "clock gate enables"
    return "register to register, other pins"


def class_order():
    order = [f"input ports, {label}" for label, _ in INTERFACES]
    order += [f"SRAM, {table}, {kind}" for table, _ in TABLES for kind, _ in PIN_KINDS]
    order += [label for _, label in SCAN_RELATIONS] + ["scan links, other launch"]
    order += ["register to register, other pins", "clock gate enables"]
    order += [f"output ports, {label}" for label, _ in INTERFACES]
    return order


def main():
    parser = argparse.ArgumentParser(description="Count the hold delay cells of a layout by the class of endpoint that each one feeds.")
    parser.add_argument("--netlist", required=True, help="flat netlist of the layout")
    parser.add_argument("--def", dest="def_path", required=True, help="DEF of the same layout")
    parser.add_argument("--lef-dir", required=True, help="folder of the kit's LEF views")
    parser.add_argument("--lef", action="append", default=[], help="further LEF views")
    parser.add_argument("--endpoints", help="write one row for each endpoint behind a delay cell to this file")
    args = parser.parse_args()

    for path in [args.netlist, args.def_path, args.lef_dir] + args.lef:
        if not os.path.exists(path):
            print(f"FAIL {path} is missing")
            return 1
    lef_paths = sorted(glob.glob(os.path.join(args.lef_dir, "*.lef"))) + args.lef

    # Read the views, the netlist and the DEF
    try:
        print(f"Reading {len(lef_paths)} LEF views")
        directions, classes = read_lef_directions(lef_paths)
        print(f"Reading {args.netlist}")
        netlist = Netlist(args.netlist)
        print(f"{len(netlist.masters)} instances, {len(netlist.ports)} port bits")
        design = Design(netlist, directions, classes)
        print(f"Reading {args.def_path}")
        components = read_def_components(args.def_path)
    except (ParseError, ValueError, KeyError) as error:
        print(f"FAIL {error}")
        return 1

    # Find the hold cells and hold the DEF to the netlist
    failures = []
    hold_cells = sorted(name for name in netlist.masters if HOLD_NAME.match(name))
    placed = sorted(name for name in components if HOLD_NAME.match(name))
    print(f"Hold cells: {len(hold_cells)} in the netlist, {len(placed)} in the DEF")
    if not hold_cells:
        failures.append("the netlist has no cell named hold<N>")
    if set(hold_cells) != set(placed):
        only_netlist = sorted(set(hold_cells) - set(placed))
        only_def = sorted(set(placed) - set(hold_cells))
        failures.append(f"the netlist and the DEF disagree: {len(only_netlist)} hold cells only in the netlist "
                        f"{only_netlist[:3]}, {len(only_def)} only in the DEF {only_def[:3]}")
    for name in hold_cells:
        if name in components and components[name] != netlist.masters[name]:
            failures.append(f"{name} is {netlist.masters[name]} in the netlist and {components[name]} in the DEF")
            break
        if design.kind(name) != "buffer":
            failures.append(f"{name} is a {netlist.masters[name]}, not a buffer or delay cell")
    masters = Counter(netlist.masters[name] for name in hold_cells)
    print("Hold cell masters: " + ", ".join(f"{count} {master}" for master, count in masters.most_common()))
    resized = sorted(name for name, master in netlist.masters.items() if master.startswith("HB") and not HOLD_NAME.match(name))
    if resized:
        print(f"Delay cells under other names, not counted: {len(resized)} ({', '.join(resized[:6])})")
    if failures:
        for failure in failures:
            print(f"FAIL {failure}")
        return 1

    # Classify each endpoint behind a hold cell, by the driver ahead of its buffers
    print("Tracing the endpoints of each hold cell")
    cell_classes = {}
    endpoint_rows = {}
    shared = 0
    for name in hold_cells:
        source, _ = design.back_through_buffers(design.input_net(name))
        if source[0] == "pin" and design.kind(source[1]) == "logic":
            ports = design.cone_ports(design.input_net(name))
            if ports:
                source = ("port", ports.most_common(1)[0][0])
        reached = design.endpoints(name)
        if not reached:
            failures.append(f"{name} reaches no endpoint")
            continue
        votes = Counter()
        for endpoint in reached:
            label = classify_endpoint(design, endpoint, source)
            votes[label] += 1
            endpoint_rows.setdefault(endpoint, label)
        if len(votes) > 1:
            shared += 1
        best = max(votes.values())
        cell_classes[name] = min((label for label, count in votes.items() if count == best),
                                 key=lambda label: class_order().index(label) if label in class_order() else len(class_order()))

    # List the hold cells in front of each endpoint
    chains = {}
    for endpoint in endpoint_rows:
        net = netlist.source(netlist.pins[endpoint[1]][endpoint[2]]) if endpoint[0] == "pin" else endpoint[1]
        source, passed = design.back_through_buffers(net)
        chains[endpoint] = (source, [cell for cell in passed if HOLD_NAME.match(cell)])

    # Print the table
    cells_by_class = Counter(cell_classes.values())
    endpoints_by_class = Counter(label for label in endpoint_rows.values())
    labels = [label for label in class_order() if cells_by_class[label] or endpoints_by_class[label]]
    labels += sorted(label for label in set(cells_by_class) | set(endpoints_by_class) if label not in class_order())
    width = max(len(label) for label in labels + ["class"])
    print()
    print(f"{'class':<{width}}  {'delay cells':>11}  {'endpoints':>9}")
    for label in labels:
        print(f"{label:<{width}}  {cells_by_class[label]:>11}  {endpoints_by_class[label]:>9}")
    total = sum(cells_by_class.values())
    print(f"{'total':<{width}}  {total:>11}  {len(endpoint_rows):>9}")
    print()
    sram_cells = sum(count for label, count in cells_by_class.items() if label.startswith("SRAM"))
    sram_endpoints = sum(count for label, count in endpoints_by_class.items() if label.startswith("SRAM"))
    print(f"SRAM inputs of every table: {sram_cells} delay cells, {sram_endpoints} endpoints")
    print(f"{shared} hold cells reach endpoints of more than one class and count toward the class of most of them")

    if args.endpoints:
        with open(args.endpoints, "w") as stream:
            stream.write("endpoint\tclass\tsource\thold_cells\tfirst\tlast\n")
            for endpoint, label in sorted(endpoint_rows.items(), key=lambda item: (item[1], str(item[0]))):
                source, held = chains[endpoint]
                pin = endpoint[1] if endpoint[0] == "port" else f"{endpoint[1]}/{endpoint[2]}"
                start = source[1] if source[0] in ("port", "undriven") else f"{source[1]}/{source[2]}"
                first, last = (held[-1], held[0]) if held else ("-", "-")
                stream.write(f"{pin}\t{label}\t{start}\t{len(held)}\t{first}\t{last}\n")
        print(f"Endpoints written to {args.endpoints}")

    if total != len(hold_cells):
        failures.append(f"the table counts {total} hold cells, the netlist has {len(hold_cells)}")
    for failure in failures:
        print(f"FAIL {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
