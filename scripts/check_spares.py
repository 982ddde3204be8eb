#!/usr/bin/env python3
"""Spare cell check"""

import argparse
import glob
import os
import re
import sys
from collections import Counter

# Keep numpy's thread pool to one thread, since the sums here are integer and use no BLAS
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
import numpy

from scan_chains import read_chains

# Grid of spare groups over the die, one group in the middle of each grid cell
GRID_COLUMNS = 12
GRID_ROWS = 6
COLUMN_PITCH = 32.976
ROW_PITCH = 26.64
REACH = 30.0
GROUP_WIDTH_LIMIT = 3.5

# A group whose grid point falls on a macro, a halo or a keep-out moves to the nearest free
# sites. The widest obstacle is two abutting 256x128 SRAMs with their 0.5 um halos, 34.44 um,
# so a grid point lies at most 17.22 um from its edge and the group's middle 1.51 um further.
# The bound stays below the row pitch of 26.64 um, so that a group standing at a neighbour's
# grid point fails.
SHIFT_LIMIT = 20.0

# Cells of one group by function
FUNCTIONS = {
    "inv_a": "INVx2_ASAP7_75t_R",
    "inv_b": "INVx2_ASAP7_75t_R",
    "buf": "BUFx2_ASAP7_75t_R",
    "nand2_a": "NAND2x2_ASAP7_75t_R",
    "nand2_b": "NAND2x2_ASAP7_75t_R",
    "nor2_a": "NOR2x2_ASAP7_75t_R",
    "nor2_b": "NOR2x2_ASAP7_75t_R",
    "aoi22": "AOI22x1_ASAP7_75t_R",
    "oai22": "OAI22x1_ASAP7_75t_R",
    "xor2": "XOR2x2_ASAP7_75t_R",
    "flop": "SDFHx1_ASAP7_75t_R",
    "tielo": "TIELOx1_ASAP7_75t_R",
}
FLOP = "flop"
TIE = "tielo"
SPARE = re.compile(r"^spare_(c\d\dr\d)_(\w+)$")

# The revision field of the ID register, one tie cell a bit
REVISION = re.compile(r"^u_ahb\..*g_revision\[(\d+)\].*\.u_cell$")
REVISION_VALUE = 0x02
REVISION_BITS = 8
REVISION_MASTERS = {0: ("TIELOx1_ASAP7_75t_R", "L"), 1: ("TIEHIx1_ASAP7_75t_R", "H")}
REVISION_UNIT = "u_ahb."

CLOCK_PORT = "clk"
SCAN_ENABLE_PORT = "scan_en"

SKIPPED_SECTIONS = {"VIAS", "NONDEFAULTRULES", "REGIONS", "SPECIALNETS", "GROUPS", "FILLS", "PROPERTYDEFINITIONS",
                    "STYLES", "SCANCHAINS", "SLOTS", "PINPROPERTIES", "EXTENSION"}
SINGLE_LINES = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "HISTORY", "TRACKS", "GCELLGRID",
                "COMPONENTMASKSHIFT"}
PLACEMENTS = {"PLACED", "FIXED", "COVER", "FIRM"}
COMPONENT_KEYWORDS = {"SOURCE": 1, "WEIGHT": 1, "REGION": 1, "EEQMASTER": 1, "GENERATE": 2, "ROUTEHALO": 3}
NET_ROUTING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
NET_KEYWORDS = {"USE": 1, "SOURCE": 1, "WEIGHT": 1, "NONDEFAULTRULE": 1, "ORIGINAL": 1, "PATTERN": 1, "ESTCAP": 1,
                "VOLTAGE": 1, "FIXEDBUMP": 0, "FREQUENCY": 1, "XTALK": 1, "SHIELDNET": 1}


class Report:
    def __init__(self):
        self.checks = 0
        self.failures = 0

    def check(self, ok, what, detail=""):
        print(f"{'PASS' if ok else 'FAIL'} {what}" + (f": {detail}" if detail else ""), flush=True)
        self.checks += 1
        self.failures += not ok


def plain(name):
    return name.replace("\\", "")


def kind(master):
    if master.startswith(("SDF", "DFF")):
        return "flop"
    if master.startswith(("DLL", "DHL")):
        return "latch"
    if master.startswith(("BUF", "HB")):
        return "buffer"
    if master.startswith(("INV", "CKINV")):
        return "inverter"
    if master.startswith("ICG"):
        return "clock gate"
    return "logic"


def read_lef(paths):
    """Sites, and the class, size and signal pins with their direction of every macro."""
    sites, masters = {}, {}
    for path in paths:
        site = macro = pin = None
        for line in open(path):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "SITE" and macro is None and len(words) == 2:
                site = words[1]
            elif site and words[0] == "SIZE":
                sites[site] = (float(words[1]), float(words[3]))
            elif site and words[0] == "END" and words[1:2] == [site]:
                site = None
            elif words[0] == "MACRO":
                macro, pin = words[1], None
                masters[macro] = {"class": "", "size": None, "pins": {}}
            elif macro and pin is None and words[0] == "CLASS":
                masters[macro]["class"] = " ".join(words[1:])
            elif macro and pin is None and words[0] == "SIZE":
                masters[macro]["size"] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "PIN":
                pin = words[1]
                masters[macro]["pins"][pin] = {"direction": "INPUT", "use": "SIGNAL"}
            elif macro and pin and words[0] in ("DIRECTION", "USE"):
                masters[macro]["pins"][pin][words[0].lower()] = words[1]
            elif macro and pin and words[0] == "END" and words[1:2] == [pin]:
                pin = None
            elif macro and words[0] == "END" and words[1:2] == [macro]:
                macro = None
    return sites, masters


