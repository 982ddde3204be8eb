#!/usr/bin/env python3
"""LVS netlist check"""

import argparse
import os
import re
import sys
from collections import Counter

from netlist import Netlist, plain

SUPPLY_NETS = {"POWER": "VDD", "GROUND": "VSS"}
SHOWN = 10

NAME = r"(?:\\\S+\s|[A-Za-z_][\w$]*)"
NET = rf"(?:{NAME}\s*(?:\[\d+\])?)"
CONNECTION = re.compile(rf"\s*\.\w+\s*\(\s*(?:{NET}|\{{\s*{NET}(?:\s*,\s*{NET})*\s*\}})?\s*\)\s*(?:,|$)")
INSTANCE = re.compile(rf"([A-Za-z_][\w$]*)\s+({NAME})\s*\((.*)\)\s*$", re.S)
DECLARATION = re.compile(r"(input|output|inout|wire)\s+(?:\[\d+:\d+\]\s*)?([^;]+)$", re.S)
HEADER = re.compile(r"module\s+(\S+)\s*\((.*)\)\s*$", re.S)


class Report:
    def __init__(self):
        self.failures = 0

    def rule(self, name, problems, summary):
        print(f"{'PASS' if not problems else 'FAIL'}  {name}: {summary}" + (f", {len(problems)} wrong" if problems else ""))
        for line in problems[:SHOWN]:
            print(f"      {line}")
        if len(problems) > SHOWN:
            print(f"      and {len(problems) - SHOWN} more")
        self.failures += bool(problems)


def squeeze(net):
    return re.sub(r"\s+", "", net)


def read_structure(path):
    """Module name, header ports, instance count and every statement that is none of the forms
    that the LVS netlist may hold. The project's reader skips what it does not know, so this
    reads the file again to prove that nothing was skipped."""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    statements = [statement.strip() for statement in text.split(";")]
    module, header, instances, unread = None, [], [], []
    if statements and statements[-1] == "endmodule":
        statements.pop()
    else:
        unread.append("the file does not end with endmodule")
    for statement in statements:
        match = HEADER.match(statement)
        if match and module is None:
            module = match.group(1)
            header = [plain(name) for name in match.group(2).split(",")]
            continue
        if DECLARATION.match(statement):
            continue
        match = INSTANCE.match(statement)
        if match and match.group(1) not in ("module", "assign"):
            body, position = match.group(3), 0
            while position < len(body):
                connection = CONNECTION.match(body, position)
                if not connection or connection.end() == position:
                    break
                position = connection.end()
            if position == len(body) or not body.strip():
                instances.append(plain(match.group(2)))
                continue
        unread.append(" ".join(statement.split())[:120])
    if module is None:
        unread.append("no module header")
    return module, header, instances, unread


def read_lef(paths):
    """{master: {pin: use}} of every macro in the LEF files."""
    masters = {}
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro, pin = words[1], None
                masters[macro] = {}
            elif macro and words[0] == "PIN":
                pin = words[1]
                masters[macro][pin] = "SIGNAL"
            elif macro and pin and words[0] == "USE":
                masters[macro][pin] = words[1]
            elif macro and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return masters


def def_statements(path, sections):
    """(section, declared count, tokens of each statement) for the named sections of a DEF.
    Only the part of a net before its first '+' is kept, since the wiring is not needed."""
    section, declared, tokens, skipping = None, 0, None, False
    for line in open(path):
        if skipping and ";" not in line:
            continue
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] in sections and len(words) >= 2:
                section, declared = words[0], int(words[1])
                yield section, declared, None
            continue
        if words[0] == "END" and words[1:2] == [section] and tokens is None:
            section = None
            continue
        for word in words:
            if tokens is None:
                if word != "-":
                    raise ValueError(f"{path}: '{word}' where a statement of {section} must start")
                tokens, skipping = [], False
                continue
            end = word.endswith(";")
            word = word.rstrip(";")
            if word == "+" and section.endswith("NETS"):
                skipping = True
            if word and not skipping:
                tokens.append(word)
            if end:
                yield section, declared, tokens
                tokens, skipping = None, False
    if section is not None or tokens is not None:
        raise ValueError(f"{path}: the file ends inside {section}")


