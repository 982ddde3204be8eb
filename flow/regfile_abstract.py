#!/usr/bin/env python3
"""Staging register file abstract with its supply rails kept back from the pins"""

import argparse
import re
import sys

# Farthest legal M4 of a wire or V4 pad at a pin (0.028) plus the M4 spacing of a wide rail (0.072)
RAIL_CLEARANCE = 0.1


def main():
    parser = argparse.ArgumentParser(description="Copy the register file's LEF abstract with its M4 supply rails cut back from the pin edge.")
    parser.add_argument("--lef", required=True, help="the kit's abstract")
    parser.add_argument("--clearance", type=float, default=RAIL_CLEARANCE, help="distance of the rails' ends from the pin edge, um")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.lef).read()

    # Find the pin edge from the signal pins, which all touch x = 0
    pins = re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.S | re.M)
    signal_x = [float(match) for name, body in pins if name not in ("VDD", "VSS")
                for match in re.findall(r"RECT ([\d.]+) ", body)]
    if not signal_x or min(signal_x) != 0.0:
        sys.exit("regfile_abstract: the signal pins do not lie on the west edge")

    # Start every supply rail at the clearance instead
    cut = 0

    def move_start(match):
        nonlocal cut
        x0, y0, x1, y1 = (float(value) for value in match.groups())
        if x0 < args.clearance < x1:
            cut += 1
            x0 = args.clearance
        return f"RECT {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} ;"

    for name in ("VDD", "VSS"):
        block = re.search(rf"^  PIN {name}\n.*?^  END {name}\n", text, re.S | re.M)
        if block is None:
            sys.exit(f"regfile_abstract: no pin {name}")
        rails = re.sub(r"RECT ([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+) ;", move_start, block.group(0))
        text = text[:block.start()] + rails + text[block.end():]
    if cut == 0:
        sys.exit("regfile_abstract: no rail reached the clearance")

    with open(args.out, "w") as output:
        output.write(text)
    print(f"Register file abstract: {cut} supply rails start {args.clearance} um from the pin edge")


if __name__ == "__main__":
    main()
