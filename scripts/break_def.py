#!/usr/bin/env python3
"""Broken floorplan for the check's own test"""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
scan = "--scan" in sys.argv[3:]
text = open(source).read()

if scan:
    # Swap the scan inputs of two flops, which breaks the order of their chains
    nets = text[text.index("\nNETS "):]
    found = re.findall(r"\( (\S+) SI \)", nets)
    if len(found) < 2:
        sys.exit("break_def: the DEF has no scan inputs to swap")
    first, second = found[0], found[len(found) // 2]
    marker = "\0swap\0"
    nets = nets.replace(f"( {first} SI )", marker, 1).replace(f"( {second} SI )", f"( {first} SI )", 1).replace(marker, f"( {second} SI )", 1)
    text = text[:text.index("\nNETS ")] + nets
    open(target, "w").write(text)
    print(f"Broken copy {target}: scan inputs of {first} and {second} swapped")
    sys.exit(0)

# Turn the first SRAM upside down
text, turned = re.subn(r"(- \S+ fakeram_256x128 \+ FIXED \( -?\d+ -?\d+ \) )(N|FN) ;", r"\1S ;", text, count=1)

# Move the monitor 60 um east, away from the placement unit
def move(match):
    return f"{match.group(1)}{int(match.group(2)) + 60000} {match.group(3)}"
text, moved = re.subn(r"(- u_sensor thermal_monitor \+ FIXED \( )(-?\d+) (-?\d+)", move, text, count=1)

# Leave one spare flop unfixed, and put one spare inverter on the first tap cell
text, unfixed = re.subn(r"(- spare_\w+_flop SDFHx1_ASAP7_75t_R .*?\+ )FIXED", r"\1PLACED", text, count=1)
tap = re.search(r"- \S+ TAPCELL_ASAP7_75t_R .*?\+ FIXED \( (-?\d+) (-?\d+) \)", text)
stacked = 0
if tap:
    text, stacked = re.subn(r"(- spare_\w+_inv_a INVx2_ASAP7_75t_R .*?\+ FIXED \( )-?\d+ -?\d+", rf"\g<1>{tap.group(1)} {tap.group(2)}", text, count=1)

if not (turned and moved and unfixed and stacked):
    sys.exit("break_def: the DEF has no SRAM, monitor, spare flop or spare inverter and tap to break")
open(target, "w").write(text)
print(f"Broken copy {target}: one SRAM in R180, the monitor 60 um east, a spare flop unfixed, a spare inverter on a tap")