def read_def(path):
    """Components, pins with their direction, and the pins on each net and special net."""
    components, pins, nets, special = {}, {}, {}, {}
    counts, declared = Counter(), {}
    for section, count, tokens in def_statements(path, ("COMPONENTS", "PINS", "SPECIALNETS", "NETS")):
        if tokens is None:
            declared[section] = count
            continue
        counts[section] += 1
        name = plain(tokens[0])
        if section == "COMPONENTS":
            components[name] = tokens[1]
        elif section == "PINS":
            direction = tokens[tokens.index("DIRECTION") + 1] if "DIRECTION" in tokens else None
            pins[name] = direction.lower() if direction else None
        else:
            members = []
            index = 1
            while index < len(tokens) and tokens[index] == "(":
                if index + 3 >= len(tokens) or tokens[index + 3] != ")":
                    raise ValueError(f"{path}: net {name} has a connection of more than two words")
                members.append((plain(tokens[index + 1]), plain(tokens[index + 2])))
                index += 4
            if index != len(tokens):
                raise ValueError(f"{path}: cannot read net {name} at '{' '.join(tokens[index:index + 4])}'")
            (nets if section == "NETS" else special)[name] = members
    for section, count in declared.items():
        if counts[section] != count:
            raise ValueError(f"{path}: {section} declares {count} and holds {counts[section]}")
    missing = [section for section in ("COMPONENTS", "PINS", "NETS") if section not in declared]
    if missing:
        raise ValueError(f"{path}: no {', '.join(missing)} section")
    return components, pins, nets, special


