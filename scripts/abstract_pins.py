#!/usr/bin/env python3
"""Outline and pin table of a LEF abstract"""

import argparse
import hashlib
import re
import shlex
import sys
from decimal import Decimal, InvalidOperation
from pathlib import Path

COLUMNS = ("record", "name", "field", "value")
OUTLINE_FIELDS = ("CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE")
PIN_FIELDS = ("DIRECTION", "USE")
ABSENT = "-"
NUMBER = re.compile(r"^[+-]?(\d+\.?\d*|\.\d+)([eE][+-]?\d+)?$")
HEADER_KEYWORDS = ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE")
OPEN_KEYWORDS = ("MACRO", "PIN", "PORT", "OBS", "END", "UNITS")


class LefError(Exception):
    pass


def exact(word):
    """A number as a plain decimal string without trailing zeros; any other word unchanged."""
    if not NUMBER.match(word):
        return word
    try:
        text = format(Decimal(word), "f")
    except InvalidOperation:
        return word
    if "." in text:
        text = text.rstrip("0").rstrip(".")
    return "0" if text == "-0" else text


def numbers(words, count, where):
    if len(words) != count or not all(NUMBER.match(word) for word in words):
        raise LefError(f"{where}: expected {count} numbers, read '{' '.join(words)}'")
    return [exact(word) for word in words]


def statements(path):
    """Yield (line number, words, closed by a semicolon) for each statement."""
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = []
            for word in line.split("#", 1)[0].replace(";", " ; ").split():
                if word == ";":
                    if not words:
                        raise LefError(f"{path}:{number}: a semicolon without a statement")
                    yield number, words, True
                    words = []
                else:
                    words.append(word)
            if words:
                if words[0] not in OPEN_KEYWORDS:
                    raise LefError(f"{path}:{number}: '{' '.join(words)}' does not end with a semicolon on its line")
                yield number, words, False


def shape(layer, words, where):
    """One port statement as (sort key, text); layer is None for a via."""
    keyword, values = words[0], words[1:]
    mask = []
    if values[:1] == ["MASK"]:
        mask, values = values[:2], values[2:]
    if keyword == "RECT":
        coordinates = numbers(values, 4, where)
    elif keyword == "POLYGON":
        if len(values) < 6 or len(values) % 2:
            raise LefError(f"{where}: a POLYGON needs three or more coordinate pairs")
        coordinates = numbers(values, len(values), where)
    else:
        if len(values) != 3:
            raise LefError(f"{where}: a VIA reads VIA X Y NAME")
        coordinates = numbers(values[:2], 2, where) + [values[2]]
        layer = "VIA"
    if layer is None:
        raise LefError(f"{where}: {keyword} before any LAYER")
    text = " ".join(([] if keyword == "VIA" else [layer]) + [*mask, keyword, *coordinates])
    key = (layer, keyword, tuple(Decimal(value) if NUMBER.match(value) else Decimal(0) for value in coordinates), text)
    return key, text


def read_abstract(path, macro_name):
    """The macro's statements, pins and ports, as read."""
    macro = None
    pin = None
    port = None
    layer = None
    section = None
    done = None
    for number, words, terminated in statements(path):
        where = f"{path}:{number}"
        keyword = words[0]
        line = " ".join(words)
        if section == "LIBRARY":
            raise LefError(f"{where}: a statement after END LIBRARY: {line}")

        # Units and obstructions, read past
        if section == "UNITS":
            if words == ["END", "UNITS"]:
                section = None
            elif keyword != "DATABASE":
                raise LefError(f"{where}: unexpected statement in UNITS: {line}")
            continue
        if section == "OBS":
            if words == ["END"]:
                section = None
            elif keyword not in ("LAYER", "RECT", "POLYGON", "VIA") or not terminated:
                raise LefError(f"{where}: unexpected statement in OBS: {line}")
            continue

        # Shapes of a port
        if port is not None:
            if words == ["END"]:
                pin["ports"].append(port)
                port = None
            elif not terminated:
                raise LefError(f"{where}: unexpected statement in PORT: {line}")
            elif keyword == "LAYER" and len(words) >= 2:
                layer = " ".join(exact(word) for word in words[1:])
            elif keyword in ("RECT", "POLYGON", "VIA"):
                port["shapes"].append(shape(layer, words, where))
            elif keyword == "CLASS" and len(words) == 2:
                port["class"].append(words[1])
            else:
                raise LefError(f"{where}: unexpected statement in PORT: {line}")
            continue

        # Statements of a pin
        if pin is not None:
            if keyword == "END":
                if words[1:] != [pin["name"]]:
                    raise LefError(f"{where}: '{line}' inside PIN {pin['name']}")
                pin = None
            elif words == ["PORT"]:
                port = {"shapes": [], "class": []}
                layer = None
            elif terminated:
                pin["statements"].append((keyword, " ".join(exact(word) for word in words[1:])))
            else:
                raise LefError(f"{where}: unexpected statement in PIN {pin['name']}: {line}")
            continue

        # Statements of the macro
        if macro is not None:
            if keyword == "PIN" and len(words) == 2:
                if words[1] in macro["pins"]:
                    raise LefError(f"{where}: PIN {words[1]} is given twice")
                pin = macro["pins"][words[1]] = {"name": words[1], "statements": [], "ports": []}
            elif words == ["OBS"]:
                section = "OBS"
            elif keyword == "END":
                if words[1:] != [macro["name"]]:
                    raise LefError(f"{where}: '{line}' inside MACRO {macro['name']}")
                done = macro
                macro = None
            elif not terminated:
                raise LefError(f"{where}: unexpected statement in MACRO {macro['name']}: {line}")
            elif keyword == "SIZE":
                if len(words) != 4 or words[2] != "BY":
                    raise LefError(f"{where}: SIZE must read SIZE X BY Y")
                width, height = numbers([words[1], words[3]], 2, where)
                macro["statements"].append(("SIZE", f"{width} BY {height}"))
            elif keyword == "ORIGIN":
                macro["statements"].append(("ORIGIN", " ".join(numbers(words[1:], 2, where))))
            else:
                macro["statements"].append((keyword, " ".join(exact(word) for word in words[1:])))
            continue

        # Library header and the macro's start
        if keyword == "MACRO" and len(words) == 2:
            if words[1] != macro_name:
                raise LefError(f"{where}: MACRO {words[1]} where only {macro_name} was expected")
            if done is not None:
                raise LefError(f"{where}: MACRO {macro_name} is given twice")
            macro = {"name": words[1], "statements": [], "pins": {}}
        elif words == ["UNITS"]:
            section = "UNITS"
        elif words == ["END", "LIBRARY"]:
            section = "LIBRARY"
        elif keyword in HEADER_KEYWORDS and terminated and section is None:
            pass
        else:
            raise LefError(f"{where}: unexpected statement: {line}")

    if pin is not None or port is not None or macro is not None or section == "OBS":
        raise LefError(f"{path}: the file ends inside MACRO {macro_name}")
    if done is None:
        raise LefError(f"{path}: no MACRO {macro_name}")
    if not any(keyword == "SIZE" for keyword, _ in done["statements"]):
        raise LefError(f"{path}: MACRO {macro_name} has no SIZE")
    return done


