#!/usr/bin/env python3
"""Monitor keep-out check"""

import argparse
import glob
import os
import sys

from layout_targets import placed_rect, read_lef

MONITOR = "u_sensor"
KEPT_OUT = ("M1", "M2", "M3", "M4", "M5")
STUB_LAYER = "M4"
SIZE_UM = 12.0
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
SECTIONS = {"VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS",
            "NETS", "SCANCHAINS", "GROUPS", "REGIONS", "STYLES", "PROPERTYDEFINITIONS", "COMPONENTMASKSHIFT"}
READ_SECTIONS = {"VIAS", "NONDEFAULTRULES", "COMPONENTS", "SPECIALNETS", "NETS"}
PLURALS = {"wire": "wires", "via": "vias", "patch": "patches", "rect": "rectangles", "polygon": "polygons"}
NET_KEYWORDS = {"USE": 1, "SOURCE": 1, "WEIGHT": 1, "NONDEFAULTRULE": 1, "ORIGINAL": 1, "PATTERN": 1, "ESTCAP": 1,
                "VOLTAGE": 1, "FIXEDBUMP": 0, "FREQUENCY": 1, "XTALK": 1, "SHIELDNET": 1}


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, ok, what, detail=""):
        print(f"{'PASS' if ok else 'FAIL'} {what}" + (f": {detail}" if detail else ""))
        self.failures += not ok


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def touches(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def bounds(boxes):
    return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))


def turn(box, orient):
    """A box about its origin, turned and flipped as a DEF orientation says."""
    x0, y0, x1, y1 = box
    turns = {
        "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
        "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
    }
    ax, ay = turns[orient](x0, y0)
    bx, by = turns[orient](x1, y1)
    return (min(ax, bx), min(ay, by), max(ax, bx), max(ay, by))


def generated_via(values, scale):
    """Layer boxes of a via made by a via rule, from its cut size, spacing, enclosures and array."""
    number = lambda key, count, default: [float(v) * scale for v in values[key][:count]] if key in values else default
    cut_x, cut_y = number("CUTSIZE", 2, None)
    bottom, cut, top = values["LAYERS"][:3]
    space_x, space_y = number("CUTSPACING", 2, [0.0, 0.0])
    bottom_x, bottom_y, top_x, top_y = number("ENCLOSURE", 4, [0.0] * 4)
    rows, columns = [int(v) for v in values.get("ROWCOL", ["1", "1"])[:2]]
    origin_x, origin_y = number("ORIGIN", 2, [0.0, 0.0])
    offset = number("OFFSET", 4, [0.0] * 4)
    half_x = (columns * cut_x + (columns - 1) * space_x) / 2
    half_y = (rows * cut_y + (rows - 1) * space_y) / 2
    shift = lambda dx, dy, ex, ey: (origin_x + dx - half_x - ex, origin_y + dy - half_y - ey, origin_x + dx + half_x + ex, origin_y + dy + half_y + ey)
    return [(bottom, shift(offset[0], offset[1], bottom_x, bottom_y)), (cut, shift(0, 0, 0, 0)),
            (top, shift(offset[2], offset[3], top_x, top_y))]


def read_tech(path, units):
    """Routing layers in order with their default widths, and the fixed vias, in DEF units."""
    layers, widths, vias = [], {}, {}
    block = name = layer = None
    rules = {}
    for line in open(path):
        words = line.split("#")[0].replace(";", " ").split()
        if not words:
            continue
        if block is None:
            if words[0] in ("LAYER", "VIA", "VIARULE", "NONDEFAULTRULE", "MACRO", "SITE") and len(words) > 1:
                block, name, layer, rules = words[0], words[1], None, {}
                if block == "VIA":
                    vias[name] = []
            elif words[0] in ("SPACING", "PROPERTYDEFINITIONS", "UNITS"):
                block, name = words[0], words[0]
        elif words[0] == "END" and words[1:2] == [name]:
            if block == "VIA" and rules:
                vias[name] = generated_via(rules, units)
            block = name = None
        elif block == "LAYER":
            if words[:2] == ["TYPE", "ROUTING"] and name not in layers:
                layers.append(name)
            elif words[0] == "WIDTH" and len(words) == 2:
                widths.setdefault(name, round(float(words[1]) * units))
        elif block == "VIA":
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                values = words[3:7] if words[1] == "MASK" else words[1:5]
                vias[name].append((layer, tuple(float(v) * units for v in values)))
            elif words[0] in ("VIARULE", "CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE", "ROWCOL", "ORIGIN", "OFFSET", "PATTERN"):
                rules[words[0]] = words[1:]
            elif words[0] in ("POLYGON", "RESISTANCE", "PROPERTY"):
                if words[0] == "POLYGON":
                    values = [float(v) * units for v in words[1:] if v != "MASK"]
                    vias[name].append((layer, (min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2]))))
            else:
                raise ValueError(f"{path}: cannot read '{line.strip()}' in via {name}")
    return layers, widths, vias


