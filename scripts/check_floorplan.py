#!/usr/bin/env python3
"""Floorplan and scan check"""

import argparse
import glob
import math
import os
import re
import sys

from check_spares import COLUMN_PITCH, FUNCTIONS, GRID_COLUMNS, GRID_ROWS, REACH, ROW_PITCH, SPARE

MONITOR = "u_sensor"
PLACEMENT_UNIT = "u_placement."
STATIONS = ("u_tx_station_west.", "u_tx_station_east.")
SCAN_CHAINS = 8
STATION_FLOPS = 1088
UTILIZATION_TARGET = 48.0
UTILIZATION_TOLERANCE = 1.5
ASPECT_TOLERANCE = 0.02

# Pin rules by interface: port pattern, edge, where along the edge
INTERFACES = [
    ("receive", r"rx_", "north", "centre"),
    ("core clock", r"clk$", "north", "centre"),
    ("receive-post", r"post_", "north", "east wing"),
    ("placement", r"wr_", "south", "centre"),
    ("completion", r"cpl_", "east", "any"),
    ("feedthrough out", r"ft_out", "east", "any"),
    ("feedthrough in", r"ft_in", "west", "any"),
    ("AHB", r"(hsel|haddr|htrans|hwrite|hsize|hwdata|hready|hreadyout|hrdata|hresp)", "west", "any"),
    ("clocks and resets", r"(hclk|hresetn|rst_n|sensor_clk|sensor_rst_n)$", "west", "any"),
    ("test", r"(test_mode|scan_en|scan_in|scan_out)", "west", "any"),
]
EDGE_LAYERS = {"north": {"M5", "M7"}, "south": {"M5", "M7"}, "west": {"M4", "M6"}, "east": {"M4", "M6"}}
DEF_ORIENT = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX", "E": "R270", "W": "R90", "FE": "MX90", "FW": "MY90"}


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, ok, what, detail=""):
        print(f"{'PASS' if ok else 'FAIL'} {what}" + (f": {detail}" if detail else ""))
        if not ok:
            self.failures += 1


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif macro and words[:1] == ["SIZE"]:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[:1] == ["CLASS"]:
                sizes.setdefault(("class", macro), words[1])
                if words[2:3] == ["SPACER"]:
                    sizes[("spacer", macro)] = True
    return sizes


def section(text, name):
    match = re.search(rf"^{name}\b.*?^END {name}", text, re.S | re.M)
    return match.group(0) if match else ""


