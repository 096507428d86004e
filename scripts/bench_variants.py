#!/usr/bin/env python3
"""Testbench sweeps over seeds, sizes and altered copies of the RTL"""

import argparse
import json
import os
import shutil
import subprocess
import sys
import time

root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
top = "viviers_ccs_tb"
period_ns = 1.2987


def fail(text):
    sys.exit(f"bench_variants: FAIL: {text}")


def build(source_root, rtl_dir, slots, out, threads):
    """Build the testbench at the given size from rtl_dir, and return the binary"""
    design = json.load(open(os.path.join(source_root, "design.json")))
    cell_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
    cells = [os.path.join(cell_dir, name) for name in
             ("asap7sc7p5t_SEQ_RVT_TT_220101.v", "asap7sc7p5t_AO_RVT_TT_201020.v")]
    macro_dir = os.path.join(source_root, "tb/macros")
    macros = sorted(os.path.join(macro_dir, name) for name in os.listdir(macro_dir))

    # Set the size in a copy of the top, because -G would reach the testbench only
    os.makedirs(out, exist_ok=True)
    top_rtl = os.path.join(rtl_dir, "viviers_ccs.sv")
    lines = open(top_rtl).read().splitlines(keepends=True)
    marks = [i for i, line in enumerate(lines) if line.strip().startswith("parameter int CHUNK_SLOTS = ")]
    if len(marks) != 1:
        fail(f"{top_rtl} has {len(marks)} CHUNK_SLOTS defaults, expected 1")
    head, _, _ = lines[marks[0]].partition("=")
    lines[marks[0]] = f"{head}= {slots}\n"
    sized_top = os.path.join(out, "viviers_ccs.sv")
    open(sized_top, "w").writelines(lines)

    # List the design files from the chosen RTL folder
    sources = list(macros)
    for name in design["files"]:
        if os.path.basename(name) == "viviers_ccs.sv":
            sources.append(sized_top)
        else:
            sources.append(os.path.join(rtl_dir, os.path.basename(name)))
    sources += cells
    sources += [os.path.join(source_root, name) for name in design["bench"]["files"]]
    for source in sources:
        if not os.path.exists(source):
            fail(f"missing source {source}")

    print(f"bench_variants: building {slots} slots from {os.path.relpath(rtl_dir, root)} in "
          f"{os.path.relpath(out, root)}", flush=True)
    start = time.time()
    binary = os.path.join(out, "obj", f"V{top}")
    if os.path.exists(binary):
        os.remove(binary)
    command = ["verilator", "--binary", "--timing", "-j", str(threads), "--top-module", top,
               f"+define+CCS_TB_CHUNK_SLOTS={slots}", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--timescale", "1ns/1ps", "-Mdir", os.path.join(out, "obj")] + sources
    result = subprocess.run(command, cwd=root, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    open(os.path.join(out, "build.log"), "w").write(result.stdout)
    if result.returncode != 0 or not os.path.exists(binary):
        errors = [line for line in result.stdout.splitlines() if line.startswith("%Error")]
        print("\n".join(errors[:5]))
        fail(f"no testbench binary for {slots} slots, see {os.path.relpath(out, root)}/build.log")
    print(f"bench_variants: built in {time.time() - start:.0f} s", flush=True)
    return binary


def run(binary, plusargs, log, period=None):
    """Run one entry and return its verdict line and figures, with None for a run that gave no verdict"""
    try:
        result = subprocess.run([binary] + plusargs.split() + [f"+period_ns={period or period_ns}"], cwd=root,
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=300)
        output = result.stdout
        code = result.returncode
    except subprocess.TimeoutExpired as expired:
        output = expired.stdout.decode() if isinstance(expired.stdout, bytes) else (expired.stdout or "")
        code = None
    open(log, "w").write(output)

    # Skip the statistics lines that Verilator adds after the finish
    lines = [line for line in output.splitlines() if line.strip() and not line.startswith("- ")]
    verdict = lines[-1] if lines else ""
    figures = {}
    for line in lines:
        words = line.split()
        if len(words) == 3 and words[0] == "FIGURE":
            figures[words[1]] = int(words[2])
    if code is None or not (verdict.startswith("BENCH PASS") or verdict.startswith("BENCH FAIL")):
        return None, figures
    if verdict.startswith("BENCH PASS") and code != 0:
        return None, figures
    return verdict, figures


def apply_patch(patch, out):
    """Copy rtl/ into out and apply the patch there, failing on any rejected or fuzzy hunk"""
    copy = os.path.join(out, "rtl")
    if os.path.exists(copy):
        shutil.rmtree(copy)
    shutil.copytree(os.path.join(root, "rtl"), copy)
    result = subprocess.run(["patch", "-p1", "--forward", "--batch", "--fuzz=0", "--no-backup-if-mismatch",
                             "-i", os.path.abspath(patch)], cwd=out, stdout=subprocess.PIPE,
                            stderr=subprocess.STDOUT, text=True)
    print(result.stdout.rstrip())
    if result.returncode != 0:
        fail(f"{patch} does not apply to rtl/")
    return copy


def seeds(args):
    source_root = os.path.abspath(args.root)
    worst = {}
    failed = []
    for slots in args.sizes:
        binary = build(source_root, os.path.join(source_root, "rtl"), slots, os.path.join(args.out, str(slots)),
                       args.threads)
        worst[slots] = 0
        for seed in range(1, args.count + 1):
            plusargs = f"+test={args.test} +seed={seed}"
            log = os.path.join(args.out, str(slots), f"{args.test}_{seed}.log")
            verdict, figures = run(binary, plusargs, log, args.period)
            latency = figures.get("latency_cycles")
            shown = f"latency {latency if latency is not None else '-'}, " if args.test == "latency" else ""
            print(f"bench_variants: {slots} slots, seed {seed:3d}: {shown}{verdict or 'no verdict'}", flush=True)
            if latency is not None:
                worst[slots] = max(worst[slots], latency)
            elif args.test == "latency":
                failed.append(f"{slots} slots seed {seed}: no latency figure")
            if verdict is None or not verdict.startswith("BENCH PASS"):
                failed.append(f"{slots} slots seed {seed}: {verdict or 'no verdict'}")
    for slots in args.sizes:
        if args.test == "latency":
            print(f"bench_variants: worst latency at {slots} slots over seeds 1 to {args.count}: {worst[slots]} cycles")
    for text in failed:
        print(f"bench_variants: failing seed: {text}")
    if failed:
        fail(f"{len(failed)} failing seeds")
    print("bench_variants: PASS")


def copies(args):
    design = json.load(open(os.path.join(root, "design.json")))
    runs = [entry for entry in design["bench"]["plusargs"]
            if any(word in (f"+test={test}" for test in args.tests) for word in entry.split())]
    if not runs:
        fail(f"design.json lists no run of {', '.join(args.tests)}")
    missed = []
    for patch in args.patches:
        if not os.path.exists(patch):
            fail(f"missing patch {patch}")
    for patch in args.patches:
        name = os.path.splitext(os.path.basename(patch))[0]
        out = os.path.join(args.out, name)
        print(f"bench_variants: copy {name}", flush=True)
        rtl_dir = apply_patch(patch, out)
        for slots in args.sizes:
            binary = build(root, rtl_dir, slots, os.path.join(out, str(slots)), args.threads)
            caught = []
            for plusargs in runs:
                log = os.path.join(out, str(slots), plusargs.replace("+", "").replace(" ", "_") + ".log")
                verdict, _ = run(binary, plusargs, log, args.period)
                if verdict is None:
                    fail(f"{name} at {slots} slots: {plusargs} crashed or gave no verdict, see {log}")
                print(f"bench_variants: {name}, {slots} slots, {plusargs}: {verdict[:160]}", flush=True)
                if verdict.startswith("BENCH FAIL") and args.expect and args.expect not in open(log).read():
                    print(f"bench_variants: {name} fails {plusargs}, but its log has no '{args.expect}'")
                elif verdict.startswith("BENCH FAIL"):
                    caught.append(plusargs)
            if not caught:
                missed.append(f"{name} at {slots} slots")
    for text in missed:
        print(f"bench_variants: not caught: {text}")
    if missed:
        fail(f"{len(missed)} altered copies pass the runs of {', '.join(args.tests)}")
    print("bench_variants: PASS, every copy fails the bench")


def step_age_figures(log):
    """The exact step-age check's read length, tick, edge bracket and count of exact ages from a run's log"""
    figures = {"read": None, "tick": None, "bracket": None, "narrowed": None, "exact": None}
    for line in open(log).read().splitlines():
        text = line.split(": ", 1)[-1]
        words = text.split()
        if text.startswith("age read of ") and len(words) >= 8:
            figures["read"] = int(words[3])
            figures["tick"] = int(words[7])
        elif text.startswith("tick edge between cycles ") and len(words) >= 7:
            key = "narrowed" if "narrowing" in words else "bracket"
            figures[key] = int(words[6]) - int(words[4])
        elif text.endswith(" exact step ages") and len(words) == 4:
            figures["exact"] = int(words[0])
    return figures


def periods(args):
    """The errors test at each size and period, with the exact step-age check's figures"""
    source_root = os.path.abspath(args.root)
    rows = []
    failed = []
    for slots in args.sizes:
        binary = build(source_root, os.path.join(source_root, "rtl"), slots, os.path.join(args.out, str(slots)),
                       args.threads)
        for period in args.periods:
            plusargs = f"+test=errors +seed={args.seed}"
            log = os.path.join(args.out, str(slots), f"errors_{args.seed}_{period}.log")
            verdict, _ = run(binary, plusargs, log, period)
            figures = step_age_figures(log)
            rows.append((slots, period, figures, verdict or "no verdict"))
            print(f"bench_variants: {slots} slots at {period} ns: {(verdict or 'no verdict')[:120]}", flush=True)
            if verdict is None or not verdict.startswith("BENCH PASS"):
                failed.append(f"{slots} slots at {period} ns")
    keys = ("read", "tick", "bracket", "narrowed", "exact")
    print(f"{'slots':>6} {'period ns':>9} " + " ".join(f"{key:>8}" for key in keys) + "  verdict")
    for slots, period, figures, verdict in rows:
        shown = [str(figures[key]) if figures[key] is not None else "-" for key in keys]
        print(f"{slots:>6} {period:>9} " + " ".join(f"{value:>8}" for value in shown) + f"  {verdict[:60]}")
    for text in failed:
        print(f"bench_variants: failing run: {text}")
    if failed:
        fail(f"{len(failed)} failing runs")
    print("bench_variants: PASS")


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--out", required=True, help="build folder")
parser.add_argument("--sizes", type=lambda text: [int(size) for size in text.split(",")], default=[512, 1024])
parser.add_argument("--period", type=float, default=period_ns, help="clk period in ns of the seeds and copies runs")
parser.add_argument("--threads", type=int, default=int(os.environ.get("BENCH_THREADS", "4")))
modes = parser.add_subparsers(dest="mode", required=True)
seed_mode = modes.add_parser("seeds", help="one test over seeds 1 to COUNT at each size")
seed_mode.add_argument("--test", default="latency")
seed_mode.add_argument("--count", type=int, default=16)
seed_mode.add_argument("--root", default=root, help="checkout whose rtl/ and tb/ are built")
copy_mode = modes.add_parser("copies", help="altered copies of rtl/ that the bench must fail")
copy_mode.add_argument("--tests", default="timeout,random,latency", type=lambda text: text.split(","))
copy_mode.add_argument("--expect", default="", help="text that the log of a failing run must hold")
copy_mode.add_argument("patches", nargs="+")
period_mode = modes.add_parser("periods", help="test=errors at each size and clk period, with the step-age figures")
period_mode.add_argument("--periods", type=lambda text: [float(value) for value in text.split(",")],
                         default=[1.2987, 1.25, 1.1111, 1.0])
period_mode.add_argument("--seed", type=int, default=5)
period_mode.add_argument("--root", default=root, help="checkout whose rtl/ and tb/ are built")
args = parser.parse_args()
args.out = os.path.abspath(args.out)
if shutil.which("verilator") is None:
    fail("verilator is not on the PATH")
if args.mode == "seeds":
    seeds(args)
elif args.mode == "periods":
    periods(args)
else:
    copies(args)
