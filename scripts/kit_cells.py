#!/usr/bin/env python3
"""Simulation views of the kit cells in a netlist."""

import os
import re
import sys

# The PDK ships behavioral models for the RVT cells alone, so each LVT and SLVT cell gets a
# module that instantiates its RVT twin.
MODEL_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]
THRESHOLD_SUFFIX = re.compile(r"_ASAP7_75t_(L|SL)$")
SEQUENTIAL_CELL = re.compile(r"^(SDF|DFF|DHL|DLL)\w*_ASAP7_75t_(R|L|SL)$")
INSTANCE = re.compile(r"^\s*([A-Za-z]\w*_ASAP7_75t_(?:R|L|SL))\s+\S")


def model_folder():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise OSError("FLOW_HOME is not set, so the cell models cannot be found")
    return os.path.join(flow_home, "platforms", "asap7", "verilog", "stdcell")


def model_paths():
    paths = [os.path.join(model_folder(), file) for file in MODEL_FILES]
    for path in paths:
        if not os.path.isfile(path):
            raise OSError(f"no cell model file {path}")
    return paths


def base_master(master):
    return THRESHOLD_SUFFIX.sub("_ASAP7_75t_R", master)


def read_models():
    models = {}
    for path in model_paths():
        text = open(path).read()
        for match in re.finditer(r"^module\s+(\w+)\s*(\((.*?)\))?\s*;(.*?)^endmodule", text, re.S | re.M):
            name, ports, body = match.group(1), match.group(3) or "", match.group(4)
            directions = {}
            for kind, names in re.findall(r"^\s*(input|output)\s+(?:reg\s+)?([\w\s,]+);", body, re.M):
                for port in names.split(","):
                    directions[port.strip()] = kind
            order = [port.strip() for port in ports.split(",") if port.strip()]
            models[name] = {"order": order, "directions": directions}
    return models


def write_threshold_cells(path, masters, models):
    with open(path, "w") as cells:
        for master in sorted(masters):
            twin = base_master(master)
            if twin not in models:
                raise OSError(f"no model for {master} or {twin}")
            order = models[twin]["order"]
            cells.write(f"module {master} ({', '.join(order)});\n")
            for port in order:
                cells.write(f"  {models[twin]['directions'][port]} {port};\n")
            connections = ", ".join(f".{port}({port})" for port in order)
            cells.write(f"  {twin} u_cell ({connections});\n")
            cells.write("endmodule\n\n")


# The kit's flops are primitives whose outputs switch at once, so a flop behind a clock gate or a
# clock buffer takes its neighbour's new value at the same edge. Each sequential cell therefore gets
# a wrapper that passes its outputs on by nonblocking assignment, as a clock-to-output delay would.
def write_delayed_flops(path, masters, models):
    with open(path, "w") as cells:
        for master in sorted(masters):
            twin = base_master(master)
            model = models[twin]
            order = model["order"]
            outputs = [port for port in order if model["directions"][port] == "output"]
            cells.write(f"module {master}_delayed ({', '.join(order)});\n")
            for port in order:
                cells.write(f"  {model['directions'][port]}{' reg' if port in outputs else ''} {port};\n")
            for port in outputs:
                cells.write(f"  wire {port}_raw;\n")
                cells.write(f"  always @({port}_raw) {port} <= {port}_raw;\n")
            connections = ", ".join(f".{port}({port}_raw)" if port in outputs else f".{port}({port})" for port in order)
            cells.write(f"  {twin} u_cell ({connections});\n")
            cells.write("endmodule\n\n")


def write_delayed_netlist(source, path, masters):
    pattern = re.compile(r"^(\s*)(" + "|".join(sorted(masters)) + r")(\s)", re.M)
    text, count = pattern.subn(r"\1\2_delayed\3", open(source).read())
    open(path, "w").write(text)
    return count


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: kit_cells.py NETLIST FOLDER")
    netlist, folder = sys.argv[1:]
    print(f"cells: reading {netlist}", flush=True)
    try:
        masters = set()
        for line in open(netlist):
            match = INSTANCE.match(line)
            if match:
                masters.add(match.group(1))
        models = read_models()
        os.makedirs(folder, exist_ok=True)
        flops = {master for master in masters if SEQUENTIAL_CELL.match(master)}
        write_threshold_cells(os.path.join(folder, "threshold_cells.v"),
                              {master for master in masters if THRESHOLD_SUFFIX.search(master)}, models)
        write_delayed_flops(os.path.join(folder, "delayed_flops.v"), flops, models)
        count = write_delayed_netlist(netlist, os.path.join(folder, "netlist_delayed.v"), flops)
    except OSError as error:
        sys.exit(f"cells: FAIL: {error}")
    print(f"cells: models for {len(masters)} masters and {count} flops in {folder}", flush=True)


if __name__ == "__main__":
    main()
