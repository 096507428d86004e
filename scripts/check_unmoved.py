#!/usr/bin/env python3
"""Cells that an ECO left alone must stand where the start layout placed them.

An instance counts as left alone when it is in both layouts with the same master. Fill and tap cells are
laid again after each round, so they are left out. Any other left-alone cell with a new location, orientation
or placement status fails the check. With --resized-too, a cell with a new master must stand still as well.
"""

import argparse
import re
import sys

PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
ENTRY = re.compile(r"^-\s+(\S+)\s+(\S+)(.*)$", re.S)
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|COVER|UNPLACED)\s*(?:\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+))?")


def components(path):
    """Instances of a DEF with master and placement, by name."""
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"unmoved: {error}")
    match = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.S | re.M)
    if not match:
        sys.exit(f"unmoved: {path} has no COMPONENTS section")
    cells = {}
    for number, chunk in enumerate(match.group(2).split(";"), start=1):
        chunk = " ".join(chunk.split())
        if not chunk:
            continue
        entry = ENTRY.match(chunk)
        if not entry:
            sys.exit(f"unmoved: component {number} of {path} is not a component entry: {chunk[:80]}")
        name, master, rest = entry.groups()
        place = PLACEMENT.search(rest)
        if not place:
            sys.exit(f"unmoved: {name} in {path} has no placement")
        cells[name] = (master, place.groups())
    if len(cells) != int(match.group(1)):
        sys.exit(f"unmoved: {path} declares {match.group(1)} components and lists {len(cells)}")
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="DEF of the layout that the rounds start from")
    parser.add_argument("--final", required=True, help="DEF of the last round")
    parser.add_argument("--resized-too", action="store_true", help="hold resized cells to their places as well")
    args = parser.parse_args()

    start = components(args.start)
    final = components(args.final)
    kept = [name for name in start if name in final and (args.resized_too or start[name][0] == final[name][0])
            and not PHYSICAL.match(start[name][0])]
    if not kept:
        sys.exit("unmoved: no instance is in both layouts with the same master")
    moved = [name for name in kept if start[name][1] != final[name][1]]
    kind = "are in both layouts" if args.resized_too else "kept their master"
    print(f"unmoved: {len(kept)} instances {kind}, {len(moved)} of them moved")
    for name in moved[:20]:
        print(f"unmoved: {name} {start[name][1]} -> {final[name][1]}")
    if moved:
        print("unmoved: FAIL")
        sys.exit(1)
    print("unmoved: PASS")


if __name__ == "__main__":
    main()