class Def:
    """The parts of a DEF that the check needs: die, rows, components, pins, placement
    blockages and the pins on each net. A statement that the reader does not know stops it."""

    def __init__(self, path):
        self.path = path
        self.units = None
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.blockages = []
        self.nets = {}
        self.net_use = {}
        self.sections = set()
        with open(path) as stream:
            self.lines = enumerate(stream, 1)
            self.read()
        missing = [name for name in ("UNITS", "DIEAREA", "ROW", "COMPONENTS", "PINS", "NETS") if name not in self.sections]
        if missing:
            raise ValueError(f"{path} has no {', '.join(missing)}")

    def fail(self, number, text):
        raise ValueError(f"{self.path}:{number}: {text}")

    def read(self):
        for number, line in self.lines:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            key = words[0]
            if key == "END" and words[1:2] == ["DESIGN"]:
                self.sections.add("END DESIGN")
                return
            if key == "UNITS":
                self.units = int(words[3])
            elif key == "DIEAREA":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                if len(numbers) != 4:
                    self.fail(number, "the die is not one rectangle")
                self.die = tuple(numbers)
            elif key == "ROW":
                self.read_row(number, words)
            elif key in SINGLE_LINES:
                pass
            elif key == "COMPONENTS":
                self.read_section(key, int(words[1]), self.component)
            elif key == "PINS":
                self.read_section(key, int(words[1]), self.pin)
            elif key == "BLOCKAGES":
                self.read_section(key, int(words[1]), self.blockage)
            elif key == "NETS":
                self.read_nets(int(words[1]))
            elif key in SKIPPED_SECTIONS:
                self.skip(key)
            else:
                self.fail(number, f"cannot read '{line.strip()[:60]}'")
            self.sections.add(key)
        raise ValueError(f"{self.path} ends without END DESIGN")

    def read_row(self, number, words):
        match = re.fullmatch(r"ROW (\S+) (\S+) (-?\d+) (-?\d+) (\w+)(?: DO (\d+) BY (\d+)(?: STEP (\d+) (\d+))?)? ;",
                             " ".join(words))
        if not match:
            self.fail(number, "cannot read the row")
        _, site, x, y, orient, columns, rows, step_x, step_y = match.groups()
        self.rows.append({"site": site, "x": int(x), "y": int(y), "columns": int(columns or 1), "rows": int(rows or 1),
                          "step_x": int(step_x or 0), "step_y": int(step_y or 0)})

    def skip(self, key):
        for _, line in self.lines:
            if line.split()[:2] == ["END", key]:
                return
        raise ValueError(f"{self.path} ends inside {key}")

    def statements(self, key):
        """Each statement of a section as (first line number, words)."""
        words, start = [], None
        for number, line in self.lines:
            parts = line.split()
            if not parts:
                continue
            if not words and parts[:2] == ["END", key]:
                return
            if not words:
                if parts[0] != "-":
                    self.fail(number, f"'{parts[0]}' where a statement of {key} must begin")
                start = number
            words += parts
            if words[-1].endswith(";"):
                if words[-1] != ";":
                    words[-1:] = [words[-1][:-1], ";"]
                yield start, words
                words = []
        raise ValueError(f"{self.path} ends inside {key}")

    def read_section(self, key, declared, handle):
        count = 0
        for number, words in self.statements(key):
            handle(number, words)
            count += 1
        if count != declared:
            raise ValueError(f"{self.path}: {key} declares {declared} and holds {count}")

    def component(self, number, words):
        name, master = plain(words[1]), words[2]
        entry = {"master": master, "status": "UNPLACED", "x": 0, "y": 0, "orient": "N"}
        index = 3
        while words[index] != ";":
            if words[index] != "+":
                self.fail(number, f"component {name}: '{words[index]}' where '+' must stand")
            keyword = words[index + 1]
            if keyword in PLACEMENTS:
                if words[index + 2] != "(" or words[index + 5] != ")":
                    self.fail(number, f"component {name}: cannot read its place")
                entry.update(status=keyword, x=int(words[index + 3]), y=int(words[index + 4]), orient=words[index + 6])
                index += 7
            elif keyword == "UNPLACED":
                index += 2
            elif keyword in COMPONENT_KEYWORDS:
                index += 2 + COMPONENT_KEYWORDS[keyword]
            elif keyword == "HALO":
                index += 7 if words[index + 2] == "SOFT" else 6
            else:
                self.fail(number, f"component {name}: cannot read '+ {keyword}'")
        if name in self.components:
            self.fail(number, f"component {name} appears twice")
        self.components[name] = entry

    def pin(self, number, words):
        name = plain(words[1])
        entry = {"net": name, "direction": None}
        for index, word in enumerate(words[:-1]):
            if words[index - 1] == "+" and word == "NET":
                entry["net"] = plain(words[index + 1])
            elif words[index - 1] == "+" and word == "DIRECTION":
                entry["direction"] = words[index + 1]
        self.pins[name] = entry

    def blockage(self, number, words):
        if words[1] not in ("PLACEMENT", "LAYER"):
            self.fail(number, f"cannot read the blockage '{' '.join(words[:4])}'")
        if "POLYGON" in words:
            self.fail(number, "a blockage polygon, which this check does not read")
        soft = "SOFT" in words or "PARTIAL" in words
        rects = re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", " ".join(words))
        if not rects:
            self.fail(number, "a blockage without a rectangle")
        if words[1] == "PLACEMENT" and not soft:
            self.blockages += [tuple(sorted_box(*map(int, rect))) for rect in rects]

    def read_nets(self, declared):
        count = 0
        name = None
        state = None
        for number, line in self.lines:
            text = line.strip()
            if not text:
                continue
            # Routing is skipped line by line, so that a routed DEF reads quickly
            if state == "routing" and not text.startswith("+"):
                if not text.startswith("NEW "):
                    self.fail(number, f"net {name}: a line of routing that does not begin with NEW")
                if text.endswith(";"):
                    state = None
                continue
            if state is None and text.split()[:2] == ["END", "NETS"]:
                if count != declared:
                    raise ValueError(f"{self.path}: NETS declares {declared} and holds {count}")
                return
            words = text.split()
            if words[-1].endswith(";") and words[-1] != ";":
                words[-1:] = [words[-1][:-1], ";"]
            index = 0
            while index < len(words):
                word = words[index]
                if state is None:
                    if word != "-" or index + 1 >= len(words):
                        self.fail(number, f"'{word}' where a net must begin")
                    name = plain(words[index + 1])
                    if name in self.nets:
                        self.fail(number, f"net {name} appears twice")
                    self.nets[name] = []
                    count += 1
                    state = "pins"
                    index += 2
                elif word == ";":
                    state = None
                    index += 1
                elif state == "pins" and word == "(":
                    if index + 3 >= len(words) or words[index + 3] != ")":
                        self.fail(number, f"net {name}: a connection of other than two words")
                    self.nets[name].append((plain(words[index + 1]), plain(words[index + 2])))
                    index += 4
                elif word == "+":
                    keyword = words[index + 1] if index + 1 < len(words) else ""
                    if keyword in NET_ROUTING:
                        state = "routing"
                        index = len(words)
                        if text.endswith(";"):
                            state = None
                    elif keyword in NET_KEYWORDS:
                        if keyword == "USE":
                            self.net_use[name] = words[index + 2]
                        state = "properties"
                        index += 2 + NET_KEYWORDS[keyword]
                    else:
                        self.fail(number, f"net {name}: cannot read '+ {keyword}'")
                elif state == "routing":
                    index += 1
                else:
                    self.fail(number, f"net {name}: cannot read '{word}'")
        raise ValueError(f"{self.path} ends inside NETS")