def def_units(path):
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                return int(words[3])
            if words[:1] in (["COMPONENTS"], ["NETS"]):
                break
    raise ValueError(f"{path} has no UNITS DISTANCE MICRONS line ahead of its sections")


def statements(path):
    """The statements of the sections that the check reads, as (section, tokens without the closing semicolon)."""
    section = None
    tokens = []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in SECTIONS:
                    section = words[0]
                continue
            if not tokens and words[0] == "END" and words[1:2] == [section]:
                section = None
                continue
            if section not in READ_SECTIONS:
                continue
            tokens.extend(words)
            if tokens[-1].endswith(";"):
                tokens[-1] = tokens[-1][:-1]
                if not tokens[-1]:
                    tokens.pop()
                yield section, tokens
                tokens = []
    if section is not None or tokens:
        raise ValueError(f"{path} ends inside its {section} section")


class Wiring:
    """Shapes of the routes of one net, in DEF units."""

    def __init__(self, routing, widths, vias, rules):
        self.routing = routing
        self.widths = widths
        self.vias = vias
        self.rules = rules

    def width(self, layer, rule):
        if rule:
            if rule not in self.rules:
                raise ValueError(f"the nondefault rule {rule} is not defined in the DEF")
            if layer in self.rules[rule]:
                return self.rules[rule][layer]
        if layer not in self.widths:
            raise ValueError(f"layer {layer} has no width in the technology LEF")
        return self.widths[layer]

    def via(self, name, orient, point):
        boxes = [(layer, turn(box, orient)) for layer, box in self.vias[name]]
        placed = [(box[0] + point[0], box[1] + point[1], box[2] + point[0], box[3] + point[1]) for _, box in boxes]
        return ("via", name, bounds(placed), {layer for layer, _ in boxes})

    def segment(self, layer, start, end, width, special):
        half = width / 2
        extension = lambda point: point[2] if point[2] is not None else (0 if special else half)
        (x0, y0), (x1, y1) = start[:2], end[:2]
        if y0 == y1:
            left, right = (start, end) if x0 <= x1 else (end, start)
            box = (left[0] - extension(left), y0 - half, right[0] + extension(right), y0 + half)
        elif x0 == x1:
            low, high = (start, end) if y0 <= y1 else (end, start)
            box = (x0 - half, low[1] - extension(low), x0 + half, high[1] + extension(high))
        else:
            raise ValueError(f"a diagonal wire on {layer} from {start[:2]} to {end[:2]}")
        return ("wire", layer, box, {layer})

    def path(self, tokens, index, end, special, rule, shapes):
        """Read routing points from index to the next net attribute; return the index there."""
        layer = None
        while index < end:
            token = tokens[index]
            if token == "NEW" or layer is None:
                index += token == "NEW"
                layer = tokens[index]
                index += 1
                if special:
                    width = float(tokens[index])
                    index += 1
                else:
                    width = self.width(layer, rule)
                previous = None
            elif token == "+":
                if tokens[index + 1] not in ("SHAPE", "STYLE", "MASK"):
                    break
                index += 3
            elif token == "TAPER":
                width = self.width(layer, None)
                index += 1
            elif token == "TAPERRULE":
                width = self.width(layer, tokens[index + 1])
                index += 2
            elif token in ("STYLE", "MASK"):
                index += 2
            elif token == "(":
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                if len(values) not in (2, 3) or previous is None and "*" in values[:2]:
                    raise ValueError(f"cannot read the point ( {' '.join(values)} )")
                x = previous[0] if values[0] == "*" else int(values[0])
                y = previous[1] if values[1] == "*" else int(values[1])
                point = (x, y, int(values[2]) if len(values) == 3 else None)
                if previous is not None:
                    shapes.append(self.segment(layer, previous, point, width, special))
                previous = point
                index = close + 1
            elif token == "VIRTUAL":
                previous = (int(tokens[index + 2]), int(tokens[index + 3]), None)
                index += 5
            elif token == "RECT" and previous is not None:
                dx0, dy0, dx1, dy1 = (int(value) for value in tokens[index + 2:index + 6])
                shapes.append(("patch", layer, (previous[0] + dx0, previous[1] + dy0, previous[0] + dx1, previous[1] + dy1), {layer}))
                index += 7
            elif token in self.vias and previous is not None:
                index += 1
                orient = "N"
                if index < end and tokens[index] in ORIENTS:
                    orient = tokens[index]
                    index += 1
                shapes.append(self.via(token, orient, previous))
                metals = [name for name, _ in self.vias[token] if name in self.routing and name != layer]
                if len(metals) == 1 and any(name == layer for name, _ in self.vias[token]):
                    layer = metals[0]
                    if not special:
                        width = self.width(layer, rule)
            else:
                raise ValueError(f"cannot read '{token}' in a route on {layer}")
        return index

    def net(self, tokens, special):
        """Name, connections and shapes of a NETS or SPECIALNETS statement."""
        name = tokens[1].replace("\\", "")
        end = len(tokens)
        index = 2
        connections = []
        while index < end and tokens[index] == "(":
            close = tokens.index(")", index)
            connections.append((tokens[index + 1].replace("\\", ""), tokens[index + 2].replace("\\", "")))
            index = close + 1
        rule = tokens[tokens.index("NONDEFAULTRULE") + 1] if "NONDEFAULTRULE" in tokens else None
        shapes = []
        try:
            while index < end:
                if tokens[index] != "+":
                    raise ValueError(f"cannot read '{tokens[index]}'")
                key = tokens[index + 1]
                index += 2
                if key in ("ROUTED", "FIXED", "COVER", "NOSHIELD") or (special and key == "SHIELD"):
                    index = self.path(tokens, index + (key == "SHIELD"), end, special, rule, shapes)
                elif special and key == "RECT":
                    layer = tokens[index]
                    x0, y0, x1, y1 = (int(tokens[index + offset]) for offset in (2, 3, 6, 7))
                    shapes.append(("rect", layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)), {layer}))
                    index += 9
                elif special and key == "POLYGON":
                    layer = tokens[index]
                    index += 1
                    values = []
                    while index < end and tokens[index] != "+":
                        if tokens[index] not in ("(", ")", "MASK"):
                            values.append(tokens[index])
                        index += 1
                    xs = [int(value) for value in values[0::2]]
                    ys = [int(value) if value != "*" else None for value in values[1::2]]
                    ys = [value for value in ys if value is not None]
                    shapes.append(("polygon", layer, (min(xs), min(ys), max(xs), max(ys)), {layer}))
                elif special and key == "VIA":
                    via = tokens[index]
                    index += 1
                    orient = "N"
                    if index < end and tokens[index] in ORIENTS:
                        orient = tokens[index]
                        index += 1
                    while index < end and tokens[index] == "(":
                        shapes.append(self.via(via, orient, (int(tokens[index + 1]), int(tokens[index + 2]))))
                        index += 4
                elif key == "PROPERTY":
                    while index < end and tokens[index] != "+":
                        index += 1
                elif key in NET_KEYWORDS:
                    index += NET_KEYWORDS[key]
                else:
                    raise ValueError(f"cannot read the attribute + {key}")
        except (ValueError, IndexError, KeyError) as error:
            raise ValueError(f"net {name}: {error}")
        return name, connections, shapes


