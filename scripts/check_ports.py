#!/usr/bin/env python3
"""Port net check"""

import argparse
import collections
import fnmatch
import os
import re
import sys

from netlist import PIN, Netlist, plain

BUFFER = "BUF*_ASAP7_75t_*"
SUPPLIES = {"VDD", "VSS"}

# Verilog pieces that the flat reader understands
NAME = r"(?:\\\S+\s?|[A-Za-z_][\w$]*(?:\s*\[\d+\])?)"
CONSTANT = r"\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+"
SIGNAL = re.compile(rf"^(?:{NAME}|{CONSTANT})$")
DECLARATION = re.compile(r"^(?:input|output|inout|wire|supply0|supply1)\s+(?:wire\s+)?(\[\d+:\d+\]\s*)?(.+)$", re.S)
DECLARED = re.compile(r"^(?:\\\S+|[A-Za-z_][\w$]*)$")
ASSIGN = re.compile(r"^assign\s+(.+?)\s*=\s*(.+)$", re.S)
INSTANCE = re.compile(r"^([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", re.S)


class Report:
    def __init__(self):
        self.checks = 0
        self.failures = 0

    def check(self, ok, what, detail=""):
        print(f"{'PASS' if ok else 'FAIL'} {what}" + (f": {detail}" if detail else ""))
        self.checks += 1
        if not ok:
            self.failures += 1


def read_list(text, name):
    """A Tcl list set on one line of the settings, or None when the variable is not set."""
    values = re.findall(rf"^\s*set\s+{name}\s+(\{{.*\}}|[^\s{{}}]+)\s*$", text, re.M)
    if not values:
        return None
    value = values[-1]
    if value.startswith("{"):
        value = value[1:-1]
    return [braced or bare for braced, bare in re.findall(r"\{([^{}]*)\}|([^\s{}]+)", value)]


def members(expression):
    """The bit-level nets of a connection, a concatenation taken element by element."""
    expression = expression.strip()
    if expression.startswith("{") and expression.endswith("}"):
        return [part.strip() for part in expression[1:-1].split(",")]
    return [expression]


def unparsed(path, netlist):
    """Statements that the flat reader skips or reads wrongly, so that they never pass unseen."""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    problems = []
    modules = re.findall(r"^\s*module\s+[^(;]*(?:\(([^()]*)\))?\s*;", text, re.M)
    if len(modules) != 1:
        problems.append(f"{len(modules)} modules, where a flat netlist has one")
    else:
        declared = {port.split("[")[0] for port in netlist.ports}
        listed = [plain(name) for name in modules[0].split(",") if name.strip()]
        undeclared = [name for name in listed if name not in declared]
        if undeclared:
            problems.append(f"{len(undeclared)} ports of the module without a direction, such as {', '.join(undeclared[:3])}")
    statements = text.split(";")
    tail = statements.pop().strip()
    if tail != "endmodule":
        problems.append(f"the text after the last statement is not endmodule: {tail[:60]!r}")

    instances = 0
    buses = set()
    assigns = []
    for statement in statements:
        statement = statement.strip()
        if statement.startswith("endmodule"):
            statement = statement[len("endmodule"):].strip()
        if not statement or re.match(r"^module\s", statement):
            continue
        declaration = DECLARATION.match(statement)
        if declaration and all(DECLARED.match(name.strip()) for name in declaration.group(2).split(",")):
            if declaration.group(1):
                buses.update(plain(name) for name in declaration.group(2).split(","))
            continue
        assign = ASSIGN.match(statement)
        if assign:
            assigns.append((statement, assign.group(1), assign.group(2)))
            continue
        instance = INSTANCE.match(statement)
        if instance:
            instances += 1
            body = instance.group(3)
            leftover = PIN.sub("", body).replace(",", "").strip()
            connections = [net for _, net in PIN.findall(body) if net]
            if not leftover and all(SIGNAL.match(net) for connection in connections for net in members(connection)):
                continue
        problems.append(f"a statement the reader cannot take: {' '.join(statement.split())[:80]}")

    # A whole bus on either side is not read bit by bit, unless it is tied to a constant
    for statement, left, right in assigns:
        if re.match(r"^[A-Za-z_][\w$]*\s*\[\d+:\d+\]$", left) and re.match(rf"^{CONSTANT}$", right):
            continue
        if not (SIGNAL.match(left) and SIGNAL.match(right)) or plain(left) in buses or plain(right) in buses:
            problems.append(f"an assign that is not bit by bit: {' '.join(statement.split())[:80]}")

    if instances != len(netlist.cells):
        problems.append(f"{instances} instance statements but {len(netlist.cells)} instances read, so some names repeat")
    return problems


