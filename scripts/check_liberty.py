#!/usr/bin/env python3
"""Liberty model against flat timing"""

import argparse
import bisect
import csv
import re
import sys

# Port groups of the interface, first match wins
GROUPS = [
    ("receive", r"rx_"),
    ("receive-post", r"post_"),
    ("placement", r"wr_"),
    ("completion", r"cpl_"),
    ("feedthrough", r"ft_(in|out)\["),
    ("AHB", r"(hsel|haddr|htrans|hwrite|hsize|hwdata|hready|hreadyout|hrdata|hresp)(\[|$)"),
    ("scan", r"scan_(in|out)\["),
    ("resets", r"(rst_n|hresetn|sensor_rst_n)$"),
    ("test controls", r"(test_mode|scan_en)$"),
    ("clocks", r"(clk|hclk|sensor_clk)$"),
]
# Flat figure (side, transition) for each table of the model
INPUT_TABLES = {("setup_rising", "rise_constraint"): ("max", "rise"), ("setup_rising", "fall_constraint"): ("max", "fall"),
                ("hold_rising", "rise_constraint"): ("min", "rise"), ("hold_rising", "fall_constraint"): ("min", "fall")}
OUTPUT_TABLES = {"cell_rise": "rise", "cell_fall": "fall"}
KINDS = {("input", "max"): "setup", ("input", "min"): "hold", ("output", "max"): "clock to output, late",
         ("output", "min"): "clock to output, early"}

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|/\*.*?\*/|\\\n|[(){};:,]|[^\s(){};:,"]+', re.S)


def group_of(port):
    for name, pattern in GROUPS:
        if re.match(pattern, port):
            return name
    return "other"


def parse_liberty(path):
    """The library as nested groups: (kind, arguments, attributes, children)."""
    text = open(path).read()
    tokens = [token for token in TOKEN.findall(text) if not token.startswith("/*") and token != "\\\n"]
    root = ("root", [], {}, [])
    stack = [root]
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "}":
            stack.pop()
            index += 1
            continue
        if index + 1 >= len(tokens):
            raise ValueError(f"{path}: the file ends inside a statement at '{token}'")
        follower = tokens[index + 1]
        if follower == ":":
            end = tokens.index(";", index)
            value = " ".join(tokens[index + 2:end]).strip('"')
            stack[-1][2][token] = value
            index = end + 1
        elif follower == "(":
            close = tokens.index(")", index)
            arguments = [word.strip('"') for word in tokens[index + 2:close] if word != ","]
            after = tokens[close + 1] if close + 1 < len(tokens) else ";"
            if after == "{":
                group = (token, arguments, {}, [])
                stack[-1][3].append(group)
                stack.append(group)
                index = close + 2
            else:
                stack[-1][2].setdefault(token, []).append(arguments)
                index = close + (2 if after == ";" else 1)
        else:
            raise ValueError(f"{path}: cannot read '{token} {follower}'")
    if len(stack) != 1:
        raise ValueError(f"{path}: {len(stack) - 1} groups are not closed")
    return root


def numbers(text):
    return [float(value) for value in text.replace('"', "").split(",") if value.strip()]


def lookup(table, templates, at):
    """A table's value at the given variables, linear between and beyond its points."""
    kind, arguments, attributes, _ = table
    if arguments == ["scalar"]:
        return numbers(attributes["values"][0][0])[0]
    template = templates[arguments[0]]
    variables = [template[2].get(f"variable_{n}") for n in (1, 2) if f"variable_{n}" in template[2]]
    indexes = []
    for n in range(1, len(variables) + 1):
        source = attributes if f"index_{n}" in attributes else template[2]
        indexes.append(numbers(source[f"index_{n}"][0][0]))
    rows = [numbers(row) for row in attributes["values"][0]]
    if len(variables) == 1:
        rows = [rows[0]] if len(rows) == 1 else [[row[0] for row in rows]]
        indexes.append([0.0])
        variables.append(None)
        rows = [[value] for value in rows[0]]
    for variable in variables:
        if variable and variable not in at:
            raise ValueError(f"no value given for {variable}")

    def weights(points, value):
        if len(points) == 1:
            return [(0, 1.0)]
        upper = min(max(bisect.bisect_left(points, value), 1), len(points) - 1)
        lower = upper - 1
        share = (value - points[lower]) / (points[upper] - points[lower])
        return [(lower, 1 - share), (upper, share)]

    first = weights(indexes[0], at.get(variables[0], 0.0))
    second = weights(indexes[1], at.get(variables[1], 0.0)) if variables[1] else [(0, 1.0)]
    return sum(w1 * w2 * rows[i][j] for i, w1 in first for j, w2 in second)


def pin_load(pin, side, transition, load):
    """The load that a timer reading the model puts on an output: the pin's own capacitance, the
    bound of its range for the side, and the external load."""
    attributes = pin[2]
    ranges = attributes.get(f"{transition}_capacitance_range")
    if ranges:
        low, high = (float(value) for value in ranges[0])
        return (high if side == "max" else low) + load
    return float(attributes.get(f"{transition}_capacitance", attributes.get("capacitance", 0.0))) + load


def model_arcs(path, load, derates, corner):
    """{(port, side, transition): (clock, value)} of the model at zero slew and the given external load.
    A timer derates the model's clock-to-output delays as it does any cell's, and leaves its checks as
    they are, so the output arcs take the derate of their side."""
    root = parse_liberty(path)
    libraries = [group for group in root[3] if group[0] == "library"]
    if len(libraries) != 1:
        raise ValueError(f"{path}: {len(libraries)} libraries")
    library = libraries[0]

    # The hand-off names each model's library after its corner. Stop on another corner's model,
    # which would otherwise show only as arcs out of tolerance.
    if not library[1] or not library[1][0].endswith(f"_{corner}"):
        raise ValueError(f"{path}: library {' '.join(library[1])} is not the model of corner {corner}")
    if library[2].get("time_unit") != "1ps" or library[2].get("capacitive_load_unit") != [["1", "fF"]]:
        raise ValueError(f"{path}: units are not ps and fF")
    templates = {group[1][0]: group for group in library[3] if group[0] == "lu_table_template"}
    cells = [group for group in library[3] if group[0] == "cell"]
    if len(cells) != 1:
        raise ValueError(f"{path}: {len(cells)} cells")
    pins = []
    for group in cells[0][3]:
        if group[0] == "pin":
            pins.append(group)
        elif group[0] == "bus":
            pins.extend(child for child in group[3] if child[0] == "pin")
    arcs, unread = {}, []
    for pin in pins:
        name = pin[1][0]
        direction = pin[2].get("direction")
        for timing in (child for child in pin[3] if child[0] == "timing"):
            kind = timing[2].get("timing_type", "combinational")
            clock = timing[2].get("related_pin")
            for table in timing[3]:
                if direction == "input" and (kind, table[0]) in INPUT_TABLES:
                    side, transition = INPUT_TABLES[(kind, table[0])]
                    at = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0}
                elif direction == "output" and kind == "rising_edge" and table[0] in OUTPUT_TABLES:
                    side = "min" if "sdf_cond" in timing[2] else "max"
                    transition = OUTPUT_TABLES[table[0]]
                    at = {"input_net_transition": 0.0, "total_output_net_capacitance": pin_load(pin, side, transition, load)}
                else:
                    continue
                key = (name, side, transition)
                if key in arcs:
                    unread.append(f"{name}: two {kind} {table[0]} tables")
                    continue
                value = lookup(table, templates, at)
                if direction == "output":
                    value *= derates[side]
                arcs[key] = (clock, value)
            if direction == "output" and kind not in ("rising_edge", "min_pulse_width", "minimum_period"):
                unread.append(f"{name}: timing type {kind}")
            if direction == "input" and kind not in ("setup_rising", "hold_rising", "min_pulse_width", "minimum_period",
                                                     "max_clock_tree_path", "min_clock_tree_path"):
                unread.append(f"{name}: timing type {kind}")
    return arcs, unread


