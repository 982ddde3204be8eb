#!/usr/bin/env python3
"""Cost of a wire leg to a spare cell"""

import argparse
import gzip
import os
import re
import sys
import tempfile

from check_liberty import lookup, parse_liberty

# Spare functions and their x1 counterparts, by Liberty file of the kit
CELLS = [
    ("INVBUF", "INVx1_ASAP7_75t_R"),
    ("INVBUF", "INVx2_ASAP7_75t_R"),
    ("INVBUF", "BUFx2_ASAP7_75t_R"),
    ("SIMPLE", "NAND2x1_ASAP7_75t_R"),
    ("SIMPLE", "NAND2x2_ASAP7_75t_R"),
    ("SIMPLE", "NOR2x1_ASAP7_75t_R"),
    ("SIMPLE", "NOR2x2_ASAP7_75t_R"),
    ("AO", "AOI22x1_ASAP7_75t_R"),
    ("OA", "OAI22x1_ASAP7_75t_R"),
    ("SIMPLE", "XOR2x1_ASAP7_75t_R"),
    ("SIMPLE", "XOR2x2_ASAP7_75t_R"),
]
DRIVER = "NAND2x1_ASAP7_75t_R"
RECEIVER = ("NAND2x1_ASAP7_75t_R", "A")
# One via of V1 to V3 each way between the pin on M1 and the leg's layer
VIAS = ["V1", "V2", "V3"]
UNCLOSED = re.compile(r"^(\s*\w+\s*:\s*[^;{}\n]*[^;{}\s])[ \t]*$", re.M)


def read_rc(path):
    """Resistance (kohm/um) and capacitance (fF/um) of each layer and via of the kit's RC settings."""
    rc = {}
    pattern = re.compile(r"^\s*set_layer_rc\s+-(layer|via)\s+(\S+)\s+-resistance\s+(\S+)(?:\s+-capacitance\s+(\S+))?\s*$")
    for line in open(path):
        if not line.strip() or line.lstrip().startswith("#") or line.lstrip().startswith("set_wire_rc"):
            continue
        match = pattern.match(line)
        if not match:
            raise ValueError(f"{path}: cannot read '{line.strip()}'")
        _, name, resistance, capacitance = match.groups()
        rc[name] = (float(resistance), float(capacitance) if capacitance else 0.0)
    return rc


def read_library(path):
    print(f"Reading {path}", flush=True)
    with gzip.open(path, "rt") if path.endswith(".gz") else open(path) as source:
        text = source.read()

    # The kit's INVBUF files end some simple attributes (area) at the line break without a
    # semicolon, which the Liberty reader does not take, so close them first.
    text = UNCLOSED.sub(r"\1;", text)
    with tempfile.TemporaryDirectory() as folder:
        plain = os.path.join(folder, "cells.lib")
        with open(plain, "w") as copy:
            copy.write(text)
        root = parse_liberty(plain)
    library = root[3][0]
    templates = {group[1][0]: group for group in library[3] if group[0] == "lu_table_template"}
    cells = {group[1][0]: group for group in library[3] if group[0] == "cell"}
    return templates, cells


class Cell:
    def __init__(self, name, group, templates):
        self.name = name
        self.templates = templates
        pins = [child for child in group[3] if child[0] == "pin"]
        self.inputs = {pin[1][0]: float(pin[2]["capacitance"]) for pin in pins if pin[2].get("direction") == "input"}
        self.arcs = [timing for pin in pins if pin[2].get("direction") == "output"
                     for timing in pin[3] if timing[0] == "timing"]
        if not self.inputs or not self.arcs:
            raise ValueError(f"{name}: no input pin or no output arc")

    def edges(self, edge):
        """The output edges that an input edge can give, by the sense of each arc."""
        other = "fall" if edge == "rise" else "rise"
        found = set()
        for arc in self.arcs:
            sense = arc[2].get("timing_sense", "non_unate")
            found |= {edge} if sense == "positive_unate" else {other} if sense == "negative_unate" else {edge, other}
        return found

    def worst(self, slew, load, kind, edges):
        """The largest value of the kind's tables over every arc and the given output edges."""
        at = {"input_net_transition": slew, "total_output_net_capacitance": load}
        names = {f"{kind}_{edge}" if kind == "cell" else f"{edge}_{kind}" for edge in edges}
        values = [lookup(table, self.templates, at) for arc in self.arcs for table in arc[3] if table[0] in names]
        if not values:
            raise ValueError(f"{self.name}: no {' or '.join(sorted(names))} table")
        return max(values)

    def delay(self, slew, load, edges=("rise", "fall")):
        return self.worst(slew, load, "cell", edges)

    def transition(self, slew, load, edges=("rise", "fall")):
        return self.worst(slew, load, "transition", edges)


