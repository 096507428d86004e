#!/usr/bin/env python3
"""Design descriptions of B0, B1, C0, the 1,024-slot derivative and the compact derivative, from the A0 one."""

import argparse
import json
import sys

B0_PERIOD_NS = 1.25
C0_PERIOD_NS = 1.1111
SLOTS_TOP = "build/d1024/rtl/viviers_ccs.sv"
COMPACT_SDC = "constraints/viviers_ccs_compact.sdc"
B1_SOURCES = "build/b1/src"


def set_core_period(design, source, period_ns):
    cores = [clock for clock in design["clocks"] if clock["port"] == "clk"]
    if len(cores) != 1:
        sys.exit(f"design: {source} must hold exactly one clock on port clk")
    cores[0]["period_ns"] = period_ns
    cores[0]["target_ns"] = period_ns


def replace_one(items, old, new, what, source):
    if items.count(old) != 1:
        sys.exit(f"design: {source} must list {old} once among its {what}")
    items[items.index(old)] = new


def derive(design, variant, source):
    if variant == "c0":
        set_core_period(design, source, C0_PERIOD_NS)
        return f"clk at {C0_PERIOD_NS} ns"
    set_core_period(design, source, B0_PERIOD_NS)
    if variant == "b0":
        return f"clk at {B0_PERIOD_NS} ns"
    if variant == "b1":
        design["files"] = [f"{B1_SOURCES}/{name}" for name in design["files"]]
        design["bench"]["files"] = [f"{B1_SOURCES}/{name}" for name in design["bench"]["files"]]
        return f"clk at {B0_PERIOD_NS} ns, the patched RTL and testbench from {B1_SOURCES}"
    if variant == "compact":
        replace_one(design["flow"]["sdc"], "constraints/viviers_ccs.sdc", COMPACT_SDC, "constraints", source)
        return f"clk at {B0_PERIOD_NS} ns and the compact constraints"

    # Take the sized copy of the top, the 128-row banks and the derivative's constraints
    replace_one(design["files"], "rtl/viviers_ccs.sv", SLOTS_TOP, "files", source)
    replace_one(design["macros"], "fakeregfile_64x64", "fakeregfile_128x64", "macros", source)
    replace_one(design["flow"]["sdc"], "constraints/viviers_ccs.sdc", "constraints/viviers_ccs_1024.sdc", "constraints", source)
    design["bench"]["defines"] = {"CCS_TB_CHUNK_SLOTS": "1024"}
    return f"clk at {B0_PERIOD_NS} ns, 1,024 slots from {SLOTS_TOP}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("variant", choices=("b0", "b1", "c0", "slots1024", "compact"))
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--write", action="store_true", help="write the target instead of comparing")
    args = parser.parse_args()

    with open(args.source) as handle:
        design = json.load(handle)
    change = derive(design, args.variant, args.source)
    wanted = json.dumps(design, indent=2) + "\n"

    # Write or compare
    if args.write:
        with open(args.target, "w") as handle:
            handle.write(wanted)
        print(f"design: {args.target} written with {change}")
        return
    try:
        with open(args.target) as handle:
            present = handle.read()
    except OSError as error:
        sys.exit(f"design: {error}")
    if present != wanted:
        sys.exit(f"design: {args.target} differs from {args.source} with {change}; run with --write")
    print(f"design: {args.target} matches {args.source} with {change}")


if __name__ == "__main__":
    main()