def read_def(path):
    text = open(path).read()
    design = {}
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    design["die"] = die
    components = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+)((?:\s+\+[^;]*?)*);", section(text, "COMPONENTS"), re.M):
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", rest)
        if place:
            status, x, y, orient = place.groups()
            components[name.replace("\\", "")] = (master, status, int(x) / units, int(y) / units, orient)
        else:
            components[name.replace("\\", "")] = (master, "UNPLACED", 0.0, 0.0, "N")
    design["components"] = components
    pins = {}
    for block in section(text, "PINS").split("\n    - ")[1:]:
        name = block.split()[0].replace("\\", "")
        if "+ USE POWER" in block or "+ USE GROUND" in block:
            continue
        layer = re.search(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", block)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", block)
        if not layer or not place:
            pins[name] = None
            continue
        pins[name] = (layer.group(1), int(place.group(1)) / units, int(place.group(2)) / units)
    design["pins"] = pins
    blockages = []
    for match in re.finditer(r"- (LAYER (\w+)|PLACEMENT)([^;]*?)RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", section(text, "BLOCKAGES")):
        # A partial or soft placement blockage only thins the placement, so it keeps no cell out
        layer = match.group(2) or ("partial placement" if re.search(r"\+ (PARTIAL|SOFT)", match.group(3)) else "placement")
        blockages.append((layer, *[int(v) / units for v in match.groups()[3:]]))
    design["blockages"] = blockages
    shapes = []
    for match in re.finditer(r"(?:ROUTED|NEW) (M\d) (\d+) (?:\+ SHAPE \w+ )?\( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", section(text, "SPECIALNETS")):
        layer, width, x0, y0, x1, y1 = match.groups()
        x0, y0, width = int(x0), int(y0), int(width)
        x1 = x0 if x1 == "*" else int(x1)
        y1 = y0 if y1 == "*" else int(y1)
        half = width / 2
        if x0 == x1:
            box = (x0 - half, min(y0, y1), x0 + half, max(y0, y1))
        else:
            box = (min(x0, x1), y0 - half, max(x0, x1), y0 + half)
        shapes.append((layer, *[v / units for v in box]))
    design["supply_shapes"] = shapes
    design["signal_layers"] = set(re.findall(r"(?:ROUTED|NEW) (M\d+) ", section(text, "NETS")))
    nets = {}
    for block in section(text, "NETS").split("\n    - ")[1:]:
        name = block.split()[0].replace("\\", "")
        connections = block.split(" + ")[0].split(";")[0]
        nets[name] = [(inst.replace("\\", ""), pin.replace("\\", "")) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", connections)]
    design["nets"] = nets
    return design


def read_chains(path, components):
    chains = {}
    with open(path) as table:
        header = table.readline().split()
        if header != ["chain", "position", "instance"]:
            raise SystemExit(f"{path}: the header must be chain, position, instance")
        for line in table:
            row = dict(zip(header, line.rstrip("\n").split("\t")))
            row["cell"] = components.get(row["instance"], ("missing",))[0]
            chains.setdefault(int(row["chain"]), []).append(row)
    for rows in chains.values():
        rows.sort(key=lambda row: int(row["position"]))
    return chains


def check_chains(report, design, chains):
    components = design["components"]
    net_of = {}
    for net, connections in design["nets"].items():
        for connection in connections:
            net_of[connection] = net

    # The cell that drives a net, seen through buffers, as (instance, pin) or ("PIN", port)
    drivers = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            master = components.get(inst, ("",))[0]
            if inst == "PIN" or (pin in ("QN", "Q", "Y", "GCLK") and master):
                drivers[net] = (inst, pin)
                if inst != "PIN":
                    break

    def source(inst, pin):
        net = net_of.get((inst, pin))
        for _ in range(64):
            driver = drivers.get(net)
            if driver is None:
                return None
            inst, pin = driver
            if inst != "PIN" and re.match(r"(BUF|HB)", components[inst][0]) and pin == "Y":
                net = net_of.get((inst, "A"))
                continue
            if inst != "PIN" and components[inst][0].startswith("ICG") and pin == "GCLK":
                net = net_of.get((inst, "CLK"))
                continue
            return driver
        return None

    # Each member's clock, traced from its clock pin through the tree's buffers to a port
    for rows in chains.values():
        for row in rows:
            clock = source(row["instance"], "CLK")
            row["clock"] = clock[1] if clock and clock[0] == "PIN" else str(clock)

    report.check(sorted(chains) == list(range(SCAN_CHAINS)), f"{SCAN_CHAINS} scan chains", str(sorted(chains)))
    missing = [row["instance"] for rows in chains.values() for row in rows if row["cell"] == "missing"]
    report.check(not missing, "every chain member is in the DEF", ", ".join(missing[:3]))
    flops = {name for name, c in components.items() if c[0].startswith("SDF")}
    listed = [row["instance"] for rows in chains.values() for row in rows if row["cell"].startswith("SDF")]
    report.check(len(listed) == len(set(listed)) and set(listed) == flops, "every scan flop is in exactly one chain",
                 f"{len(set(listed))} listed, {len(flops)} in the DEF, {len(listed) - len(set(listed))} repeated")
    first = [row["instance"] for row in chains.get(0, []) if row["cell"].startswith("SDF")]
    report.check(len(first) == STATION_FLOPS and all(name.startswith(STATIONS) for name in first),
                 "chain 0 holds the two transmit stations alone", f"{len(first)} flops")
    others = [sum(row["cell"].startswith("SDF") for row in chains[k]) for k in chains if k != 0]
    report.check(others and max(others) - min(others) <= 1, "chains 1 to 7 are balanced", f"{min(others or [0])} to {max(others or [0])} flops")

    crossings = []
    ends = []
    links = []
    for chain, rows in sorted(chains.items()):
        last_flop = None
        for row in rows:
            if row["cell"].startswith("SDF"):
                if last_flop and last_flop["clock"] != row["clock"] and previous["cell"].startswith("SDF"):
                    crossings.append(f"chain {chain} at {row['instance']}")
                last_flop = row
            previous = row
        if rows and re.search(r"\.capture", rows[-1]["instance"]):
            ends.append(f"chain {chain} ends on {rows[-1]['instance']}")

        # Each member's scan input comes from the member before, the first from its port
        for index, row in enumerate(rows):
            pin = "SI" if row["cell"].startswith("SDF") else "D"
            want = ("PIN", f"scan_in[{chain}]") if index == 0 else \
                (rows[index - 1]["instance"], "QN" if rows[index - 1]["cell"].startswith("SDF") else "Q")
            if source(row["instance"], pin) != want:
                links.append(f"{row['instance']}/{pin} from {source(row['instance'], pin)}")
        port_net = net_of.get(("PIN", f"scan_out[{chain}]"))
        driver = drivers.get(port_net)
        last = source(*driver) if driver and driver[0] != "PIN" else driver
        if rows and last != (rows[-1]["instance"], "QN"):
            links.append(f"scan_out[{chain}] from {last}")
    report.check(not crossings, "every change of clock passes a lockup latch", "; ".join(crossings[:3]))
    report.check(not ends, "no chain ends on a synchronizer's first stage", "; ".join(ends[:3]))
    report.check(not links, "the chains are wired in the DEF as listed", f"{len(links)} links differ: " + "; ".join(links[:3]))


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def covers(outer, inner, slack=0.0):
    return outer[0] <= inner[0] + slack and outer[1] <= inner[1] + slack and outer[2] >= inner[2] - slack and outer[3] >= inner[3] - slack


def main():
    parser = argparse.ArgumentParser(description="Hold a placed DEF and the flow settings to the floorplan and scan targets.")
    parser.add_argument("def_file")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef-dir", required=True, help="the platform's LEF folder")
    parser.add_argument("--lef", action="append", default=[], help="further LEF files")
    parser.add_argument("--chains", help="the chain order (scan_chains.tsv), to be held to the DEF")
    parser.add_argument("--scan-only", action="store_true", help="check the scan targets alone, on a DEF after repair")
    parser.add_argument("--final", action="store_true", help="a routed DEF: utilization is reported, since 48%% is the starting figure")
    args = parser.parse_args()

    report = Report()
    settings = read_settings(args.settings)
    sizes = read_lef_sizes(sorted(glob.glob(os.path.join(args.lef_dir, "*.lef"))) + args.lef)
    design = read_def(args.def_file)
    x0, y0, x1, y1 = design["die"]
    width, height = x1 - x0, y1 - y0
    components = design["components"]
    print(f"Checking {args.def_file}: {width:.2f} x {height:.2f} um, {len(components)} components")
    if args.scan_only:
        check_scan(report, design, args)
        return finish(report)

    # Settings hold the targets
    outline = (float(settings.get("core_width", 0)), float(settings.get("core_height", 0)))
    report.check(outline == (round(GRID_COLUMNS * COLUMN_PITCH, 3), round(GRID_ROWS * ROW_PITCH, 3)), "flow outline setting is release 1.1's, "
                 f"{GRID_COLUMNS * COLUMN_PITCH:.3f} x {GRID_ROWS * ROW_PITCH:.3f} um", f"{outline[0]:.3f} x {outline[1]:.3f}")
    report.check(float(settings.get("target_utilization", 0)) == UTILIZATION_TARGET
                 and float(settings.get("utilization_tolerance", 99)) <= UTILIZATION_TOLERANCE,
                 f"flow utilization setting is {UTILIZATION_TARGET:.0f}% within {UTILIZATION_TOLERANCE} points",
                 f"{settings.get('target_utilization')}, {settings.get('utilization_tolerance')}")
    spare_grid = (settings.get("spare_columns"), settings.get("spare_rows"), settings.get("spare_reach"))
    report.check(spare_grid[:2] == (str(GRID_COLUMNS), str(GRID_ROWS)) and float(spare_grid[2] or 0) == REACH,
                 f"flow spare settings are a grid of {GRID_COLUMNS} x {GRID_ROWS} groups with {REACH:g} um reach", " ".join(map(str, spare_grid)))
    report.check(float(settings.get("monitor_halo", 0)) >= 2.0, "flow monitor halo setting is 2 um", settings.get("monitor_halo"))
    report.check(float(settings.get("monitor_reach", 99)) <= 30.0, "flow monitor reach setting is 30 um", settings.get("monitor_reach"))
    layers = re.match(r"M(\d+)-M(\d+)", settings.get("signal_layers", ""))
    report.check(bool(layers) and int(layers.group(1)) >= 1 and int(layers.group(2)) <= 7, "flow signal layers lie within M1 to M7", settings.get("signal_layers"))

    # Outline
    aspect = width / height
    report.check(width > height and abs(aspect - 2.5) <= 2.5 * ASPECT_TOLERANCE, "outline is 5:2, wide east-west", f"{aspect:.3f}")
    report.check((x0, y0) == (0, 0) and (round(width, 3), round(height, 3)) == (round(outline[0], 3), round(outline[1], 3)),
                 "the die is the outline setting", f"{width:.3f} x {height:.3f} um")

    # Utilization of cells, taps and macros over the core; fill and decap cells do not count
    missing = sorted({c[0] for c in components.values() if c[0] not in sizes})
    report.check(not missing, "every master has a LEF size", ", ".join(missing[:5]))
    area = sum(sizes[c[0]][0] * sizes[c[0]][1] for c in components.values() if c[0] in sizes and ("spacer", c[0]) not in sizes)
    utilization = area / (width * height)
    if args.final:
        report.check(utilization < 1.0, "utilization of the routed layout, reported", f"{100 * utilization:.1f}%")
    else:
        report.check(abs(100 * utilization - UTILIZATION_TARGET) <= UTILIZATION_TOLERANCE,
                     f"utilization within {UTILIZATION_TOLERANCE} points of the {UTILIZATION_TARGET:.0f}% start", f"{100 * utilization:.2f}%")

    # Macros upright
    macros = {n: c for n, c in components.items() if sizes.get(("class", c[0])) == "BLOCK"}
    wrong = [f"{n} {DEF_ORIENT.get(c[4], c[4])}" for n, c in macros.items() if c[4] not in ("N", "FN")]
    report.check(len(macros) == 21 and not wrong, "20 SRAMs and the monitor stand in R0 or MY", "; ".join(wrong[:5]) or f"{len(macros)} blocks")
    unfixed = [n for n, c in macros.items() if c[1] not in ("FIXED", "FIRM", "COVER")]
    report.check(not unfixed, "macros are fixed", ", ".join(unfixed[:5]))

    # Monitor keep-out
    if MONITOR not in components:
        report.check(False, "monitor is placed", MONITOR)
        return finish(report)
    master, _, mx, my, _ = components[MONITOR]
    mw, mh = sizes[master]
    box = (mx, my, mx + mw, my + mh)
    halo = float(settings.get("monitor_halo", 2.0))
    halo_box = (mx - halo, my - halo, mx + mw + halo, my + mh + halo)
    report.check(x0 <= halo_box[0] and y0 <= halo_box[1] and halo_box[2] <= x1 and halo_box[3] <= y1, "monitor and halo lie inside the core")
    report.check(any(b[0] == "placement" and covers(b[1:], halo_box) for b in design["blockages"]), "placement blockage covers the monitor halo")
    intruders = []
    for name, (cell, _, cx, cy, _) in components.items():
        if name == MONITOR or cell not in sizes:
            continue
        cw, ch = sizes[cell]
        if overlaps((cx, cy, cx + cw, cy + ch), halo_box):
            intruders.append(name)
    report.check(not intruders, "no cell lies in the monitor halo", ", ".join(intruders[:5]))
    for layer in ("M1", "M2", "M3", "M4", "M5"):
        blocked = any(b[0] == layer and covers(b[1:], box, 0.11) for b in design["blockages"])
        report.check(blocked, f"routing blockage on {layer} covers the monitor")
    wires = [s for s in design["supply_shapes"] if s[0] in ("M1", "M2", "M3", "M4", "M5") and overlaps(s[1:], box)]
    report.check(not wires, "no supply wire on M1 to M5 over the monitor", f"{len(wires)} shapes")

    # Monitor near the placement unit's cell centroid
    cells = [(c[2] + sizes[c[0]][0] / 2, c[3] + sizes[c[0]][1] / 2) for n, c in components.items()
             if n.startswith(PLACEMENT_UNIT) and c[0] in sizes and sizes.get(("class", c[0])) != "BLOCK"]
    if cells:
        cx = sum(p[0] for p in cells) / len(cells)
        cy = sum(p[1] for p in cells) / len(cells)
        distance = math.hypot(mx + mw / 2 - cx, my + mh / 2 - cy)
        reach = float(settings.get("monitor_reach", 30.0))
        report.check(distance <= reach, f"monitor within {reach:.0f} um of the placement unit's cell centroid",
                     f"{distance:.1f} um from ({cx:.1f}, {cy:.1f}), {len(cells)} cells")
    else:
        report.check(False, "placement unit has cells", PLACEMENT_UNIT)

    check_spare_groups(report, design, sizes, settings, macros)

    # Centre column and band from the macros
    south_row = [c for c in macros.values() if c[3] == y0]
    west = [c[2] + sizes[c[0]][0] for c in south_row if c[2] + sizes[c[0]][0] < width / 2]
    east = [c[2] for c in south_row if c[2] > width / 2]
    south = [c[3] + sizes[c[0]][1] for c in south_row]
    north = [c[3] for c in macros.values() if abs(c[3] + sizes[c[0]][1] - y1) < 1e-3]
    centre = (max(west), min(east))
    band = (max(south), min(north))
    print(f"Centre column {centre[0]:.2f} to {centre[1]:.2f} um, band {band[0]:.2f} to {band[1]:.2f} um")

    # Pin sides and layers by interface
    pins = design["pins"]
    unplaced = [n for n, p in pins.items() if p is None]
    report.check(not unplaced, "every signal pin is placed", ", ".join(unplaced[:5]))
    for label, pattern, edge, stretch in INTERFACES:
        names = [n for n in pins if re.match(pattern, n) and pins[n]]
        bad = []
        for name in names:
            layer, px, py = pins[name]
            on_edge = {"north": abs(py - y1) < 1.0, "south": abs(py - y0) < 1.0, "west": abs(px - x0) < 1.0, "east": abs(px - x1) < 1.0}[edge]
            layer_ok = layer in EDGE_LAYERS[edge] and (layer != "M4" or band[0] <= py <= band[1])
            along = {"centre": centre[0] <= px <= centre[1], "east wing": px >= centre[1], "any": True}[stretch]
            if not (on_edge and layer_ok and along):
                bad.append(f"{name} {layer} ({px:.1f}, {py:.1f})")
        where = f"{edge} edge" + ("" if stretch == "any" else f", over the {stretch}")
        report.check(names and not bad, f"{label} pins on the {where}, on {'/'.join(sorted(EDGE_LAYERS[edge]))}",
                     "; ".join(bad[:3]) or f"{len(names)} pins")
    high = [n for n, p in pins.items() if p and int(p[0][1:]) > 7]
    report.check(not high, "signal pins lie on M7 or below", ", ".join(high[:5]))
    high = sorted(l for l in design["signal_layers"] if int(l[1:]) > 7)
    report.check(not high, "signal wires lie on M7 or below", ", ".join(high))

    check_scan(report, design, args)
    return finish(report)


def check_spare_groups(report, design, sizes, settings, macros):
    """The spare groups as the spare stage leaves them: every cell present, fixed and clear of
    macros, halos, keep-outs, taps and other cells."""
    components = design["components"]
    groups, strangers = {}, []
    for name, (master, *_) in components.items():
        match = SPARE.match(name)
        if not match:
            continue
        group, function = match.groups()
        if int(group[1:3]) >= GRID_COLUMNS or int(group[4:]) >= GRID_ROWS or function not in FUNCTIONS:
            strangers.append(name)
        else:
            groups.setdefault(group, {})[function] = name
    complete = [group for group, cells in groups.items() if set(cells) == set(FUNCTIONS)]
    report.check(len(groups) == GRID_COLUMNS * GRID_ROWS and len(complete) == len(groups) and not strangers,
                 f"{GRID_COLUMNS * GRID_ROWS} spare groups of {len(FUNCTIONS)} cells each",
                 f"{len(groups)} groups, {len(complete)} complete" + (f", unknown {', '.join(strangers[:3])}" if strangers else ""))
    cells = [name for group in groups.values() for name in group.values()]
    wrong = [f"{name} {components[name][0]}" for group in groups.values() for function, name in group.items()
             if components[name][0] != FUNCTIONS[function]]
    report.check(not wrong, "every spare cell has its master", "; ".join(wrong[:3]) or f"{len(cells)} cells")
    loose = [f"{name} {components[name][1]}" for name in cells if components[name][1] != "FIXED"]
    report.check(cells and not loose, "every spare cell is FIXED", "; ".join(loose[:3]))

    # Keep-outs: each macro with its row halo, the monitor with its own, and the placement blockages
    halo_x, halo_y = float(settings.get("macro_row_halo_x", 0)), float(settings.get("macro_row_halo_y", 0))
    monitor_halo = float(settings.get("monitor_halo", 2.0))
    kept_out = []
    for name, (master, _, x, y, _) in macros.items():
        w, h = sizes[master]
        margin = (monitor_halo, monitor_halo) if name == MONITOR else (halo_x, halo_y)
        kept_out.append((f"{name} or its halo", (x - margin[0], y - margin[1], x + w + margin[0], y + h + margin[1])))
    kept_out += [("a placement blockage", tuple(b[1:])) for b in design["blockages"] if b[0] == "placement"]

    # Other cells by row, taps among them
    tap_master = settings.get("tap_master", "TAPCELL_ASAP7_75t_R")
    by_row = {}
    for name, (master, _, x, y, _) in components.items():
        if name not in macros and master in sizes:
            by_row.setdefault(round(y, 3), []).append((x, x + sizes[master][0], name, master))
    clashes = []
    for name in cells:
        master, _, x, y, _ = components[name]
        if master not in sizes:
            continue
        # Shrink the cell by a nanometre, so that abutting cells do not count as overlapping
        box = (x + 1e-3, y + 1e-3, x + sizes[master][0] - 1e-3, y + sizes[master][1] - 1e-3)
        clashes += [f"{name} in {what}" for what, other in kept_out if overlaps(box, other)]
        for other_x0, other_x1, other, other_master in by_row.get(round(y, 3), []):
            if other != name and other_x0 < box[2] and box[0] < other_x1:
                clashes.append(f"{name} on {'the tap' if other_master == tap_master else 'the cell'} {other}")
    report.check(cells and not clashes, "no spare cell overlaps a macro, a halo, a keep-out, a tap or another cell",
                 "; ".join(clashes[:3]) + (f" and {len(clashes) - 3} more" if len(clashes) > 3 else ""))


def check_scan(report, design, args):
    components = design["components"]
    plain = [n for n, c in components.items() if re.match(r"DFF(HQN|LQN|HQ|LQ|ASRHQN)", c[0])]
    report.check(not plain, "every flop is a scan flop", ", ".join(plain[:5]))
    station_flops = [n for n, c in components.items() if n.startswith(STATIONS) and c[0].startswith("SDF")]
    report.check(len(station_flops) == STATION_FLOPS, "the two transmit stations hold 1,088 flops", str(len(station_flops)))
    if args.chains:
        check_chains(report, design, read_chains(args.chains, components))
    else:
        print("NOTE scan chains are not checked without --chains")


def finish(report):
    print(f"{report.failures} checks failed" if report.failures else "Floorplan check passed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