def short(name):
    return name.replace("_ASAP7_75t_R", "")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    parser.add_argument("--corner", default="SS")
    parser.add_argument("--slew", type=float, default=20.0, help="input transition of the spare's driver, ps")
    parser.add_argument("--length", type=float, default=30.0, help="length of one leg, um")
    parser.add_argument("--layers", nargs="+", default=["M2", "M3", "M4"])
    args = parser.parse_args()

    # Read the kit's RC settings and the Liberty views of one corner
    try:
        rc = read_rc(os.path.join(args.platform, "setRC.tcl"))
        files = {}
        for family, _ in CELLS:
            if family not in files:
                found = [name for name in sorted(os.listdir(os.path.join(args.platform, "lib/NLDM")))
                         if name.startswith(f"asap7sc7p5t_{family}_RVT_{args.corner}_nldm")]
                if len(found) != 1:
                    raise ValueError(f"{len(found)} Liberty files of {family} RVT {args.corner}")
                files[family] = read_library(os.path.join(args.platform, "lib/NLDM", found[0]))
        cells = {}
        for family, name in CELLS:
            templates, groups = files[family]
            if name not in groups:
                raise ValueError(f"{name} is not in the {family} file")
            cells[name] = Cell(name, groups[name], templates)
        for layer in args.layers + VIAS:
            if layer not in rc:
                raise ValueError(f"no RC figure for {layer}")
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"FAIL cannot read the inputs: {error}")
        return 1

    driver = cells[DRIVER]
    receiver = cells[RECEIVER[0]].inputs[RECEIVER[1]]
    vias = 2 * sum(rc[via][0] for via in VIAS)

    # Wire of one leg on each layer, with its Elmore delay into one receiver pin
    print(f"\nOne leg of {args.length:g} um, {args.corner} corner, RVT, input slew {args.slew:g} ps, "
          f"receiver {short(RECEIVER[0])} pin {RECEIVER[1]} ({receiver:.3f} fF)")
    print(f"{'layer':<7}{'R (kohm)':>10}{'C (fF)':>9}{'wire delay (ps)':>17}")
    legs = []
    for layer in args.layers:
        resistance = rc[layer][0] * args.length + vias
        capacitance = rc[layer][1] * args.length
        legs.append((layer, resistance, capacitance))
        print(f"{layer:<7}{resistance:>10.3f}{capacitance:>9.2f}{resistance * (capacitance / 2 + receiver):>17.2f}")

    # Each cell's delay into one pin, into the leg, and a one-gate fix behind an x1 driver
    print(f"\nDelays are the worst arc, rise or fall, and the worst layer of {', '.join(args.layers)}")
    print(f"{'cell':<10}{'pin load':>10}{f'{args.length:g} um leg':>11}{'leg cost':>10}{'fix':>8}   (ps)")
    for _, name in CELLS:
        cell = cells[name]
        near = cell.delay(args.slew, receiver)
        far, fix = 0.0, 0.0
        for layer, resistance, capacitance in legs:
            wire_out = resistance * (capacitance / 2 + receiver)
            far = max(far, cell.delay(args.slew, capacitance + receiver) + wire_out)

            # The driver takes the leg to the spare, and the spare sees the driver's slower edge
            spare_input = max(cell.inputs.values())
            load_in = capacitance + spare_input
            wire_in = resistance * (capacitance / 2 + spare_input)
            for edge in ("rise", "fall"):
                before = driver.delay(args.slew, receiver, [edge])
                slew_in = driver.transition(args.slew, load_in, [edge])
                after = (driver.delay(args.slew, load_in, [edge]) + wire_in
                         + cell.delay(slew_in, capacitance + receiver, cell.edges(edge)) + wire_out)
                fix = max(fix, after - before)
        print(f"{short(name):<10}{near:>10.1f}{far:>11.1f}{far - near:>10.1f}{fix:>8.1f}")
    print(f"\nfix: a spare put between a {short(DRIVER)} and one pin, a leg from each, against the {short(DRIVER)} "
          f"driving the pin directly, the worse of the driver's two edges")
    return 0


if __name__ == "__main__":
    sys.exit(main())
