#!/usr/bin/env python3
"""Abstract check"""

import argparse
import re
import sys

import numpy

SUPPLY_LAYERS = {"M8", "M9"}
GAP_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
EDGES = ("west", "east", "south", "north")


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, ok, what, detail=""):
        print(f"{'PASS' if ok else 'FAIL'} {what}" + (f": {detail}" if detail else ""), flush=True)
        self.failures += not ok

    def note(self, what):
        print(f"NOTE {what}", flush=True)


def read_tech(path):
    """Minimum width and spacing of each routing layer, in microns."""
    rules, layer, kind = {}, None, None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 2:
            layer, kind = words[1], None
        elif layer and words[0] == "TYPE":
            kind = words[1]
        elif layer and words[0] == "END" and words[1:2] == [layer]:
            layer = None
        elif layer and kind == "ROUTING":
            match = re.match(r"\s*(WIDTH|SPACING)\s+([\d.]+)\s*;", line)
            if match:
                rules.setdefault(layer, {}).setdefault(match.group(1).lower(), float(match.group(2)))
    return rules


def read_abstract(path, units):
    """The macro's size, its pins (use, direction and shapes) and its obstructions, in database units."""
    size, macros, pins, obstructions = None, [], {}, []
    pin = layer = None
    counts = {}
    in_obs = False
    for number, line in enumerate(open(path), 1):
        words = line.replace(";", " ").split()
        if not words or words[0].startswith("#"):
            continue
        key = words[0]
        if key == "MACRO":
            macros.append(words[1])
        elif key == "SIZE":
            size = (round(float(words[1]) * units), round(float(words[3]) * units))
        elif key == "PIN":
            pin = words[1]
            counts[pin] = counts.get(pin, 0) + 1
            pins.setdefault(pin, {"use": "SIGNAL", "direction": None, "shapes": []})
        elif key == "OBS":
            in_obs, pin = True, None
        elif key == "LAYER":
            layer = words[1]
        elif key == "RECT":
            values = [float(word) for word in words[1:5] if word != "MASK"]
            rect = tuple(round(value * units) for value in values)
            if in_obs:
                obstructions.append((layer, rect))
            elif pin:
                pins[pin]["shapes"].append((layer, rect))
            else:
                raise SystemExit(f"FAIL {path}:{number}: a RECT outside any PIN or OBS")
        elif key == "USE" and pin:
            pins[pin]["use"] = words[1]
        elif key == "DIRECTION" and pin:
            pins[pin]["direction"] = words[1]
        elif key == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif key == "END" and in_obs and len(words) == 1:
            in_obs = False
    return size, macros, pins, obstructions, counts


ORIENT = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def read_def(path):
    """Units, die and the pins of the DEF, each shape placed on the die."""
    units, die, pins = None, None, {}
    in_pins = False
    name = None
    pending = []
    text = ""
    with open(path) as stream:
        for line in stream:
            if not in_pins:
                if line.startswith("UNITS"):
                    units = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    xs, ys = numbers[0::2], numbers[1::2]
                    die = (min(xs), min(ys), max(xs), max(ys))
                elif line.startswith("PINS"):
                    in_pins = True
                continue
            if line.startswith("END PINS"):
                break
            text += line
    for entry in text.split(";"):
        words = entry.replace("(", " ").replace(")", " ").split()
        if not words or words[0] != "-":
            continue
        name = words[1]
        pin = {"use": "SIGNAL", "direction": None, "shapes": []}
        pending = []
        index = 2
        while index < len(words):
            word = words[index]
            if word == "USE":
                pin["use"] = words[index + 1]
            elif word == "DIRECTION":
                pin["direction"] = words[index + 1]
            elif word == "LAYER":
                layer = words[index + 1]
                index += 2
                if words[index] == "MASK":
                    index += 2
                pending.append((layer, [int(value) for value in words[index:index + 4]]))
                index += 3
            elif word in ("FIXED", "PLACED", "COVER"):
                x, y, orient = int(words[index + 1]), int(words[index + 2]), words[index + 3]
                for layer, (x1, y1, x2, y2) in pending:
                    corners = [ORIENT[orient](x1, y1), ORIENT[orient](x2, y2)]
                    pin["shapes"].append((layer, (min(c[0] for c in corners) + x, min(c[1] for c in corners) + y,
                                                  max(c[0] for c in corners) + x, max(c[1] for c in corners) + y)))
                pending = []
                index += 3
            index += 1
        if pending:
            raise SystemExit(f"FAIL {path}: pin {name} has shapes without a place")
        pins[name] = pin
    return units, die, pins