def field_rows(record, name, statements, fixed):
    """The fixed fields first, each once at least, then the others by keyword."""
    rows = []
    for field in fixed:
        values = [value for keyword, value in statements if keyword == field]
        rows += [(record, name, field, value or ABSENT) for value in values or [ABSENT]]
    others = sorted((keyword, value) for keyword, value in statements if keyword not in fixed)
    rows += [(record, name, keyword, value or ABSENT) for keyword, value in others]
    return rows


def table_rows(macro):
    """Rows of the table in their fixed order: outline, then each pin by name."""
    rows = field_rows("outline", macro["name"], macro["statements"], OUTLINE_FIELDS)
    for name in sorted(macro["pins"]):
        pin = macro["pins"][name]
        rows += field_rows("pin", name, pin["statements"], PIN_FIELDS)
        ports = sorted(pin["ports"], key=lambda port: ([key for key, _ in sorted(port["shapes"])], port["class"]))
        for index, port in enumerate(ports, 1):
            rows += [("port", name, str(index), f"CLASS {value}") for value in sorted(port["class"])]
            rows += [("port", name, str(index), text) for _, text in sorted(port["shapes"])]
    for row in rows:
        if any("\t" in value or "\n" in value for value in row):
            raise LefError(f"a tab or line break in {' '.join(row)}")
    return rows


def summary(rows):
    size = next((value for record, _, field, value in rows if record == "outline" and field == "SIZE"), ABSENT)
    pins = len({name for record, name, _, _ in rows if record == "pin"})
    shapes = sum(1 for record, _, _, value in rows if record == "port" and not value.startswith("CLASS "))
    return f"SIZE {size}, {pins} pins, {shapes} pin shapes"


def read_table(path):
    """The header line and the rows of a table that this script wrote."""
    with open(path) as stream:
        lines = stream.read().split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    if not lines or not lines[0].startswith("# Written by scripts/abstract_pins.py "):
        raise LefError(f"{path}:1: the first line does not say that scripts/abstract_pins.py wrote the table")
    if len(lines) < 2 or lines[1] != "\t".join(COLUMNS):
        raise LefError(f"{path}:2: the column line must read {' '.join(COLUMNS)}")
    rows = []
    for number, line in enumerate(lines[2:], 3):
        fields = tuple(line.split("\t"))
        if len(fields) != len(COLUMNS) or not all(fields) or fields[0] not in ("outline", "pin", "port"):
            raise LefError(f"{path}:{number}: unreadable row '{line}'")
        rows.append(fields)
    if not any(record == "outline" and field == "SIZE" and value != ABSENT for record, _, field, value in rows):
        raise LefError(f"{path}: no outline SIZE row")
    return lines[0], rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("abstract", help="LEF abstract of the block")
    parser.add_argument("--macro", default="shinyanga_ddp")
    parser.add_argument("--source", required=True, help="what the abstract was built from, for the header line")
    parser.add_argument("--output", "-o", help="table to write (default: standard output)")
    args = parser.parse_args()

    try:
        content = Path(args.abstract).read_bytes()
        rows = table_rows(read_abstract(args.abstract, args.macro))
    except (OSError, LefError) as error:
        print(f"FAIL {error}", file=sys.stderr)
        return 1
    command = " ".join(["python3 scripts/abstract_pins.py", shlex.quote(args.abstract), "--macro", shlex.quote(args.macro),
                        "--source", shlex.quote(args.source)])
    header = (f"# Written by scripts/abstract_pins.py from {args.source} "
              f"(LEF sha256 {hashlib.sha256(content).hexdigest()}): {command}")
    text = "\n".join([header, "\t".join(COLUMNS)] + ["\t".join(row) for row in rows]) + "\n"
    print(f"Read {args.abstract}: {summary(rows)}", file=sys.stderr)
    if args.output:
        Path(args.output).write_text(text)
        print(f"Wrote {args.output}: {len(rows)} rows", file=sys.stderr)
    else:
        sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