def main():
    parser = argparse.ArgumentParser(description="Check that no wire, via or special wire on M1 to M5 lies over the monitor, and no cell in its halo.")
    parser.add_argument("def_file")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef-dir", required=True, help="the platform's LEF folder, for cell sizes")
    parser.add_argument("--lef", action="append", default=[], help="further LEF files, the monitor's among them")
    parser.add_argument("--opening", type=float, default=0.1, help="width in um of the M4 openings at the pin sides")
    parser.add_argument("--halo", type=float, default=2.0, help="halo in um around the monitor")
    args = parser.parse_args()

    report = Report()
    for path in [args.def_file, args.tech_lef] + args.lef:
        if not os.path.isfile(path):
            print(f"FAIL keep-out: {path} is missing")
            return 1

    # Read the views and the DEF header
    print(f"Reading {args.def_file}")
    try:
        units = def_units(args.def_file)
        routing, widths, vias = read_tech(args.tech_lef, units)
    except (OSError, ValueError) as error:
        print(f"FAIL keep-out: {error}")
        return 1
    masters, _ = read_lef(sorted(glob.glob(os.path.join(args.lef_dir, "*.lef"))) + args.lef)
    print(f"{units} units per um, {len(routing)} routing layers and {len(vias)} vias in {args.tech_lef}, {len(masters)} masters")

    # Read the vias, rules and components, then keep every net shape over the monitor
    rules = {}
    components = {}
    monitor = box = None
    over = []
    monitor_pins = {}
    counts = {"SPECIALNETS": {}, "NETS": {}}
    wiring = Wiring(set(routing), widths, vias, rules)
    try:
        for section, tokens in statements(args.def_file):
            if section == "VIAS":
                values, index = {}, 2
                shapes = []
                while index < len(tokens):
                    if tokens[index] != "+":
                        raise ValueError(f"via {tokens[1]}: cannot read '{tokens[index]}'")
                    key = tokens[index + 1]
                    index += 2
                    start = index
                    while index < len(tokens) and tokens[index] != "+":
                        index += 1
                    words = [word for word in tokens[start:index] if word not in ("(", ")")]
                    if key in ("RECT", "POLYGON"):
                        numbers = [float(number) for number in words[1:]]
                        shapes.append((words[0], (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))))
                    else:
                        values[key] = words
                vias[tokens[1]] = generated_via(values, 1.0) if "VIARULE" in values else shapes
            elif section == "NONDEFAULTRULES":
                rule = rules.setdefault(tokens[1], {})
                for index, token in enumerate(tokens):
                    if token == "LAYER" and tokens[index + 2] == "WIDTH":
                        rule[tokens[index + 1]] = int(tokens[index + 3])
            elif section == "COMPONENTS":
                name = tokens[1].replace("\\", "")
                for index, token in enumerate(tokens):
                    if token in ("PLACED", "FIXED", "COVER", "FIRM"):
                        components[name] = (tokens[2], int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5])
                        break
                if name == MONITOR:
                    monitor = components.get(name)
                    if monitor is None:
                        raise ValueError(f"{MONITOR} is not placed")
                    master = masters.get(monitor[0])
                    if not master or not master["size"]:
                        raise ValueError(f"{MONITOR} is a {monitor[0]}, which no LEF file gives")
                    width, height = (round(size * units) for size in master["size"])
                    if monitor[3] in ("E", "W", "FE", "FW"):
                        width, height = height, width
                    box = (monitor[1], monitor[2], monitor[1] + width, monitor[2] + height)
            elif section in counts:
                if box is None:
                    raise ValueError(f"{MONITOR} is not among the components ahead of {section}")
                name, connections, shapes = wiring.net(tokens, section == "SPECIALNETS")
                tally = counts[section]
                tally["nets"] = tally.get("nets", 0) + 1
                for kind, layer, shape, layers in shapes:
                    tally[kind] = tally.get(kind, 0) + 1
                    if layers & set(KEPT_OUT) and overlaps(shape, box):
                        over.append((section, name, kind, layer, shape, layers))
                for instance, pin in connections:
                    if instance == MONITOR:
                        monitor_pins[pin] = name
    except (OSError, ValueError, IndexError, KeyError, TypeError) as error:
        print(f"FAIL keep-out: cannot read {args.def_file}: {error}")
        return 1
    if box is None:
        print(f"FAIL keep-out: {MONITOR} is not in {args.def_file}")
        return 1
    for section, tally in counts.items():
        print(f"{section}: " + ", ".join(f"{count} {PLURALS.get(kind, kind)}" for kind, count in tally.items()))

    # Report the monitor's box
    um = lambda value: value / units
    show = lambda shape: " ".join(f"{um(value):.3f}" for value in shape)
    master = masters[monitor[0]]
    print(f"Monitor {MONITOR} ({monitor[0]}) at ({um(monitor[1]):.3f}, {um(monitor[2]):.3f}) {monitor[3]}, box {show(box)} um")
    report.check(master["size"] == (SIZE_UM, SIZE_UM), f"monitor abstract is {SIZE_UM:g} x {SIZE_UM:g} um", f"{monitor[0]} is {master['size'][0]:g} x {master['size'][1]:g} um")

    # Look for cells in the halo
    halo = round(args.halo * units)
    halo_box = (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)
    unknown = sorted({master_name for master_name, *_ in components.values() if master_name not in masters or not masters[master_name]["size"]})
    report.check(not unknown, "every component has a LEF size", ", ".join(unknown[:5]))
    intruders = []
    for name, (master_name, x, y, orient) in components.items():
        if name == MONITOR or master_name in unknown:
            continue
        width, height = (round(size * units) for size in masters[master_name]["size"])
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        if overlaps((x, y, x + width, y + height), halo_box):
            intruders.append(f"{name} ({master_name}, {masters[master_name]['class'] or 'no class'}) at ({um(x):.3f}, {um(y):.3f})")
    report.check(not intruders, f"no cell in the {args.halo:g} um halo ({show(halo_box)} um)",
                 f"{len(intruders)} cells: " + "; ".join(intruders[:5]) if intruders else f"{len(components) - 1} other components")

    # Sort the shapes over the box into stubs to the monitor's own pins and violations
    opening = round(args.opening * units)
    pin_boxes = {}
    for pin, rects in master["pins"].items():
        for layer, *rect in rects:
            if layer != STUB_LAYER:
                continue
            try:
                placed = placed_rect(rect, (um(monitor[1]), um(monitor[2])), monitor[3], master["size"])
            except ValueError as error:
                print(f"FAIL keep-out: {error}")
                return 1
            pin_boxes.setdefault(pin, []).append(tuple(round(value * units) for value in placed))
    stubs, violations = [], []
    for section, net, kind, layer, shape, layers in over:
        inside = (max(shape[0], box[0]), max(shape[1], box[1]), min(shape[2], box[2]), min(shape[3], box[3]))
        pins = [pin for pin, pin_net in monitor_pins.items() if pin_net == net and any(touches(shape, pin_box) for pin_box in pin_boxes.get(pin, []))]
        side = None
        if kind != "via" and layer == STUB_LAYER and pins:
            if inside[0] == box[0]:
                side, reach = "west", inside[2] - box[0]
            elif inside[2] == box[2]:
                side, reach = "east", box[2] - inside[0]
        if side:
            stubs.append((net, ", ".join(sorted(pins)), side, reach))
            if reach <= opening:
                continue
            why = f"reaches {um(reach):.3f} um, past the opening"
        elif kind == "via" or layer != STUB_LAYER:
            why = f"a {kind} on {'/'.join(sorted(layers))}"
        else:
            why = "an M4 shape that ends on no pin of its own net at a side"
        violations.append(f"{section} {net} {kind} {layer} {show(shape)} um: {why}")

    if stubs:
        print(f"Stubs into the {args.opening:.3f} um openings")
        print(f"  {'net':<26} {'pin':<16} {'side':<6} {'reach_um':>9}")
        for net, pins, side, reach in sorted(stubs, key=lambda stub: (stub[2], stub[1])):
            print(f"  {net:<26} {pins:<16} {side:<6} {um(reach):>9.3f}" + ("" if reach <= opening else "  past the opening"))
        largest = max(stubs, key=lambda stub: stub[3])
        print(f"Largest reach {um(largest[3]):.3f} um ({largest[0]}, {largest[2]} side), opening {args.opening:.3f} um")
    else:
        print("No stubs into the openings")
    connected = sorted(pin for pin in monitor_pins if pin in pin_boxes)
    bare = [pin for pin in connected if not any(pin in stub[1].split(", ") for stub in stubs)]
    print(f"Monitor pins on nets: {len(connected)}, reached by a stub: {len(connected) - len(bare)}" + (f" (not: {', '.join(bare[:8])})" if bare else ""))
    for violation in violations[:30]:
        print(f"  {violation}")
    if len(violations) > 30:
        print(f"  ... and {len(violations) - 30} more")
    report.check(not violations, f"nothing on {KEPT_OUT[0]} to {KEPT_OUT[-1]} over the monitor but M4 stubs to its own pins",
                 f"{len(violations)} shapes over the box" if violations else f"{len(stubs)} stubs")

    if report.failures:
        print(f"FAIL keep-out: {report.failures} checks failed")
        return 1
    print(f"PASS keep-out: monitor box clear on {KEPT_OUT[0]} to {KEPT_OUT[-1]}, halo clear")
    return 0


if __name__ == "__main__":
    sys.exit(main())