def bit_pins(master_pins, pin, connection):
    """[(pin bit, net)] of one connection, a concatenation taken from the highest bit down."""
    connection = squeeze(connection)
    if not connection:
        return []
    if pin in master_pins:
        return [(pin, connection)]
    indexes = sorted((int(name[len(pin) + 1:-1]) for name in master_pins if re.fullmatch(rf"{re.escape(pin)}\[\d+\]", name)),
                     reverse=True)
    if not indexes:
        raise ValueError(f"no pin {pin}")
    nets = connection[1:-1].split(",") if connection.startswith("{") else [connection]
    if len(nets) != len(indexes):
        raise ValueError(f"{len(nets)} nets on the {len(indexes)}-bit pin {pin}")
    return [(f"{pin}[{index}]", net) for index, net in zip(indexes, nets)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("physical", help="the netlist for LVS, with supply pins and every cell")
    parser.add_argument("--netlist", required=True, help="the hand-off netlist without physical-only cells")
    parser.add_argument("--def", dest="def_file", required=True, help="the final DEF")
    parser.add_argument("--lef", action="append", required=True, help="LEF views of every master")
    parser.add_argument("--signoff-netlist", help="the sign-off command's netlist with supply pins")
    args = parser.parse_args()
    report = Report()

    # Read every input
    paths = [args.physical, args.netlist, args.def_file] + args.lef + ([args.signoff_netlist] if args.signoff_netlist else [])
    missing = [path for path in paths if not os.path.isfile(path)]
    if missing:
        for path in missing:
            print(f"FAIL  {path} is missing")
        print("LVS NETLIST FAIL")
        return 1
    netlists, structures = {}, {}
    labels = {"physical": args.physical, "hand-off": args.netlist}
    if args.signoff_netlist:
        labels["sign-off"] = args.signoff_netlist
    try:
        for label, path in labels.items():
            print(f"Reading {path}", flush=True)
            structures[label] = read_structure(path)
            netlists[label] = Netlist(path)
        masters = read_lef(args.lef)
        print(f"Reading {args.def_file}", flush=True)
        components, def_pins, def_nets, def_special = read_def(args.def_file)
    except (OSError, ValueError, IndexError, UnicodeDecodeError) as error:
        print(f"FAIL  cannot read the inputs: {error}")
        print("LVS NETLIST FAIL")
        return 1
    physical, handoff = netlists["physical"], netlists["hand-off"]
    supply = {master: {pin: use for pin, use in pins.items() if use in SUPPLY_NETS} for master, pins in masters.items()}
    physical_only = {master for master, pins in masters.items() if all(use in SUPPLY_NETS for use in pins.values())}

    # Check the statements and masters
    problems = []
    for label, (module, header, instances, unread) in structures.items():
        problems += [f"{label}: cannot read '{line}'" for line in unread]
        problems += [f"{label}: instance {name} is given {count} times" for name, count in Counter(instances).items() if count > 1]
        if len(set(instances)) != len(netlists[label].cells):
            problems.append(f"{label}: {len(set(instances))} instance statements, {len(netlists[label].cells)} instances read")
        if module != structures["physical"][0]:
            problems.append(f"{label}: module {module}, the LVS netlist's is {structures['physical'][0]}")
        unknown = sorted({master for master in netlists[label].cells.values() if master not in masters})
        problems += [f"{label}: no LEF view of {master}" for master in unknown]
    report.rule("read", problems, f"{len(physical.cells)} instances in the LVS netlist, {len(handoff.cells)} in the hand-off "
                f"netlist, {len(components)} components and {len(def_nets)} nets in the DEF, {len(masters)} LEF masters")
    if problems:
        print("LVS NETLIST FAIL")
        return 1

    # Compare the ports
    problems = []
    expected = dict(handoff.ports, **{net: "inout" for net in SUPPLY_NETS.values()})
    for port in sorted(set(expected) | set(physical.ports) | set(def_pins)):
        if expected.get(port) != physical.ports.get(port):
            problems.append(f"{port}: {physical.ports.get(port, 'absent')} in the LVS netlist, "
                            f"{expected.get(port, 'absent')} in the hand-off netlist with the supplies")
        if def_pins.get(port) != physical.ports.get(port):
            problems.append(f"{port}: {physical.ports.get(port, 'absent')} in the LVS netlist, {def_pins.get(port, 'absent')} in the DEF")
    for label, (_, header, _, _) in structures.items():
        declared = {re.sub(r"\[\d+\]$", "", port) for port in netlists[label].ports}
        if set(header) != declared or len(header) != len(declared):
            problems.append(f"{label}: the module header lists {len(header)} ports and {len(declared)} are declared")
    report.rule("ports", problems, f"{len(physical.ports)} port bits, {len(expected) - len(SUPPLY_NETS)} signal and "
                f"{len(SUPPLY_NETS)} supply")

    # Compare the instances
    problems = []
    for name, master in sorted(handoff.cells.items()):
        if name not in physical.cells:
            problems.append(f"{name} ({master}) is not in the LVS netlist")
        elif physical.cells[name] != master:
            problems.append(f"{name} is {physical.cells[name]} in the LVS netlist and {master} in the hand-off netlist")
        if master in physical_only:
            problems.append(f"{name} ({master}) is physical-only and in the hand-off netlist")
    extra = {name: master for name, master in physical.cells.items() if name not in handoff.cells}
    problems += [f"{name} ({master}) is only in the LVS netlist and has signal pins" for name, master in sorted(extra.items())
                 if master not in physical_only]
    report.rule("instances", problems, f"{len(handoff.cells)} in the hand-off netlist, {len(extra)} more in the LVS netlist")

    # Compare signal pins
    problems, compared = [], 0
    for name, master in sorted(physical.cells.items()):
        own = {pin: squeeze(net) for pin, net in physical.pins[name].items() if pin not in supply[master]}
        given = {pin: squeeze(net) for pin, net in handoff.pins.get(name, {}).items()}
        for pin in sorted(set(own) | set(given)):
            compared += 1
            if own.get(pin) != given.get(pin):
                problems.append(f"{name}/{pin}: {own.get(pin, 'absent')} in the LVS netlist, {given.get(pin, 'absent')} in the hand-off netlist")
    report.rule("signal pins", problems, f"{compared} pins compared with the hand-off netlist")

    # Check supply pins
    problems, count = [], 0
    for name, master in sorted(physical.cells.items()):
        for pin, use in sorted(supply[master].items()):
            count += 1
            net = physical.pins[name].get(pin)
            if net != SUPPLY_NETS[use]:
                problems.append(f"{name}/{pin} ({use.lower()}) on {net or 'nothing'}, must be on {SUPPLY_NETS[use]}")
    report.rule("supply pins", problems, f"{count} pins, power on {SUPPLY_NETS['POWER']} and ground on {SUPPLY_NETS['GROUND']}")

    # Count physical-only cells
    own = Counter(master for master in physical.cells.values() if master in physical_only)
    placed = Counter(master for master in components.values() if master in physical_only)
    problems = [f"{master}: {own[master]} in the LVS netlist, {placed[master]} in the DEF" for master in sorted(set(own) | set(placed))
                if own[master] != placed[master]]
    report.rule("physical-only cells", problems, f"{sum(own.values())} in the LVS netlist, {sum(placed.values())} in the "
                f"DEF's COMPONENTS, {len(own)} masters")

    # Compare the DEF's components
    problems = []
    for name in sorted(set(components) | set(physical.cells)):
        if components.get(name) != physical.cells.get(name):
            problems.append(f"{name}: {physical.cells.get(name, 'absent')} in the LVS netlist, {components.get(name, 'absent')} in the DEF")
    report.rule("components", problems, f"{len(components)} in the DEF")

    # Compare the DEF's nets bit by bit
    problems = []
    own = {}
    for name, master in physical.cells.items():
        for pin, connection in physical.pins[name].items():
            if pin in supply[master]:
                continue
            try:
                for bit, net in bit_pins(masters[master], pin, connection):
                    if net:
                        own[(name, bit)] = net
            except ValueError as error:
                problems.append(f"{name}/{pin} ({master}): {error}")
    placed = {}
    for net, members in def_nets.items():
        for instance, pin in members:
            if instance == "PIN":
                if pin != net:
                    problems.append(f"port {pin} is on the DEF net {net}")
            else:
                placed[(instance, pin)] = net
    for key in sorted(set(own) | set(placed)):
        if own.get(key) != placed.get(key):
            problems.append(f"{key[0]}/{key[1]}: {own.get(key, 'nothing')} in the LVS netlist, {placed.get(key, 'nothing')} in the DEF")
    report.rule("nets", problems, f"{len(placed)} pins on {len(def_nets)} DEF nets")

    # Compare the DEF's special nets
    problems, count = [], 0
    joined = {}
    for net, members in def_special.items():
        for instance, pin in members:
            joined.setdefault((instance, pin), set()).add(net)
    for name, master in sorted(physical.cells.items()):
        for pin in sorted(supply[master]):
            count += 1
            net = physical.pins[name].get(pin)
            special = joined.get((name, pin), set()) | joined.get(("*", pin), set())
            if special != {net}:
                problems.append(f"{name}/{pin}: {net} in the LVS netlist, {' '.join(sorted(special)) or 'no special net'} in the DEF")
    report.rule("supply nets", problems, f"{count} pins on the DEF's {len(def_special)} special nets")

    # Compare the sign-off netlist, which leaves out the physical-only cells
    if args.signoff_netlist:
        signoff = netlists["sign-off"]
        problems, compared = [], 0
        for port in sorted(set(signoff.ports) | set(physical.ports)):
            if signoff.ports.get(port) != physical.ports.get(port):
                problems.append(f"port {port}: {physical.ports.get(port, 'absent')} in the LVS netlist, {signoff.ports.get(port, 'absent')} in the sign-off netlist")
        logic = {name for name, master in physical.cells.items() if master not in physical_only}
        for name in sorted(logic | set(signoff.cells)):
            if physical.cells.get(name) != signoff.cells.get(name):
                problems.append(f"{name}: {physical.cells.get(name, 'absent')} in the LVS netlist, {signoff.cells.get(name, 'absent')} in the sign-off netlist")
                continue
            own = {pin: squeeze(net) for pin, net in physical.pins[name].items()}
            given = {pin: squeeze(net) for pin, net in signoff.pins[name].items()}
            for pin in sorted(set(own) | set(given)):
                compared += 1
                if own.get(pin) != given.get(pin):
                    problems.append(f"{name}/{pin}: {own.get(pin, 'absent')} in the LVS netlist, {given.get(pin, 'absent')} in the sign-off netlist")
        report.rule("sign-off netlist", problems, f"{len(signoff.cells)} instances and {compared} pins compared")
    else:
        print("NOTE  sign-off netlist: not given, not compared")

    print(f"LVS NETLIST {'PASS' if report.failures == 0 else 'FAIL'}")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
