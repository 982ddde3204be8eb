#!/usr/bin/env python3
"""Abstract outline and pins against a release's table"""

import argparse
import difflib
import sys
from pathlib import Path

from abstract_pins import COLUMNS, LefError, read_abstract, read_table, summary, table_rows

SHOWN = 20


def differences(release, current):
    """Rows of the release's table and of the abstract that differ, in table order, marked - and +."""
    lines = []
    matcher = difflib.SequenceMatcher(None, release, current, autojunk=False)
    for tag, release_start, release_end, current_start, current_end in matcher.get_opcodes():
        if tag == "equal":
            continue
        lines += [("-", row) for row in release[release_start:release_end]]
        lines += [("+", row) for row in current[current_start:current_end]]
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("abstract", help="LEF abstract of the block")
    parser.add_argument("release", help="the release's table, written by scripts/abstract_pins.py")
    parser.add_argument("--macro", default="shinyanga_ddp")
    parser.add_argument("--table", help="write the abstract's own table here")
    args = parser.parse_args()

    # Read both sides
    try:
        header, release = read_table(args.release)
        current = table_rows(read_abstract(args.abstract, args.macro))
    except (OSError, LefError) as error:
        print(f"FAIL {error}")
        return 1
    print(f"Release table {args.release}: {summary(release)}")
    print(f"  {header[2:]}")
    print(f"Abstract {args.abstract}: {summary(current)}")
    if args.table:
        Path(args.table).parent.mkdir(parents=True, exist_ok=True)
        Path(args.table).write_text("\n".join(["\t".join(COLUMNS)] + ["\t".join(row) for row in current]) + "\n")
        print(f"Abstract's table: {args.table}")

    # Compare row for row, in the table's order
    changed = differences(release, current)
    if not changed:
        print(f"ABSTRACT MATCHES THE RELEASE: outline and every pin, {len(current)} rows equal")
        return 0
    print("First differences (- release table, + abstract):")
    for mark, row in changed[:SHOWN]:
        print(f"  {mark} {'  '.join(row)}")
    if len(changed) > SHOWN:
        print(f"  and {len(changed) - SHOWN} more rows")
    outline = sorted({row[2] for _, row in changed if row[0] == "outline"})
    pins = sorted({row[1] for _, row in changed if row[0] != "outline"})
    parts = []
    if outline:
        parts.append(f"outline {', '.join(outline)}")
    if pins:
        parts.append(f"{len(pins)} pin{'' if len(pins) == 1 else 's'} ({', '.join(pins[:8])}{', ...' if len(pins) > 8 else ''})")
    print(f"FAIL {len(changed)} rows differ: {'; '.join(parts)}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
