#!/usr/bin/env python3
"""Transmit feedthrough check"""

import argparse
import collections
import os
import sys

from netlist import Netlist

WEST = "u_tx_station_west."
EAST = "u_tx_station_east."
CHAIN = 0
STAGES = ("ft_in to west", "west to east", "east to ft_out")


def kind(master):
    if master.startswith(("BUF", "HB")):
        return "buffer"
    if master.startswith(("INV", "CKINV")):
        return "inverter"
    if master.startswith(("SDFH", "SDFL")):
        return "scan flop"
    if master.startswith(("DFF", "DHL", "DLL")):
        return "flop" if master.startswith("DFF") else "latch"
    return "logic"


def output_net(netlist, name):
    pins = netlist.pins[name]
    return netlist.source(pins.get("QN") or pins.get("Q") or pins.get("Y") or "")


def walk(netlist, loads, net):
    """Every load reached from a net through buffers and inverters, with the cells passed on the way."""
    leaves = []
    pending = [(netlist.source(net), [])]
    seen = set()
    while pending:
        net, path = pending.pop()
        for name, pin in loads.get(net, []):
            if name is not None and kind(netlist.cells[name]) in ("buffer", "inverter") and pin == "A":
                if name not in seen:
                    seen.add(name)
                    pending.append((output_net(netlist, name), path + [name]))
                continue
            leaves.append((name, pin, path))
    return leaves


def describe(netlist, name, pin):
    if name is None:
        return f"port {pin}"
    return f"{name}/{pin} ({netlist.cells[name]})"


def trace_chain(netlist, loads, chain):
    """Chain members in order from scan_in, each with the pin or port that takes its scan output."""
    order = []
    successor = {}
    net = f"scan_in[{chain}]"
    current = None
    while True:
        links = []
        for name, pin, _ in walk(netlist, loads, net):
            if name is None and pin.startswith("scan_out["):
                links.append((name, pin))
            elif name is not None and ((kind(netlist.cells[name]) == "scan flop" and pin == "SI")
                                       or (kind(netlist.cells[name]) == "latch" and pin == "D")):
                links.append((name, pin))
        where = f"after {current}" if current else f"from scan_in[{chain}]"
        if len(links) != 1:
            found = ", ".join(describe(netlist, *link) for link in links[:4]) or "nothing"
            raise ValueError(f"chain {chain} {where} reaches {len(links)} scan inputs instead of one: {found}")
        if current:
            successor[current] = links[0]
        name, pin = links[0]
        if name is None:
            if pin != f"scan_out[{chain}]":
                raise ValueError(f"chain {chain} ends at {pin}")
            return order, successor
        if name in successor or name in order:
            raise ValueError(f"chain {chain} loops at {name}")
        order.append(name)
        current = name
        net = output_net(netlist, name)


def stage(netlist, loads, net, target, chain_next, failures, cells, label):
    """Check one stage: exactly one target load through buffers alone, and nothing else but the scan link."""
    reached = []
    for name, pin, path in walk(netlist, loads, net):
        if (name, pin) == chain_next:
            continue
        if not target(name, pin):
            failures.append(("other load", f"{label} also feeds {describe(netlist, name, pin)}"))
            continue
        reached.append(name if name is not None else pin)
        for cell in path:
            cells[label][netlist.cells[cell]] += 1
            if kind(netlist.cells[cell]) != "buffer":
                failures.append(("inverter", f"{label} passes {cell} ({netlist.cells[cell]})"))
    if len(reached) != 1:
        failures.append(("no path" if not reached else "fork", f"{label} reaches {len(reached)} ends instead of one"))
        return None
    return reached[0]


