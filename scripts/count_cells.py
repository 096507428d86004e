#!/usr/bin/env python3
"""Cell count and threshold mix of a synthesized netlist."""

import re
import sys
from collections import Counter


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: count_cells.py NETLIST")
    print(f"cells: reading {sys.argv[1]}")
    counts = Counter()
    instance = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]]*)\s*\(")
    with open(sys.argv[1]) as netlist:
        for line in netlist:
            match = instance.match(line)
            if match and match.group(1) != "module":
                counts[match.group(1)] += 1
    if not counts:
        sys.exit("cells: no instances found")

    flavors = Counter()
    macros = 0
    for master, count in counts.items():
        vt = re.search(r"_ASAP7_75t_(R|L|SL)$", master)
        if vt:
            flavors[{"R": "RVT", "L": "LVT", "SL": "SLVT"}[vt.group(1)]] += count
        else:
            macros += count
    cells = sum(flavors.values())
    flops = sum(count for master, count in counts.items() if master.startswith(("DFF", "SDF")))
    print(f"cells: {cells} standard cells, {flops} flops, {macros} macros")
    for flavor in ("LVT", "RVT", "SLVT"):
        print(f"cells: {flavor} {flavors[flavor]} ({100.0 * flavors[flavor] / cells:.1f}%)")


if __name__ == "__main__":
    main()