def edge_of(rect, width, height):
    x1, y1, x2, y2 = rect
    touched = [edge for edge, at in zip(EDGES, (x1 <= 0, x2 >= width, y1 <= 0, y2 >= height)) if at]
    return "+".join(touched) or "inside"


def routable_gaps(width, height, blocked, gap):
    """Free rectangles inside the outline that are wider and taller than gap, as (x1, y1, x2, y2)."""
    xs = sorted({0, width} | {min(max(v, 0), width) for r in blocked for v in (r[0], r[2])})
    ys = sorted({0, height} | {min(max(v, 0), height) for r in blocked for v in (r[1], r[3])})
    covered = numpy.zeros((len(ys) - 1, len(xs) - 1), dtype=bool)
    for x1, y1, x2, y2 in blocked:
        i1, i2 = numpy.searchsorted(xs, [max(x1, 0), min(x2, width)])
        j1, j2 = numpy.searchsorted(ys, [max(y1, 0), min(y2, height)])
        covered[j1:j2, i1:i2] = True
    widths = numpy.diff(xs)
    heights = numpy.diff(ys)
    tall = numpy.zeros(len(widths))
    found = []
    for row in range(len(heights)):
        tall = numpy.where(covered[row], 0, tall + heights[row])
        enough = tall > gap
        if not enough.any():
            continue
        run, start = 0, None
        for column in numpy.flatnonzero(enough):
            if start is None or column != last + 1:
                run, start = 0, column
            run += widths[column]
            last = column
            if run > gap:
                found.append((xs[start], ys[row + 1] - int(tall[start:column + 1].min()), xs[column + 1], ys[row + 1]))
                break
        if len(found) >= 20:
            break
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef", help="the block's abstract")
    parser.add_argument("--def", dest="def_path", required=True, help="the final DEF")
    parser.add_argument("--tech", required=True, help="technology LEF")
    parser.add_argument("--macro", default="shinyanga_ddp")
    args = parser.parse_args()
    report = Report()

    # Read the three files
    print(f"Reading {args.def_path}", flush=True)
    units, die, def_pins = read_def(args.def_path)
    if units is None or die is None or not def_pins:
        raise SystemExit(f"FAIL {args.def_path}: no UNITS, DIEAREA or PINS")
    print(f"Reading {args.lef}", flush=True)
    size, macros, lef_pins, obstructions, counts = read_abstract(args.lef, units)
    rules = read_tech(args.tech)
    missing_rules = [layer for layer in GAP_LAYERS if set(rules.get(layer, {})) != {"width", "spacing"}]
    if missing_rules:
        raise SystemExit(f"FAIL {args.tech}: no width or spacing for {', '.join(missing_rules)}")
    report.check(macros == [args.macro], f"one macro, {args.macro}", ", ".join(macros) or "none")

    # Outline
    width, height = die[2] - die[0], die[3] - die[1]
    report.check(die[:2] == (0, 0), "die starts at the origin", f"DIEAREA from ({die[0]}, {die[1]})")
    report.check(size == (width, height), "SIZE equals the die of the final DEF",
                 f"SIZE {size[0] / units if size else None} by {size[1] / units if size else None} um, "
                 f"die {width / units} by {height / units} um")

    # Signal ports: one PIN each, with the DEF's layer, edge and shape
    def_signals = {name for name, pin in def_pins.items() if pin["use"] not in ("POWER", "GROUND")}
    lef_signals = {name for name, pin in lef_pins.items() if pin["use"] not in ("POWER", "GROUND")}
    missing, extra = sorted(def_signals - lef_signals), sorted(lef_signals - def_signals)
    report.check(not missing, f"each of the DEF's {len(def_signals)} signal ports has a pin",
                 f"{len(missing)} missing, first {missing[:5]}" if missing else "")
    report.check(not extra, "every pin of the abstract is a port of the DEF",
                 f"{len(extra)} extra, first {extra[:5]}" if extra else "")
    repeated = sorted(name for name, count in counts.items() if count > 1)
    report.check(not repeated, "every pin appears once", f"repeated: {repeated[:5]}" if repeated else "")
    moved, wrong_edge, wrong_layer, wrong_direction = [], [], [], []
    for name in sorted(def_signals & lef_signals):
        wanted, given = def_pins[name], lef_pins[name]
        if sorted(layer for layer, _ in wanted["shapes"]) != sorted(layer for layer, _ in given["shapes"]):
            wrong_layer.append(f"{name} on {[l for l, _ in given['shapes']]} for {[l for l, _ in wanted['shapes']]}")
        elif sorted(edge_of(r, width, height) for _, r in wanted["shapes"]) != \
                sorted(edge_of(r, width, height) for _, r in given["shapes"]):
            wrong_edge.append(name)
        elif sorted(wanted["shapes"]) != sorted(given["shapes"]):
            moved.append(f"{name} at {[r for _, r in given['shapes']]} for {[r for _, r in wanted['shapes']]}")
        if wanted["direction"] and given["direction"] != wanted["direction"]:
            wrong_direction.append(name)
    compared = len(def_signals & lef_signals)
    for problems, what in ((wrong_layer, "on the DEF's layer"), (wrong_edge, "on the DEF's edge"),
                           (moved, "at the DEF's place"), (wrong_direction, "with the DEF's direction")):
        report.check(not problems, f"{compared} pins {what}", f"{len(problems)} not: {problems[:3]}" if problems else "")

    # Supply pins on the top two metals only
    supplies = {name: pin for name, pin in lef_pins.items() if pin["use"] in ("POWER", "GROUND")}
    def_supplies = {name for name, pin in def_pins.items() if pin["use"] in ("POWER", "GROUND")}
    report.check(set(supplies) == def_supplies and supplies, "supply pins are the DEF's",
                 f"abstract {sorted(supplies)}, DEF {sorted(def_supplies)}")
    for name, pin in sorted(supplies.items()):
        layers = {layer for layer, _ in pin["shapes"]}
        report.check(layers == SUPPLY_LAYERS, f"{name} on {' and '.join(sorted(SUPPLY_LAYERS))}",
                     f"{len(pin['shapes'])} shapes on {', '.join(sorted(layers)) or 'none'}")

    # Pins under an obstruction of their own layer, which a router may not reach
    covered = 0
    for name in lef_signals:
        for layer, (x1, y1, x2, y2) in lef_pins[name]["shapes"]:
            if any(shape_layer == layer and r[0] <= x1 and r[1] <= y1 and r[2] >= x2 and r[3] >= y2
                   for shape_layer, r in obstructions):
                covered += 1
                break
    if covered:
        report.note(f"{covered} of {len(lef_signals)} signal pins lie inside an obstruction of their own layer")

    # Shapes beyond the outline
    beyond = max([0] + [max(-r[0], -r[1], r[2] - width, r[3] - height)
                        for _, r in obstructions + [s for pin in lef_pins.values() for s in pin["shapes"]]])
    if beyond > 0:
        report.note(f"shapes reach {beyond / units:.3f} um beyond the outline")

    # Routable gaps in the obstructions of each lower layer, away from the pins
    for layer in GAP_LAYERS:
        gap = round((rules[layer]["width"] + rules[layer]["spacing"]) * units)
        near = 2 * gap
        blocked = [rect for shape_layer, rect in obstructions if shape_layer == layer]
        pins_here = [(r[0] - near, r[1] - near, r[2] + near, r[3] + near)
                     for pin in lef_pins.values() for shape_layer, r in pin["shapes"] if shape_layer == layer]
        gaps = routable_gaps(width, height, blocked + pins_here, gap)
        detail = f"{len(blocked)} obstructions, gap limit {gap / units:.3f} um"
        if gaps:
            x1, y1, x2, y2 = gaps[0]
            detail += f"; free from ({x1 / units:.3f}, {y1 / units:.3f}) to ({x2 / units:.3f}, {y2 / units:.3f})"
            if len(gaps) > 1:
                detail += f" and {len(gaps) - 1}{'+' if len(gaps) >= 20 else ''} more"
        report.check(not gaps, f"{layer} has no routable gap", detail)

    print(f"ABSTRACT {'PASS' if report.failures == 0 else 'FAIL'}: {report.failures} failed, {args.lef}")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