def sorted_box(x0, y0, x1, y1):
    return min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


class Design:
    """Connectivity of a DEF with the pin directions of its masters."""

    def __init__(self, layout, masters):
        self.layout = layout
        self.masters = masters
        self.net_of = {}
        self.driver = {}
        self.drivers = Counter()
        self.loads = {}
        unknown = sorted({c["master"] for c in layout.components.values() if c["master"] not in masters})
        if unknown:
            raise ValueError(f"no LEF view of {', '.join(unknown[:5])}")
        for net, connections in layout.nets.items():
            for instance, pin in connections:
                self.net_of[(instance, pin)] = net
                if self.is_output(instance, pin):
                    self.driver[net] = (instance, pin)
                    self.drivers[net] += 1
                else:
                    self.loads.setdefault(net, []).append((instance, pin))

    def master(self, instance):
        return self.layout.components[instance]["master"]

    def is_output(self, instance, pin):
        if instance == "PIN":
            return self.layout.pins.get(pin, {}).get("direction") == "INPUT"
        if instance not in self.layout.components:
            raise ValueError(f"a net joins {instance}, which is no component")
        pins = self.masters[self.master(instance)]["pins"]
        if pin not in pins:
            raise ValueError(f"a net joins {instance}/{pin}, a pin that {self.master(instance)} does not have")
        return pins[pin]["direction"] == "OUTPUT"

    def box(self, instance):
        entry = self.layout.components[instance]
        width, height = self.masters[entry["master"]]["size"]
        units = self.layout.units
        if entry["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (entry["x"], entry["y"], entry["x"] + round(width * units), entry["y"] + round(height * units))

    def back(self, net, through_gates=False, limit=256):
        """The port behind a net through buffers and inverters (and clock gates if asked), with the cells passed."""
        passed = []
        for _ in range(limit):
            ports = [pin for instance, pin in self.layout.nets.get(net, []) if instance == "PIN"
                     and self.layout.pins.get(pin, {}).get("direction") == "INPUT"]
            if ports:
                return ports[0], passed
            if net not in self.driver:
                return None, passed + [f"undriven net {net}"]
            instance, _ = self.driver[net]
            step = kind(self.master(instance))
            if step in ("buffer", "inverter"):
                passed.append(instance)
                net = self.net_of.get((instance, "A"))
            elif step == "clock gate" and through_gates:
                passed.append(instance)
                net = self.net_of.get((instance, "CLK"))
            else:
                return None, passed + [f"{instance} ({self.master(instance)})"]
            if net is None:
                return None, passed + [f"{passed[-1]} has no input net"]
        return None, passed + ["a loop"]

    def forward(self, net, limit=256):
        """The pins reached from a net through buffers and inverters, and the nets on the way."""
        reached, nets, pending = [], [], [net]
        while pending and len(nets) < limit:
            net = pending.pop()
            nets.append(net)
            for instance, pin in self.loads.get(net, []):
                if instance != "PIN" and kind(self.master(instance)) in ("buffer", "inverter") and pin == "A":
                    out = [p for p, info in self.masters[self.master(instance)]["pins"].items() if info["direction"] == "OUTPUT"]
                    following = self.net_of.get((instance, out[0])) if out else None
                    if following:
                        pending.append(following)
                        continue
                reached.append((instance, pin))
        return reached, nets


def trace_chain(design, chain):
    """Members of a chain from scan_in to scan_out, walked back from scan_out through flops,
    latches, buffers and inverters, and the nets on the way."""
    port_in, port_out = f"scan_in[{chain}]", f"scan_out[{chain}]"
    net = design.layout.pins[port_out]["net"]
    members, nets, seen = [], [], set()
    while True:
        nets.append(net)
        if any(instance == "PIN" and pin == port_in for instance, pin in design.layout.nets.get(net, [])):
            return list(reversed(members)), nets
        if net not in design.driver:
            raise ValueError(f"chain {chain}: the path back from {port_out} reaches net {net}, which nothing drives")
        instance, pin = design.driver[net]
        if instance == "PIN" or instance in seen:
            raise ValueError(f"chain {chain}: the path back from {port_out} reaches {instance} {pin}")
        seen.add(instance)
        step = kind(design.master(instance))
        if step == "flop":
            members.append(instance)
            net = design.net_of.get((instance, "SI"))
        elif step == "latch":
            members.append(instance)
            net = design.net_of.get((instance, "D"))
        elif step in ("buffer", "inverter"):
            net = design.net_of.get((instance, "A"))
        else:
            raise ValueError(f"chain {chain}: the path back from {port_out} passes {instance} ({design.master(instance)})")
        if net is None:
            raise ValueError(f"chain {chain}: {instance} has no net on its scan input")


def grid_points(columns, rows):
    return {f"c{column:02d}r{row}": ((column + 0.5) * COLUMN_PITCH, (row + 0.5) * ROW_PITCH)
            for column in range(columns) for row in range(rows)}


def row_segments(layout, sites):
    """Single rows as (y, x0, x1, site width, site height) in database units."""
    units = layout.units
    segments = []
    for row in layout.rows:
        if row["site"] not in sites:
            raise ValueError(f"row on site {row['site']}, which no LEF gives")
        width, height = (round(value * units) for value in sites[row["site"]])
        for index in range(row["rows"]):
            y = row["y"] + index * row["step_y"]
            segments.append((y, row["x"], row["x"] + row["columns"] * max(row["step_x"], width), width, height))
    return segments


def footprint_free(box, segments, obstacles):
    """Whether a box lies on rows alone, clear of macros and placement blockages."""
    if any(overlaps(box, obstacle) for obstacle in obstacles):
        return False
    covered = [(y, height) for y, x0, x1, _, height in segments if y < box[3] and y + height > box[1] and x0 <= box[0] and x1 >= box[2]]
    spans = sorted(covered)
    reach = box[1]
    for y, height in spans:
        if y > reach:
            return False
        reach = max(reach, y + height)
    return reach >= box[3]


def check_composition(report, design, columns, rows):
    """Groups, their cells and masters, and the fixed placement of each."""
    components = design.layout.components
    expected = grid_points(columns, rows)
    groups, strangers = {}, []
    for name, entry in components.items():
        match = SPARE.match(name)
        if not match:
            continue
        group, function = match.groups()
        if group not in expected or function not in FUNCTIONS:
            strangers.append(name)
            continue
        groups.setdefault(group, {})[function] = name
    missing = sorted(set(expected) - set(groups))
    report.check(not missing and not strangers, f"{len(expected)} groups c00r0 to c{columns - 1:02d}r{rows - 1}, no other spare cell",
                 f"{len(groups)} found" + (f", missing {', '.join(missing[:6])}" if missing else "")
                 + (f", unknown {', '.join(strangers[:4])}" if strangers else ""))
    incomplete = [f"{group} lacks {', '.join(sorted(set(FUNCTIONS) - set(cells)))}" for group, cells in sorted(groups.items())
                  if set(cells) != set(FUNCTIONS)]
    report.check(not incomplete, f"each group holds the {len(FUNCTIONS)} cells {', '.join(FUNCTIONS)}", "; ".join(incomplete[:4]))
    wrong = [f"{name} is {components[name]['master']}" for cells in groups.values() for function, name in cells.items()
             if components[name]["master"] != FUNCTIONS[function]]
    report.check(not wrong, "every spare cell has its master", "; ".join(wrong[:4]) or f"{sum(map(len, groups.values()))} cells")
    loose = [f"{name} {components[name]['status']}" for cells in groups.values() for name in cells.values()
             if components[name]["status"] != "FIXED"]
    report.check(not loose, "every spare cell is FIXED", "; ".join(loose[:4]) + (f" and {len(loose) - 4} more" if len(loose) > 4 else ""))
    return groups


def check_places(report, design, groups, columns, rows, segments, obstacles):
    """Each group in two adjacent rows, its width, and its middle against its grid point."""
    units = design.layout.units
    points = grid_points(columns, rows)
    rows_at = {}
    for y, x0, x1, width, height in segments:
        rows_at.setdefault(y, []).append((x0, x1, width, height))
    centres, table, split, wide, off_site, far = {}, [], [], [], [], []
    total_width = sum(design.masters[master]["size"][0] for master in FUNCTIONS.values())
    print(f"{'group':<7}{'grid point':>18}{'middle':>18}{'shift':>8}{'width':>8}  grid point")
    for group in sorted(groups):
        boxes = {name: design.box(name) for name in groups[group].values()}
        ys = sorted({box[1] for box in boxes.values()})
        height = max(box[3] - box[1] for box in boxes.values())
        if len(ys) != 2 or ys[1] - ys[0] != height:
            split.append(f"{group} on rows at {', '.join(f'{y / units:.3f}' for y in ys)}")
        for name, box in boxes.items():
            fits = any(x0 <= box[0] and box[2] <= x1 and (box[0] - x0) % width == 0 for x0, x1, width, _ in rows_at.get(box[1], []))
            if not fits:
                off_site.append(name)
        x0 = min(box[0] for box in boxes.values())
        y0 = min(box[1] for box in boxes.values())
        x1 = max(box[2] for box in boxes.values())
        y1 = max(box[3] for box in boxes.values())
        middle = ((x0 + x1) / 2 / units, (y0 + y1) / 2 / units)
        centres[group] = middle
        width = (x1 - x0) / units
        if width > GROUP_WIDTH_LIMIT:
            wide.append(f"{group} {width:.3f} um")
        point = points[group]
        half_width, half_height = total_width / 4 * units, height
        footprint = (round(point[0] * units - half_width), round(point[1] * units - half_height),
                     round(point[0] * units + half_width), round(point[1] * units + half_height))
        free = footprint_free(footprint, segments, obstacles)
        shift = abs(middle[0] - point[0]) + abs(middle[1] - point[1])
        if shift > SHIFT_LIMIT:
            far.append(f"{group} {shift:.2f} um")
        table.append((group, shift, width, free))
        print(f"{group:<7}({point[0]:7.3f},{point[1]:7.3f}) ({middle[0]:7.3f},{middle[1]:7.3f}){shift:8.3f}{width:8.3f}  "
              f"{'clear' if free else 'covered'}{'  FAIL' if shift > SHIFT_LIMIT else ''}")
    report.check(not split, "each group stands in two adjacent rows", "; ".join(split[:4]))
    report.check(not off_site, "every spare cell stands on the sites of a row", ", ".join(off_site[:4]))
    widest = max(table, key=lambda row: row[2]) if table else ("none", 0.0, 0.0, True)
    report.check(table and not wide, f"each group at most {GROUP_WIDTH_LIMIT} um wide", f"widest {widest[0]}, {widest[2]:.3f} um"
                 + (f"; {'; '.join(wide[:4])}" if wide else ""))
    largest = max(table, key=lambda row: row[1]) if table else ("none", 0.0, 0.0, True)
    clear = max((row for row in table if row[3]), key=lambda row: row[1], default=("none", 0.0, 0.0, True))
    covered = sum(not row[3] for row in table)
    report.check(table and not far, f"each group's middle within {SHIFT_LIMIT:g} um of its grid point",
                 f"largest shift {largest[1]:.3f} um at {largest[0]} ({'clear' if largest[3] else 'covered'}), "
                 f"{covered} grid points covered, largest shift from a clear one {clear[1]:.3f} um at {clear[0]}"
                 + (f"; {'; '.join(far[:4])}" if far else ""))
    return centres


def check_ties(report, design, groups):
    """Each group's tie-low net: driven by its tie cell alone, on every gate input and the flop's D, nothing else."""
    masters = design.masters
    layout = design.layout
    problems, outputs, loaded = [], [], []
    for group, cells in sorted(groups.items()):
        net = f"spare_{group}_low"
        if net not in layout.nets:
            problems.append(f"{group}: no net {net}")
            continue
        tie = cells.get(TIE)
        expected = set()
        for function, name in cells.items():
            pins = masters[design.master(name)]["pins"]
            for pin, info in pins.items():
                if info["use"] in ("POWER", "GROUND"):
                    continue
                if function == FLOP:
                    if pin == "D":
                        expected.add((name, pin))
                    continue
                connected = design.net_of.get((name, pin))
                if info["direction"] == "OUTPUT":
                    if function == TIE:
                        if connected != net:
                            problems.append(f"{name}/{pin} is on {connected or 'no net'}, not {net}")
                    elif connected is not None:
                        outputs.append(f"{name}/{pin} on {connected}")
                else:
                    expected.add((name, pin))
        found = set(layout.nets[net])
        drivers = [(instance, pin) for instance, pin in found if instance == "PIN" or design.is_output(instance, pin)]
        if tie and drivers != [(tie, "L")]:
            problems.append(f"{net} is driven by {', '.join(f'{i}/{p}' for i, p in drivers) or 'nothing'}")
        absent = expected - found
        strangers = {(instance, pin) for instance, pin in found - expected if (instance, pin) not in drivers}
        if absent:
            problems.append(f"{net} misses {', '.join(f'{i}/{p}' for i, p in sorted(absent)[:3])}")
        if strangers:
            loaded.append(f"{net} also reaches {', '.join(f'{i}/{p}' for i, p in sorted(strangers)[:3])}")
    report.check(not problems, "each group's tie-low net is driven by its tie cell alone and reaches every gate input and the flop's D",
                 "; ".join(problems[:4]) + (f" and {len(problems) - 4} more" if len(problems) > 4 else ""))
    report.check(not loaded, "no tie-low net has a load outside its group's gate inputs and flop D", "; ".join(loaded[:4]))
    report.check(not outputs, "no spare gate output is on a net", "; ".join(outputs[:4]) + (f" and {len(outputs) - 4} more" if len(outputs) > 4 else ""))


def check_flops(report, design, groups, chains, table):
    """Each spare flop's clock, scan enable and scan links, and the clocks of its neighbours in the chain."""
    layout = design.layout
    member_of = {}
    for chain, (members, _) in chains.items():
        for position, name in enumerate(members):
            member_of[name] = (chain, position)
    clock_problems, enable_problems, chain_problems, lone = [], [], [], []
    used = Counter()
    for group, cells in sorted(groups.items()):
        flop = cells.get(FLOP)
        if flop is None:
            continue
        if design.net_of.get((flop, "D")) != f"spare_{group}_low":
            lone.append(f"{flop}/D on {design.net_of.get((flop, 'D')) or 'no net'}")
        leaf = design.net_of.get((flop, "CLK"))
        port, passed = design.back(leaf) if leaf else (None, ["no clock net"])
        inverters = sum(kind(design.master(cell)) == "inverter" for cell in passed if cell in layout.components)
        leaf_driver = design.driver.get(leaf, ("", ""))[0]
        if port != CLOCK_PORT or not passed or kind(design.master(leaf_driver) if leaf_driver in layout.components else "") != "buffer" \
                or inverters % 2:
            clock_problems.append(f"{flop}/CLK on {leaf}: " + (f"reaches {port} through {len(passed)} cells" if port else " ".join(passed[-1:])))
        enable = design.net_of.get((flop, "SE"))
        port, passed = design.back(enable) if enable else (None, ["no net"])
        if port != SCAN_ENABLE_PORT or sum(kind(design.master(c)) == "inverter" for c in passed if c in layout.components) % 2:
            enable_problems.append(f"{flop}/SE on {enable}: " + (f"reaches {port}" if port else " ".join(passed[-1:])))
        if flop not in member_of:
            chain_problems.append(f"{flop} is on no chain")
            continue
        chain, position = member_of[flop]
        used[chain] += 1
        members, _ = chains[chain]
        next_pin = (members[position + 1], "SI" if kind(design.master(members[position + 1])) == "flop" else "D") \
            if position + 1 < len(members) else ("PIN", f"scan_out[{chain}]")
        qn = design.net_of.get((flop, "QN"))
        reached, _ = design.forward(qn) if qn else ([], [])
        if reached != [next_pin]:
            chain_problems.append(f"{flop}/QN reaches {', '.join(f'{i}/{p}' for i, p in reached[:3]) or 'nothing'}, not only {next_pin[0]}/{next_pin[1]}")
    report.check(not lone, "each spare flop's D is on its group's tie-low net", "; ".join(lone[:4]))
    report.check(not clock_problems, f"each spare flop's CLK is on a leaf driven by a buffer of the {CLOCK_PORT} tree",
                 "; ".join(clock_problems[:4]) + (f" and {len(clock_problems) - 4} more" if len(clock_problems) > 4 else ""))
    report.check(not enable_problems, f"each spare flop's SE is on the {SCAN_ENABLE_PORT} tree", "; ".join(enable_problems[:4]))
    report.check(not chain_problems, "each spare flop's SI and QN are links of a scan chain",
                 "; ".join(chain_problems[:4]) + (f" and {len(chain_problems) - 4} more" if len(chain_problems) > 4 else ""))

    # Each spare flop sits in a stretch of clk in its chain. A chain may also hold the stretch of
    # hclk and sensor_clk flops behind lockup latches, so the members on either side are checked
    # rather than the whole chain.
    clock_of = {}

    def member_clock(name):
        if name not in clock_of:
            pin = design.net_of.get((name, "CLK"))
            clock_of[name] = design.back(pin, through_gates=True)[0] if pin else None
        return clock_of[name]

    strangers, mixed = [], {}
    for group, cells in sorted(groups.items()):
        flop = cells.get(FLOP)
        if flop not in member_of:
            continue
        chain, position = member_of[flop]
        members, _ = chains[chain]
        for neighbour in members[max(position - 1, 0):position + 2]:
            if neighbour != flop and member_clock(neighbour) != CLOCK_PORT:
                strangers.append(f"{flop} next to {neighbour} on {member_clock(neighbour) or 'no clock port'}")
    for chain in sorted(used):
        others = Counter(member_clock(name) for name in chains[chain][0] if kind(design.master(name)) == "flop")
        others.pop(CLOCK_PORT, None)
        if others:
            mixed[chain] = ", ".join(f"{count} on {clock}" for clock, count in sorted(others.items(), key=str))
    spread = ", ".join(f"chain {chain} {count}" + (f" (also {mixed[chain]})" if chain in mixed else "") for chain, count in sorted(used.items()))
    report.check(not strangers, f"each spare flop's neighbours in its chain are on {CLOCK_PORT}", "; ".join(strangers[:4]) or spread)

    # The chain table, where one is given, lists each chain as the DEF wires it
    if table is not None:
        differences = []
        for chain in sorted(set(table) | set(chains)):
            listed = [table[chain][index] for index in sorted(table.get(chain, {}))]
            traced = chains.get(chain, ([], []))[0]
            if not any(kind(design.master(name)) == "latch" for name in listed if name in layout.components):
                traced = [name for name in traced if kind(design.master(name)) != "latch"]
            if listed != traced:
                first = next((index for index, pair in enumerate(zip(listed, traced)) if pair[0] != pair[1]), min(len(listed), len(traced)))
                differences.append(f"chain {chain} differs at position {first} ({len(listed)} listed, {len(traced)} in the DEF)")
        report.check(not differences, "the chain table lists each chain as the DEF wires it", "; ".join(differences[:3])
                     or f"{len(table)} chains")


def check_isolation(report, design, groups, chains):
    """No pin of a spare gate on a scan or clock net."""
    scan_nets = {net for _, nets in chains.values() for net in nets}
    clock_nets = {net for net, use in design.layout.net_use.items() if use == "CLOCK"}
    touching = []
    for cells in groups.values():
        for function, name in cells.items():
            if function == FLOP:
                continue
            for pin in design.masters[design.master(name)]["pins"]:
                net = design.net_of.get((name, pin))
                if net in scan_nets or net in clock_nets:
                    touching.append(f"{name}/{pin} on {'scan' if net in scan_nets else 'clock'} net {net}")
    report.check(not touching, "no spare gate pin is on a scan chain or clock net", "; ".join(touching[:4]))


def check_revision(report, design):
    """The tie cells of the ID register's revision field."""
    components = design.layout.components
    found = {}
    for name, entry in components.items():
        match = REVISION.match(name)
        if match:
            found.setdefault(int(match.group(1)), []).append(name)
    problems = []
    if sorted(found) != list(range(REVISION_BITS)) or any(len(names) != 1 for names in found.values()):
        problems.append(f"bits {sorted(found)} with {sum(map(len, found.values()))} cells, where bits 0 to {REVISION_BITS - 1} have one each")
    for bit, names in sorted(found.items()):
        for name in names:
            master, pin = REVISION_MASTERS[(REVISION_VALUE >> bit) & 1]
            if components[name]["master"] != master:
                problems.append(f"bit {bit}: {name} is {components[name]['master']}, not {master}")
                continue
            net = design.net_of.get((name, pin))
            if net is None:
                problems.append(f"bit {bit}: {name}/{pin} is on no net")
                continue
            drivers = design.drivers[net]
            loads = design.loads.get(net, [])
            inside = [instance for instance, _ in loads if instance.startswith(REVISION_UNIT)]
            if drivers != 1 or not inside:
                problems.append(f"bit {bit}: net {net} has {drivers} drivers and {len(inside)} loads in {REVISION_UNIT.rstrip('.')}")
    high = [name for names in found.values() for name in names if components[name]["master"] == REVISION_MASTERS[1][0]]
    report.check(not problems, f"the ID revision field 0x{REVISION_VALUE:02x} comes from {REVISION_BITS} tie cells, each loaded in "
                 f"{REVISION_UNIT.rstrip('.')}", "; ".join(problems[:4]) or f"tie-high {', '.join(high)}, the others tie-low")


def check_reach(report, design, groups, centres, segments, obstacles):
    """From every site the Manhattan distance to the nearest group middle, and the spares of each
    function within reach."""
    layout = design.layout
    units = layout.units
    names = sorted(centres)
    if not names:
        report.check(False, f"every site within {REACH:g} um of a group", "no group to measure from")
        return
    centre_x = numpy.array([centres[name][0] for name in names])
    centre_y = numpy.array([centres[name][1] for name in names])
    spare_masters = sorted(set(FUNCTIONS.values()), key=list(FUNCTIONS.values()).index)
    weights = numpy.array([[sum(function in groups[name] for function, cell in FUNCTIONS.items() if cell == master)
                            for master in spare_masters] for name in names])

    # Taps and end caps take their sites, since no change can use them
    taps = {}
    for name, entry in layout.components.items():
        if design.masters[entry["master"]]["class"] == "CORE WELLTAP":
            box = design.box(name)
            taps.setdefault(box[1], []).append(box)
    worst = (-1.0, None, None)
    fewest = {master: (sys.maxsize, None) for master in spare_masters}
    counted = 0
    for y, x0, x1, width, height in segments:
        columns = (x1 - x0) // width
        if columns <= 0:
            continue
        xs = (x0 + (numpy.arange(columns) + 0.5) * width) / units
        keep = numpy.ones(columns, dtype=bool)
        for box in obstacles + taps.get(y, []):
            if box[1] < y + height and box[3] > y:
                keep &= ~((xs * units + width / 2 > box[0]) & (xs * units - width / 2 < box[2]))
        xs = xs[keep]
        if not len(xs):
            continue
        counted += len(xs)
        site_y = (y + height / 2) / units
        distance = numpy.abs(xs[:, None] - centre_x[None, :]) + numpy.abs(site_y - centre_y)[None, :]
        nearest = distance.min(axis=1)
        index = int(nearest.argmax())
        if nearest[index] > worst[0]:
            worst = (float(nearest[index]), (float(xs[index]), site_y), names[int(distance[index].argmin())])
        within = (distance <= REACH).astype(int) @ weights
        for column, master in enumerate(spare_masters):
            low = int(within[:, column].argmin())
            if within[low, column] < fewest[master][0]:
                fewest[master] = (int(within[low, column]), (float(xs[low]), site_y))
    where = f"({worst[1][0]:.3f}, {worst[1][1]:.3f}), nearest to {worst[2]}" if worst[1] else "nowhere"
    report.check(counted and worst[0] <= REACH, f"every site within {REACH:g} um of a group's middle",
                 f"worst {worst[0]:.3f} um at the site {where}, {counted} sites apart from macros, keep-outs and taps")
    print(f"Fewest spares within {REACH:g} um of a site, by master:")
    for master in spare_masters:
        count, point = fewest[master]
        functions = ", ".join(function for function, cell in FUNCTIONS.items() if cell == master)
        place = f"({point[0]:.3f}, {point[1]:.3f})" if point else "no site"
        print(f"  {master:<22} {count:3d}  ({functions}) at {place}")


def main():
    parser = argparse.ArgumentParser(description="Check the spare cell groups, their ties, clocks and chains, the ID "
                                     "revision tie cells and the reach of the spares in a final DEF.")
    parser.add_argument("def_file")
    parser.add_argument("--lef-dir", required=True, help="the platform's LEF folder")
    parser.add_argument("--lef", action="append", default=[], help="further LEF files")
    parser.add_argument("--chains", help="the chain table (scan_chains.tsv), held to the chains of the DEF")
    parser.add_argument("--grid", type=int, nargs=2, default=[GRID_COLUMNS, GRID_ROWS], metavar=("COLUMNS", "ROWS"),
                        help="groups across and up the die, for a small test case")
    args = parser.parse_args()

    for path in [args.def_file] + args.lef + ([args.chains] if args.chains else []):
        if not os.path.isfile(path):
            print(f"FAIL {path} is missing")
            print("SPARES FAIL")
            return 1
    platform_lefs = sorted(glob.glob(os.path.join(args.lef_dir, "*.lef")))
    lef_paths = platform_lefs + args.lef
    if not platform_lefs:
        print(f"FAIL no LEF file in {args.lef_dir}")
        print("SPARES FAIL")
        return 1
    columns, rows = args.grid

    # Read the views, the DEF and the chain table
    try:
        print(f"Reading {len(lef_paths)} LEF files", flush=True)
        sites, masters = read_lef(lef_paths)
        print(f"Reading {args.def_file}", flush=True)
        layout = Def(args.def_file)
        design = Design(layout, masters)
        segments = row_segments(layout, sites)
        table = read_chains(args.chains) if args.chains else None
    except (OSError, ValueError, IndexError, KeyError) as error:
        print(f"FAIL cannot read the inputs: {error}")
        print("SPARES FAIL")
        return 1
    units = layout.units
    die = [value / units for value in layout.die]
    print(f"{len(layout.components)} components, {len(layout.nets)} nets, {len(segments)} rows, die "
          f"{die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um")

    report = Report()
    grid = (round(columns * COLUMN_PITCH * units), round(rows * ROW_PITCH * units))
    report.check(layout.die == (0, 0) + grid, f"the die is the grid's {columns} x {COLUMN_PITCH} by {rows} x {ROW_PITCH} um",
                 f"{die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um")

    # Groups and cells
    groups = check_composition(report, design, columns, rows)
    obstacles = [design.box(name) for name, entry in layout.components.items() if masters[entry["master"]]["class"] == "BLOCK"] \
        + layout.blockages
    centres = check_places(report, design, groups, columns, rows, segments, obstacles)

    # Ties, clocks and chains
    check_ties(report, design, groups)
    chains = {}
    broken = []
    for port in sorted(layout.pins):
        match = re.fullmatch(r"scan_out\[(\d+)\]", port)
        if not match:
            continue
        try:
            chains[int(match.group(1))] = trace_chain(design, int(match.group(1)))
        except ValueError as error:
            broken.append(str(error))
    lengths = ", ".join(f"{chain}: {len(members)}" for chain, (members, _) in sorted(chains.items()))
    report.check(chains and not broken, "every scan chain runs from its scan_in to its scan_out in the DEF",
                 "; ".join(broken[:2]) or f"members by chain {lengths}")
    check_flops(report, design, groups, chains, table)
    check_isolation(report, design, groups, chains)

    # The ID register's revision ties
    check_revision(report, design)

    # Reach from every site
    check_reach(report, design, groups, centres, segments, obstacles)

    print(f"SPARES {'PASS' if not report.failures else 'FAIL'}: {report.checks - report.failures} of {report.checks} checks pass, "
          f"{sum(map(len, groups.values()))} spare cells in {len(groups)} groups")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
