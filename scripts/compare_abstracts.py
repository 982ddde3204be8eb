#!/usr/bin/env python3
"""Compare the outline and pins of two LEF abstracts of one block."""

import argparse
import sys
from decimal import Decimal, InvalidOperation


class LefError(Exception):
    pass


def numbers(words, count, where):
    if len(words) != count:
        raise LefError(f"{where}: expected {count} numbers, read {' '.join(words)}")
    try:
        return tuple(Decimal(word) for word in words)
    except InvalidOperation:
        raise LefError(f"{where}: not a number in {' '.join(words)}") from None


def statements(path):
    """Yield (line number, words) of each statement, without the closing semicolon."""
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            line = line.split("#", 1)[0].strip()
            if line:
                yield number, line.rstrip(";").split()


def read_abstract(path, macro_name):
    macro = None
    pin = None
    port = None
    layer = None
    section = None
    for number, words in statements(path):
        where = f"{path}:{number}"
        keyword = words[0]

        # Sections outside the pins
        if section == "units":
            if keyword == "END" and words[1:] == ["UNITS"]:
                section = None
            elif keyword != "DATABASE":
                raise LefError(f"{where}: unexpected statement in UNITS: {' '.join(words)}")
            continue
        if section == "obstruction":
            if keyword == "END" and len(words) == 1:
                section = None
            elif keyword not in ("LAYER", "RECT", "POLYGON", "VIA"):
                raise LefError(f"{where}: unexpected statement in OBS: {' '.join(words)}")
            continue

        # Shapes of a pin's port
        if port is not None:
            if keyword == "END" and len(words) == 1:
                pin["ports"].append(tuple(sorted(port)))
                port = None
            elif keyword == "LAYER":
                layer = words[1]
            elif keyword in ("RECT", "POLYGON"):
                if layer is None:
                    raise LefError(f"{where}: {keyword} before any LAYER")
                values = words[1:]
                if values and values[0] == "MASK":
                    values = values[2:]
                count = 4 if keyword == "RECT" else len(values)
                if keyword == "POLYGON" and (count < 6 or count % 2):
                    raise LefError(f"{where}: a POLYGON needs pairs of coordinates")
                port.append((layer, keyword) + numbers(values, count, where))
            elif keyword == "VIA":
                port.append(("VIA", words[-1]) + numbers(words[1:3], 2, where))
            elif keyword != "CLASS":
                raise LefError(f"{where}: unexpected statement in PORT: {' '.join(words)}")
            continue

        # Statements of a pin
        if pin is not None:
            if keyword == "END" and len(words) == 2:
                if words[1] != pin["name"]:
                    raise LefError(f"{where}: END {words[1]} closes PIN {pin['name']}")
                pin["ports"].sort()
                pin = None
            elif keyword == "PORT":
                port = []
                layer = None
            elif keyword in ("DIRECTION", "USE", "SHAPE") or keyword.startswith("ANTENNA"):
                pin["statements"].append(" ".join(words))
            else:
                raise LefError(f"{where}: unexpected statement in PIN {pin['name']}: {' '.join(words)}")
            continue

        # Statements of the macro
        if macro is not None:
            if keyword == "PIN":
                name = words[1]
                if name in macro["pins"]:
                    raise LefError(f"{where}: PIN {name} is given twice")
                pin = macro["pins"][name] = {"name": name, "statements": [], "ports": []}
            elif keyword == "OBS":
                section = "obstruction"
            elif keyword == "SIZE":
                if len(words) != 4 or words[2] != "BY":
                    raise LefError(f"{where}: SIZE must read SIZE X BY Y")
                macro["SIZE"] = numbers([words[1], words[3]], 2, where)
            elif keyword == "ORIGIN":
                macro["ORIGIN"] = numbers(words[1:], 2, where)
            elif keyword in ("FOREIGN", "CLASS", "SYMMETRY", "SITE", "PROPERTY"):
                pass
            elif keyword == "END" and len(words) == 2:
                if words[1] != macro["name"]:
                    raise LefError(f"{where}: END {words[1]} closes MACRO {macro['name']}")
                if "SIZE" not in macro:
                    raise LefError(f"{path}: MACRO {macro['name']} has no SIZE")
                return macro
            else:
                raise LefError(f"{where}: unexpected statement in MACRO: {' '.join(words)}")
            continue

        # Header and the macro's start
        if keyword == "MACRO":
            if words[1] == macro_name:
                macro = {"name": words[1], "pins": {}, "ORIGIN": (Decimal(0), Decimal(0))}
            else:
                raise LefError(f"{where}: MACRO {words[1]} where {macro_name} was expected")
        elif keyword == "UNITS":
            section = "units"
        elif keyword not in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"):
            raise LefError(f"{where}: unexpected statement: {' '.join(words)}")
    raise LefError(f"{path}: no complete MACRO {macro_name}")


def text(shape):
    return " ".join(str(value) for value in shape)


def compare(new, old):
    """Return the differences as lines."""
    differences = []
    for key in ("SIZE", "ORIGIN"):
        if new[key] != old[key]:
            differences.append(f"{key} {text(new[key])} differs from the release's {text(old[key])}")
    for name in sorted(old["pins"].keys() - new["pins"].keys()):
        differences.append(f"PIN {name} is missing")
    for name in sorted(new["pins"].keys() - old["pins"].keys()):
        differences.append(f"PIN {name} is new")
    for name in sorted(new["pins"].keys() & old["pins"].keys()):
        mine, theirs = new["pins"][name], old["pins"][name]
        if sorted(mine["statements"]) != sorted(theirs["statements"]):
            differences.append(f"PIN {name}: {'; '.join(mine['statements'])} against {'; '.join(theirs['statements'])}")
        if mine["ports"] != theirs["ports"]:
            gone = [text(shape) for port in theirs["ports"] for shape in port if not any(shape in other for other in mine["ports"])]
            added = [text(shape) for port in mine["ports"] for shape in port if not any(shape in other for other in theirs["ports"])]
            detail = "; ".join([f"gone {shape}" for shape in gone[:3]] + [f"new {shape}" for shape in added[:3]])
            differences.append(f"PIN {name}: shapes differ ({detail or 'grouped in other ports'})")
    return differences


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("abstract", help="the new abstract")
    parser.add_argument("release", help="the abstract of the release that it must match")
    parser.add_argument("--macro", default="shinyanga_ddp")
    args = parser.parse_args()

    try:
        new = read_abstract(args.abstract, args.macro)
        old = read_abstract(args.release, args.macro)
    except (OSError, LefError) as error:
        print(f"FAIL {error}")
        return 1
    shapes = sum(len(port) for pin in old["pins"].values() for port in pin["ports"])
    print(f"Release abstract {args.release}: SIZE {text(old['SIZE'])}, {len(old['pins'])} pins, {shapes} pin shapes")
    print(f"New abstract {args.abstract}: SIZE {text(new['SIZE'])}, {len(new['pins'])} pins")

    differences = compare(new, old)
    for line in differences[:50]:
        print(f"  {line}")
    if len(differences) > 50:
        print(f"  and {len(differences) - 50} more")
    if differences:
        print(f"FAIL {len(differences)} differences in outline and pins")
        return 1
    print("ABSTRACT MATCHES THE RELEASE: outline, origin and every pin with its direction, use and shapes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