def read_flat(path):
    """{(port, side, transition): (direction, clock, value or None, through)} from the flat timing table."""
    figures = {}
    with open(path) as stream:
        rows = list(csv.DictReader(stream, delimiter="\t"))
    for row in rows:
        value = None if row["value_ps"] == "-" else float(row["value_ps"])
        figures[(row["port"], row["side"], row["transition"])] = (row["direction"], row["clock"], value, row["through"])
    return figures


def read_constraints(path):
    """The output load and the global early and late derates of the constraints."""
    load, derates = None, {}
    for line in open(path):
        match = re.match(r"\s*set_load\s+([\d.]+)\s+\[all_outputs\]\s*$", line)
        if match:
            load = float(match.group(1))
        match = re.match(r"\s*set_timing_derate\s+-(early|late)\s+([\d.]+)\s*$", line)
        if match:
            derates["min" if match.group(1) == "early" else "max"] = float(match.group(2))
    if load is None or set(derates) != {"min", "max"}:
        raise ValueError(f"{path}: no set_load on all outputs, or no global early and late derate")
    return load, derates


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lib", help="the block's Liberty model of one corner")
    parser.add_argument("--flat", required=True, help="flat port timing of the same corner")
    parser.add_argument("--sdc", required=True, help="constraints that set the output load")
    parser.add_argument("--tolerance", type=float, required=True, help="largest difference, in ps")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--table", help="write every compared arc here")
    args = parser.parse_args()

    # Read the model and the flat figures
    try:
        load, derates = read_constraints(args.sdc)
        print(f"Reading {args.lib}", flush=True)
        arcs, unread = model_arcs(args.lib, load, derates, args.corner)
        print(f"Reading {args.flat}", flush=True)
        flat = read_flat(args.flat)
    except (OSError, ValueError, KeyError, IndexError, TypeError) as error:
        print(f"FAIL cannot read the inputs: {error}")
        print(f"LIBERTY {args.corner} FAIL")
        return 1
    print(f"{len(arcs)} arcs in the model, {len(flat)} flat figures, output load {load} fF, derates "
          f"{derates['min']} early and {derates['max']} late, tolerance {args.tolerance} ps", flush=True)
    failures = len(unread)
    for line in unread[:10]:
        print(f"FAIL unread arc {line}")

    # Pair the model's arcs with the flat figures
    rows, misses, unpaired = [], [], []
    for key in sorted(set(arcs) | {key for key, figure in flat.items() if figure[2] is not None}):
        port, side, transition = key
        figure = flat.get(key)
        if key not in arcs:
            unpaired.append(f"{port} {side} {transition}: flat {figure[2]:.2f} ps through {figure[3]}, no arc in the model")
            continue
        clock, value = arcs[key]
        if figure is None or figure[2] is None:
            unpaired.append(f"{port} {side} {transition}: model {value:.2f} ps, no flat path")
            continue
        direction, flat_clock, flat_value, through = figure
        difference = value - flat_value
        rows.append((group_of(port), KINDS[(direction, side)], port, transition, clock, value, flat_value, difference, through))
        if flat_clock != clock:
            misses.append(f"{port} {side} {transition}: model on {clock}, flat on {flat_clock}")
        elif abs(difference) > args.tolerance:
            misses.append(f"{port} {KINDS[(direction, side)]} {transition}: model {value:.2f}, flat {flat_value:.2f}, "
                          f"difference {difference:+.2f} ps, through {through}")
    if not rows:
        print("FAIL no arc was compared")
        failures += 1

    # Table by group and kind
    print(f"\n{'group':14} {'check':24} {'arcs':>5} {'model ps':>17} {'flat ps':>17} {'difference ps':>15} {'worst':>8}  worst arc")
    summary = {}
    for row in rows:
        summary.setdefault((row[0], row[1]), []).append(row)
    order = [name for name, _ in GROUPS] + ["other"]
    for (group, kind), members in sorted(summary.items(), key=lambda item: (order.index(item[0][0]), item[0][1])):
        worst = max(members, key=lambda row: abs(row[7]))
        differences = [row[7] for row in members]
        print(f"{group:14} {kind:24} {len(members):5} {min(r[5] for r in members):8.1f}..{max(r[5] for r in members):7.1f}"
              f" {min(r[6] for r in members):8.1f}..{max(r[6] for r in members):7.1f}"
              f" {min(differences):+7.2f}..{max(differences):+6.2f} {worst[7]:+8.2f}  {worst[2]} {worst[3]}")
    print()
    covered = {group for group, _ in summary}
    for name, _ in GROUPS:
        if name not in covered:
            print(f"NOTE {name}: no arc in the model and no flat path")
    if args.table:
        with open(args.table, "w") as stream:
            stream.write("group\tcheck\tport\ttransition\tclock\tmodel_ps\tflat_ps\tdifference_ps\tthrough\n")
            for row in rows:
                stream.write("\t".join(str(value) if not isinstance(value, float) else f"{value:.2f}" for value in row) + "\n")

    # Verdict
    for line in unpaired[:10]:
        print(f"FAIL unpaired {line}")
    for line in misses[:20]:
        print(f"FAIL {line}")
    failures += len(unpaired) + len(misses)
    print(f"{len(rows)} arcs compared, {len(misses)} outside {args.tolerance} ps, {len(unpaired)} without a counterpart")
    print(f"LIBERTY {args.corner} {'PASS' if failures == 0 else 'FAIL'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
