#!/usr/bin/env python3
"""Testbench runs in Verilator"""

import json
import os
import subprocess
import sys
import time

root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
design_file = os.environ.get("BENCH_DESIGN", "design.json")
design = json.load(open(os.path.join(root, design_file)))
build = os.path.join(root, "build", os.environ.get("BENCH_BUILD", "bench"))

# Collect the sources in compile order
cell_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
cell_models = [os.path.join(cell_dir, name) for name in
               ("asap7sc7p5t_SEQ_RVT_TT_220101.v", "asap7sc7p5t_AO_RVT_TT_201020.v")]
sources = sorted(f"tb/macros/{name}" for name in os.listdir(os.path.join(root, "tb/macros")))
sources += design["files"] + cell_models + design["bench"]["files"]
for source in sources:
    path = source if os.path.isabs(source) else os.path.join(root, source)
    if not os.path.exists(path):
        sys.exit(f"bench: missing source {source}")

# Build the bench
threads = os.environ.get("BENCH_THREADS", "4")
os.makedirs(build, exist_ok=True)
top = design["bench"]["top"]
command = ["verilator", "--binary", "--timing", "-Wno-fatal", "--timescale", "1ns/1ps",
           "-j", threads, "--top-module", top, "-Mdir", os.path.join(build, "obj")] + sources
print(f"bench: building {top} from {len(sources)} files", flush=True)
result = subprocess.run(command, cwd=root, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
open(os.path.join(build, "build.log"), "w").write(result.stdout)
if result.returncode != 0:
    print(result.stdout[-3000:])
    sys.exit("bench: build failed")

# Run every entry of the bench
period = design["clocks"][0]["period_ns"]
binary = os.path.join(build, "obj", f"V{top}")
passed = 0
failed = 0
only = os.environ.get("BENCH_ONLY", "").split()
for plusargs in design["bench"]["plusargs"]:
    if only and not any(f"+test={test} " in plusargs + " " for test in only):
        continue
    name = plusargs.replace("+", "").replace(" ", ",")
    start = time.time()
    try:
        run = subprocess.run([binary] + plusargs.split() + [f"+period_ns={period}"], cwd=root,
                             stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=120)
        output = run.stdout
        code = run.returncode
    except subprocess.TimeoutExpired:
        output = ""
        code = -1
    open(os.path.join(build, f"{name}.log"), "w").write(output)
    # Skip the statistics lines that Verilator adds after the finish
    lines = [line for line in output.splitlines() if line.strip() and not line.startswith("- ")]
    verdict = lines[-1] if lines else "no output"
    good = code == 0 and verdict.startswith("BENCH PASS") and "BENCH FAIL" not in output
    figures = [line for line in lines if line.startswith("FIGURE ")]
    print(f"bench: {name:28s} {time.time() - start:6.2f} s  {verdict[:100]}", flush=True)
    for figure in figures:
        print(f"bench:   {figure}")
    if good:
        passed += 1
    else:
        failed += 1

print(f"bench: {passed} passed, {failed} failed")
sys.exit(1 if failed else 0)