def describe(netlist, cell, pin):
    return f"{cell}/{pin} ({netlist.cells[cell]})"


def signature(netlist, pins, ports):
    """What a net carries, by cell type and pin, to group the failing ports."""
    kinds = sorted(f"{netlist.cells[cell].split('_ASAP7')[0]}/{pin.split('[')[0]}" for cell, pin in pins)
    kinds += ["port"] * len(ports)
    return " + ".join(kinds) or "nothing"


def main():
    parser = argparse.ArgumentParser(description="Check that every signal port net carries one kit buffer and nothing else.")
    parser.add_argument("netlist")
    parser.add_argument("--settings", required=True, help="flow settings with clock_ports and, if any, port_rule_exceptions")
    parser.add_argument("--details", type=int, default=5, help="failing ports to list for each rule")
    args = parser.parse_args()

    for path in (args.netlist, args.settings):
        if not os.path.isfile(path):
            print(f"FAIL {path} is missing")
            return 1

    # Read the settings
    settings = open(args.settings).read()
    clock_ports = read_list(settings, "clock_ports")
    if clock_ports is None:
        print(f"FAIL {args.settings} sets no clock_ports on one line")
        return 1
    exceptions = read_list(settings, "port_rule_exceptions")
    print(f"Clock ports from {args.settings}: {' '.join(clock_ports) or 'none'}")
    print("Port exceptions: " + ("not set" if exceptions is None else (" ".join(exceptions) or "none")))
    exceptions = exceptions or []

    # Read the netlist and make sure that nothing was skipped
    print(f"Reading {args.netlist}")
    netlist = Netlist(args.netlist)
    problems = unparsed(args.netlist, netlist)
    for problem in problems[:args.details]:
        print(f"    {problem}")
    if len(problems) > args.details:
        print(f"    ... and {len(problems) - args.details} more")
    if problems:
        print(f"FAIL ports: {args.netlist} is not fully read")
        return 1
    print(f"{len(netlist.cells)} instances, {len(netlist.ports)} port bits, {len(netlist.alias)} assigns")
    if not netlist.ports:
        print(f"FAIL ports: {args.netlist} has no ports")
        return 1

    # Collect the cell pins and the ports on each net behind its assigns
    pins_on = collections.defaultdict(list)
    for cell, connections in netlist.pins.items():
        for pin, connection in connections.items():
            nets = members(connection)
            for index, net in enumerate(nets):
                if net:
                    pins_on[netlist.source(plain(net))].append((cell, pin if len(nets) == 1 else f"{pin}[{len(nets) - 1 - index}]"))
    ports_on = collections.defaultdict(list)
    for port in netlist.ports:
        ports_on[netlist.source(port)].append(port)

    # Sort the ports into clocks, supplies, exceptions and checked ones
    def base(port):
        return port.split("[")[0]

    def order(port):
        index = re.search(r"\[(\d+)\]$", port)
        return base(port), int(index.group(1)) if index else -1

    excluded = {}
    unknown = []
    for name, kind in [(name, "clock port") for name in clock_ports] + [(name, "exception") for name in exceptions]:
        covered = [port for port in netlist.ports if port == name or base(port) == name]
        if not covered:
            unknown.append(f"{kind} {name}")
        for port in covered:
            excluded.setdefault(port, (kind, name))
    for port, (kind, name) in excluded.items():
        net = netlist.source(port)
        carried = ", ".join(describe(netlist, *pin) for pin in pins_on[net][:3]) or "nothing"
        count = f"{len(pins_on[net])} cell pin" + ("" if len(pins_on[net]) == 1 else "s")
        if kind == "clock port":
            print(f"CLOCK {port} ({netlist.ports[port]}): not checked, {count} such as {carried}")
        else:
            print(f"EXCEPTION {port} ({netlist.ports[port]}, listed as {name}): not checked, {count} such as {carried}")

    checked = {"input": [], "output": [], "inout": []}
    for port, direction in sorted(netlist.ports.items(), key=lambda item: order(item[0])):
        if port not in excluded and port not in SUPPLIES:
            checked[direction].append(port)
    inputs, outputs, bidirectional = checked["input"], checked["output"], checked["inout"]
    print(f"Checking {len(inputs)} input and {len(outputs)} output ports")

    # Hold each port net to the rules
    def carried(port):
        net = netlist.source(port)
        return net, pins_on[net], [other for other in ports_on[net] if other != port]

    def alone(port):
        _, pins, others = carried(port)
        return len(pins) == 1 and not others

    def buffer_pin(pin_name):
        def rule(port):
            _, pins, _ = carried(port)
            return any(pin == pin_name and fnmatch.fnmatchcase(netlist.cells[cell], BUFFER) for cell, pin in pins)
        return rule

    rules = [
        ("input nets carry one cell pin and no other port", inputs, alone),
        ("inputs drive the A pin of a kit buffer", inputs, buffer_pin("A")),
        ("output nets carry one cell pin and no other port", outputs, alone),
        ("outputs are driven by the Y pin of a kit buffer", outputs, buffer_pin("Y")),
    ]
    report = Report()
    report.check(not unknown, "clock ports and exceptions are ports of the netlist", ", ".join(unknown) or f"{len(excluded)} port bits excluded")
    report.check(not bidirectional, "no signal port is an inout", ", ".join(bidirectional[:args.details]) or "none")
    if not inputs and not outputs:
        report.check(False, "ports to check", "every port is a clock, supply or exception")
    failing = set()
    for what, ports, rule in rules:
        bad = [port for port in ports if not rule(port)]
        failing.update(bad)
        report.check(not bad, what, f"{len(bad)} of {len(ports)} fail" if bad else f"{len(ports)} checked")
        for port in bad[:args.details]:
            net, pins, others = carried(port)
            items = [describe(netlist, *pin) for pin in pins] + [f"port {other}" for other in others]
            where = f" (net {net})" if net != port else ""
            print(f"    {port}{where}: " + (", ".join(items[:4]) or "nothing") + (f" and {len(items) - 4} more" if len(items) > 4 else ""))
        if len(bad) > args.details:
            print(f"    ... and {len(bad) - args.details} more")
        if bad:
            groups = collections.Counter(signature(netlist, *carried(port)[1:]) for port in bad)
            print("    by what the net carries: " + ", ".join(f"{kinds} {count}" for kinds, count in groups.most_common(8))
                  + (f" and {len(groups) - 8} more kinds" if len(groups) > 8 else ""))

    failed_inputs = sum(port in failing for port in inputs)
    failed_outputs = sum(port in failing for port in outputs)
    if report.failures:
        print(f"FAIL ports: {report.failures} of {report.checks} rules fail, {failed_inputs} of {len(inputs)} inputs "
              f"and {failed_outputs} of {len(outputs)} outputs break a rule, {len(excluded)} port bits excluded")
        return 1
    print(f"PASS ports: {len(inputs)} inputs and {len(outputs)} outputs meet all {report.checks} rules, {len(excluded)} port bits excluded")
    return 0


if __name__ == "__main__":
    sys.exit(main())