def main():
    parser = argparse.ArgumentParser(description="Check that each feedthrough bit passes two station flops on scan chain 0 with buffers alone.")
    parser.add_argument("netlist")
    parser.add_argument("--width", type=int, default=544, help="bits of ft_in and ft_out")
    parser.add_argument("--details", type=int, default=20, help="failing bits to list")
    args = parser.parse_args()

    if not os.path.isfile(args.netlist):
        print(f"FAIL {args.netlist} is missing")
        return 1
    print(f"Reading {args.netlist}")
    netlist = Netlist(args.netlist)
    loads = netlist.loads()
    inputs = [port for port, direction in netlist.ports.items() if direction == "input" and port.startswith("ft_in[")]
    outputs = [port for port, direction in netlist.ports.items() if direction == "output" and port.startswith("ft_out[")]
    print(f"{len(netlist.cells)} instances, {len(inputs)} ft_in and {len(outputs)} ft_out bits")
    if len(inputs) != args.width or len(outputs) != args.width:
        print(f"FAIL feedthrough: the netlist has {len(inputs)} ft_in and {len(outputs)} ft_out bits, where {args.width} are expected")
        return 1

    # Trace chain 0 from its scan input
    problems = []
    try:
        order, successor = trace_chain(netlist, loads, CHAIN)
    except ValueError as error:
        problems.append(f"chain {CHAIN} cannot be traced: {error}")
        order, successor = [], {}
    on_chain = set(order)
    stations = [name for name in order if name.startswith((WEST, EAST))]
    strangers = [name for name in order if kind(netlist.cells[name]) == "scan flop" and not name.startswith((WEST, EAST))]
    latches = sum(kind(netlist.cells[name]) == "latch" for name in order)
    print(f"Chain {CHAIN}: {len(order)} members from scan_in[{CHAIN}], {len(stations)} station flops, {len(strangers)} other flops, {latches} latches")
    if strangers:
        problems.append(f"chain {CHAIN} also holds {len(strangers)} flops outside the stations, such as {', '.join(strangers[:3])}")
    if order and len(stations) != 2 * args.width:
        problems.append(f"chain {CHAIN} holds {len(stations)} station flops, where {2 * args.width} are expected")

    # Follow every bit through both stations
    def register(name, pin):
        return name is not None and pin == "D" and kind(netlist.cells[name]) in ("scan flop", "flop", "latch")

    cells = {label: collections.Counter() for label in STAGES}
    reasons = collections.Counter()
    failed = []
    used = collections.Counter()
    print(f"Checking {args.width} bits")
    for bit in range(args.width):
        failures = []
        west = stage(netlist, loads, f"ft_in[{bit}]", register, None, failures, cells, STAGES[0])
        east = None
        if west is not None:
            east = stage(netlist, loads, output_net(netlist, west), register, successor.get(west), failures, cells, STAGES[1])
        if east is not None:
            target = lambda name, pin: name is None and pin == f"ft_out[{bit}]"
            stage(netlist, loads, output_net(netlist, east), target, successor.get(east), failures, cells, STAGES[2])
        for flop, prefix in ((west, WEST), (east, EAST)):
            if flop is None:
                continue
            used[flop] += 1
            if not flop.startswith(prefix) or kind(netlist.cells[flop]) != "scan flop":
                failures.append(("station", f"{flop} ({netlist.cells[flop]}) is not a scan flop of {prefix.rstrip('.')}"))
            elif flop not in on_chain:
                failures.append(("off chain", f"{flop} is not on chain {CHAIN}"))
        for reason in {reason for reason, _ in failures}:
            reasons[reason] += 1
        if failures:
            failed.append((bit, west, east, [text for _, text in failures]))
        if (bit + 1) % max(1, args.width // 4) == 0 or bit + 1 == args.width:
            print(f"  bits 0 to {bit}: {bit + 1 - len(failed)} pass, {len(failed)} fail")

    shared = [flop for flop, count in used.items() if count > 1]
    if shared:
        problems.append(f"{len(shared)} flops serve more than one bit, such as {', '.join(shared[:3])}")

    # List the failing bits, the first few in full
    for bit, west, east, texts in failed[:args.details]:
        print(f"ft_in[{bit}] via {west or '?'} and {east or '?'}:")
        for text in texts:
            print(f"    {text}")
    if len(failed) > args.details:
        print(f"... and {len(failed) - args.details} more failing bits")

    # Sum up the bits and the cells on their paths
    print(f"\nBits passed: {args.width - len(failed)} of {args.width}")
    if reasons:
        print("Failing bits by cause: " + ", ".join(f"{reason} {count}" for reason, count in sorted(reasons.items())))
    masters = sorted(set().union(*cells.values()))
    print("Cells on the paths by type")
    print(f"  {'cell':<24}" + "".join(f"{label:>16}" for label in STAGES))
    for group in ("buffer", "inverter"):
        print(f"  {'all ' + group + 's':<24}" + "".join(
            f"{sum(count for master, count in cells[label].items() if kind(master) == group):>16}" for label in STAGES))
    for master in masters:
        print(f"  {master:<24}" + "".join(f"{cells[label][master]:>16}" for label in STAGES))
    flops = collections.Counter(netlist.cells[flop] for flop in used)
    print("Station flops: " + (", ".join(f"{count} {master}" for master, count in sorted(flops.items())) or "none"))

    for problem in problems:
        print(f"  {problem}")
    if failed or problems:
        print(f"FAIL feedthrough: {args.width - len(failed)} of {args.width} bits pass"
              + (f", {len(problems)} chain or station problems" if problems else ""))
        return 1
    print(f"PASS feedthrough: {args.width} of {args.width} bits pass two station flops on chain {CHAIN} with buffers alone")
    return 0


if __name__ == "__main__":
    sys.exit(main())
