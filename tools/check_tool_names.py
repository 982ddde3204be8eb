#!/usr/bin/env python3
"""Tool names outside tools/"""

import argparse
import re
import subprocess
import sys
from pathlib import Path

NAMES = ("gatesyn", "laypnr", "poppy", "eqcheck")
PATTERN = re.compile(rb"\b(" + b"|".join(name.encode() for name in NAMES) + rb")\b", re.IGNORECASE)


def listed_files(root):
    """Every file that git tracks or would add, less those deleted in the work tree."""
    def git(*options):
        result = subprocess.run(["git", "-C", str(root), "ls-files", "-z", *options], capture_output=True)
        if result.returncode != 0:
            raise RuntimeError(result.stderr.decode(errors="replace").strip() or f"git ls-files exit {result.returncode}")
        return {name for name in result.stdout.decode().split("\0") if name}

    return sorted(git("--cached", "--others", "--exclude-standard") - git("--deleted"))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("files", nargs="*", help="paths under --root to read in place of git's list")
    parser.add_argument("--root", default=".", help="the repository's top folder")
    args = parser.parse_args()

    root = Path(args.root)
    try:
        files = args.files or listed_files(root)
    except (OSError, RuntimeError) as error:
        print(f"FAIL cannot list the repository's files: {error}")
        return 1
    if not files:
        print(f"FAIL no file listed under {root}")
        return 1

    read = 0
    hits = []
    for name in files:
        if Path(name).parts[0] == "tools":
            continue
        try:
            content = (root / name).read_bytes()
        except OSError as error:
            print(f"FAIL cannot read {name}: {error}")
            return 1
        read += 1
        for number, line in enumerate(content.splitlines(), 1):
            if PATTERN.search(line):
                hits.append(f"{name}:{number}: {line.decode(errors='replace').strip()[:160]}")

    for hit in hits:
        print(hit)
    print(f"Tool names: {read} files outside tools/ read, {len(hits)} lines name {', '.join(NAMES)}")
    if hits:
        print("FAIL only tools/ may name the synthesis, layout, simulation and equivalence tools")
        return 1
    print("TOOL NAMES PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
