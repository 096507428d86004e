#!/usr/bin/env python3
"""Completeness check of one release's hand-off views."""

import argparse
import hashlib
import os
import re
import sys

from kit_cells import base_master, model_folder, read_models
from scan_shift_sim import Design, ScanError, expand, read_macro_pins, read_netlist

CORNERS = ("slow", "fast")
MODES = ("func", "shift")
SHIFT_PERIOD = 10000.0
INTERFACES = (
    ("descriptors", re.compile(r"^desc_")),
    ("issue", re.compile(r"^issue\d_")),
    ("completions", re.compile(r"^cmpl\d_")),
    ("reports", re.compile(r"^rpt_")),
    ("APB", re.compile(r"^p(sel|enable|write|addr|wdata|rdata|ready|slverr)\b")),
    ("scan data", re.compile(r"^scan_(in|out)\[")),
    ("resets", re.compile(r"^(rst_n|presetn)$")),
)

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[^\s{}();:,"\\]+|[{}();:,]')
LIBERTY_COMMENT = re.compile(r"/\*.*?\*/", re.S)

failures = []


def say(text):
    print(f"handoff: {text}", flush=True)


def fail(text):
    say(f"FAIL: {text}")
    failures.append(text)


def present(path):
    """True when the view exists and holds something."""
    if not os.path.isfile(path):
        fail(f"{path} is missing")
        return False
    if os.path.getsize(path) == 0:
        fail(f"{path} is empty")
        return False
    return True


# Liberty reading

def read_liberty(path):
    tokens = LIBERTY_TOKEN.findall(LIBERTY_COMMENT.sub(" ", open(path).read()))
    root = {"name": "", "args": [], "attrs": {}, "groups": []}
    stack = [root]
    position = 0
    while position < len(tokens):
        name = tokens[position]
        if name == "}":
            stack.pop()
            position += 1
            continue
        following = tokens[position + 1] if position + 1 < len(tokens) else ""
        if following == ":":
            end = tokens.index(";", position)
            stack[-1]["attrs"][name] = " ".join(tokens[position + 2:end]).strip('"')
            position = end + 1
        elif following == "(":
            end = tokens.index(")", position)
            args = [token.strip('"') for token in tokens[position + 2:end] if token != ","]
            if end + 1 < len(tokens) and tokens[end + 1] == "{":
                group = {"name": name, "args": args, "attrs": {}, "groups": []}
                stack[-1]["groups"].append(group)
                stack.append(group)
                position = end + 2
            else:
                stack[-1]["attrs"][name] = args
                position = end + 2 if end + 1 < len(tokens) and tokens[end + 1] == ";" else end + 1
        else:
            raise ValueError(f"{path}: unparsed Liberty near '{name} {following}'")
    if len(stack) != 1:
        raise ValueError(f"{path}: {len(stack) - 1} groups left open")
    libraries = [group for group in root["groups"] if group["name"] == "library"]
    if not libraries:
        raise ValueError(f"{path} holds no library group")
    return libraries[0]


def groups(group, name):
    return [child for child in group["groups"] if child["name"] == name]


def numbers(text):
    return [float(value) for value in text.split(",")]


def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    upper = next((index for index, value in enumerate(axis) if value >= point), len(axis) - 1)
    upper = min(max(upper, 1), len(axis) - 1)
    low, high = axis[upper - 1], axis[upper]
    share = (point - low) / (high - low)
    return values[upper - 1] + share * (values[upper] - values[upper - 1])


def lookup(table, templates, point):
    """Value of a table at the point given for each template variable."""
    rows = [numbers(row) for row in table["attrs"]["values"]]
    template = templates.get(table["args"][0] if table["args"] else "scalar")
    if template is None:
        return rows[0][0]
    variables = [template["attrs"].get(f"variable_{axis}") for axis in (1, 2)]
    indices = [numbers((table["attrs"].get(f"index_{axis}") or template["attrs"].get(f"index_{axis}") or ["0"])[0])
               for axis in (1, 2)]
    if variables[1] is None:
        return interpolate(indices[0], rows[0], point[variables[0]])
    across = [interpolate(indices[1], row, point[variables[1]]) for row in rows]
    return interpolate(indices[0], across, point[variables[0]])


def check_liberty(path, design, corner, point):
    library = read_liberty(path)
    templates = {template["args"][0]: template for template in groups(library, "lu_table_template")}
    cells = [cell for cell in groups(library, "cell") if cell["args"] == [design]]
    if not cells:
        fail(f"{path} has no cell {design}")
        return None
    pins = {pin["args"][0]: pin for pin in groups(cells[0], "pin")}
    for bus in groups(cells[0], "bus"):
        pins.update({pin["args"][0]: pin for pin in groups(bus, "pin")})
    clocks = sorted(name for name, pin in pins.items() if pin["attrs"].get("clock") == "true")
    say(f"{corner} Liberty {library['args'][0]}: {len(pins)} pins, clocks {', '.join(clocks) or 'none'}, "
        f"{library['attrs'].get('nom_voltage')} V, {library['attrs'].get('nom_temperature')} C")
    if not clocks:
        fail(f"{path} declares no clock pin")
        return None

    # Gather arcs by kind, clock and pin
    arcs = {}
    counts = {}
    for name, pin in pins.items():
        for timing in groups(pin, "timing"):
            kind = timing["attrs"].get("timing_type", "combinational")
            related = timing["attrs"].get("related_pin", "")
            if kind == "rising_edge":
                kind = "output early" if "sdf_cond" in timing["attrs"] else "output late"
            counts[kind] = counts.get(kind, 0) + 1
            tables = {table["name"]: table for table in timing["groups"]}
            if kind in ("setup_rising", "hold_rising"):
                value = max(lookup(tables[name], templates, point)
                            for name in ("rise_constraint", "fall_constraint") if name in tables)
            elif kind.startswith("output"):
                values = [lookup(tables[name], templates, point) for name in ("cell_rise", "cell_fall") if name in tables]
                value = min(values) if kind == "output early" else max(values)
            elif kind == "combinational":
                value = max(lookup(tables[name], templates, point) for name in ("cell_rise", "cell_fall") if name in tables)
            elif kind in ("min_clock_tree_path", "max_clock_tree_path"):
                value = lookup(tables["cell_rise"], templates, point)
            elif kind == "minimum_period":
                value = lookup(tables["rise_constraint"], templates, point)
            else:
                continue
            ends = arcs.setdefault((kind, related or name), {})
            choose = min if kind == "output early" else max
            ends[name] = choose(ends.get(name, value), value)
    say(f"{corner} arcs: " + ", ".join(f"{kind} {count}" for kind, count in sorted(counts.items())))

    # Require checks and outputs on every clock
    for clock in clocks:
        checks = sum(len(arcs.get((kind, clock), {})) for kind in ("setup_rising", "hold_rising"))
        outputs = sum(len(arcs.get((kind, clock), {})) for kind in ("output early", "output late"))
        latency = [arcs.get((kind, clock), {}).get(clock) for kind in ("min_clock_tree_path", "max_clock_tree_path")]
        period = arcs.get(("minimum_period", clock), {}).get(clock)
        if checks == 0 or outputs == 0:
            fail(f"{path}: clock {clock} has {checks} setup and hold arcs and {outputs} output arcs")
        if None in latency:
            fail(f"{path}: clock {clock} carries no clock tree latency")
        else:
            say(f"{corner} {clock}: latency {latency[0]:.1f} to {latency[1]:.1f} ps, "
                + (f"minimum period {period:.1f} ps, " if period is not None else "")
                + f"{checks} setup and hold arcs, {outputs} output arcs")

    # Summarize each interface
    kinds = (("setup_rising", "setup", max), ("hold_rising", "hold", max), ("output late", "latest output", max),
             ("output early", "earliest output", min))
    for interface, pattern in INTERFACES:
        for clock in clocks:
            found = []
            for kind, label, choose in kinds:
                values = [value for name, value in arcs.get((kind, clock), {}).items() if pattern.match(name)]
                if values:
                    found.append(f"{label} {choose(values):.1f} ps")
            if found:
                say(f"{corner} {interface} on {clock}: {', '.join(found)}")
        through = [value for (kind, related), ends in arcs.items() if kind == "combinational" and pattern.match(related)
                   for value in ends.values()]
        if through:
            say(f"{corner} {interface} through to outputs: {len(through)} pin pairs, longest {max(through):.1f} ps")
    return set(pins)


# Other views

def check_lef(path, design):
    macro = None
    size = None
    signal = set()
    supply = set()
    current = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            macro = words[1]
        elif len(words) >= 4 and words[0] == "SIZE" and macro:
            size = f"{words[1]} x {words[3]} um"
        elif len(words) >= 2 and words[0] == "PIN":
            current = words[1]
            signal.add(current)
        elif current and len(words) >= 2 and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
            signal.discard(current)
            supply.add(current)
        elif current and words[:2] == ["END", current]:
            current = None
    if macro != design:
        fail(f"{path} holds macro {macro}, not {design}")
    if not signal:
        fail(f"{path} has no signal pins")
    if not supply:
        fail(f"{path} has no supply pins")
    say(f"LEF {macro}: {size}, {len(signal)} signal pins, supply pins {', '.join(sorted(supply)) or 'none'}")
    return signal


def check_netlist(path, design):
    module = read_netlist(path)
    if module["name"] != design:
        fail(f"{path} ends with module {module['name']}, not {design}")
    ports = {bit for name in module["ports"] for bit in expand(module, [name])}
    say(f"netlist {module['name']}: {len(ports)} port bits, {len(module['instances'])} instances")

    # Trace every chain from scan_in to scan_out
    models = read_models()
    masters = {master for master, _ in module["instances"].values()}
    lef_folder = os.path.join(model_folder(), "..", "..", "lef")
    macros = {master: read_macro_pins(lef_folder, master) for master in masters if base_master(master) not in models}
    design_view = Design(module, models, macros)
    chains = sorted(int(bit[8:-1]) for bit in ports if bit.startswith("scan_in["))
    if not chains:
        fail(f"{path} has no scan_in port")
    for chain in chains:
        try:
            flops, inverted = design_view.trace(chain)
        except ScanError as error:
            fail(f"{path}: {error}")
            continue
        say(f"scan chain {chain}: {len(flops)} flops, {'inverting' if inverted else 'not inverting'}")
    return ports


def check_spef(path, design, corner):
    """Total capacitance and a digest of the network of every net."""
    nets = {}
    current = None
    with open(path) as spef:
        if not spef.readline().startswith("*SPEF"):
            fail(f"{path} does not start with *SPEF")
            return None
        for line in spef:
            if line.startswith("//"):
                say(f"{corner} SPEF note: {line[2:].strip()}")
            elif line.startswith("*DESIGN ") and line.split()[1].strip('"') != design:
                fail(f"{path} describes {line.split()[1]}, not {design}")
            elif line.startswith("*D_NET"):
                words = line.split()
                current = words[1]
                nets[current] = [float(words[2]), hashlib.sha256()]
            elif current:
                if line.startswith("*END"):
                    nets[current][1] = nets[current][1].hexdigest()
                    current = None
                else:
                    nets[current][1].update(line.encode())
    if not nets:
        fail(f"{path} has no nets")
    say(f"{corner} SPEF: {len(nets)} nets, {sum(total for total, _ in nets.values()):.1f} pF in all")
    return nets


def compare_spef(slow, fast):
    if set(slow) != set(fast):
        fail(f"slow and fast SPEF name different nets ({len(set(slow) ^ set(fast))} apart)")
        return
    totals = sum(1 for net in slow if abs(slow[net][0] - fast[net][0]) > 1e-9)
    networks = sum(1 for net in slow if slow[net][1] != fast[net][1])
    say(f"slow and fast SPEF: {totals} of {len(slow)} nets differ in total capacitance, "
        f"{networks} in their RC network")


def check_sdc(path, mode, period):
    text = open(path).read()
    clocks = dict(re.findall(r"^create_clock -name (\S+) -period ([\d.]+)", text, re.M))
    delays = len(re.findall(r"^set_(input|output)_delay ", text, re.M))
    drivers = len(re.findall(r"^set_driving_cell ", text, re.M))
    say(f"{mode} SDC: clocks " + ", ".join(f"{name} {float(value):g} ps" for name, value in sorted(clocks.items()))
        + f", {delays} port delays, {drivers} driving cell lines")
    expected = period if mode == "func" else SHIFT_PERIOD
    if "clk" not in clocks:
        fail(f"{path} creates no clock clk")
    elif abs(float(clocks["clk"]) - expected) > 0.01:
        fail(f"{path}: clk period {clocks['clk']} ps, expected {expected:g}")
    if delays == 0:
        fail(f"{path} sets no port delay")


def check_gds(path):
    with open(path, "rb") as gds:
        head = gds.read(4)
        gds.seek(max(0, os.path.getsize(path) - 2048))
        tail = gds.read().rstrip(b"\0")
    if head != b"\x00\x06\x00\x02":
        fail(f"{path} does not start with a GDS header record")
    elif not tail.endswith(b"\x00\x04\x04"):
        fail(f"{path} does not end with an ENDLIB record")
    else:
        say(f"GDS: {os.path.getsize(path) / 1e6:.1f} MB, header and end of library present")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="hand-off folder of one release")
    parser.add_argument("--design", default="viviers_ccs")
    parser.add_argument("--period", type=float, required=True, help="functional clk period (ps)")
    parser.add_argument("--transition", type=float, default=20.0, help="input transition for the arcs (ps)")
    parser.add_argument("--load", type=float, default=4.0, help="output load for the arcs (fF)")
    args = parser.parse_args()
    view = os.path.join(args.folder, args.design)
    point = {"related_pin_transition": args.transition, "input_net_transition": args.transition,
             "constrained_pin_transition": args.transition, "total_output_net_capacitance": args.load}
    say(f"checking {args.folder}, arcs at {args.transition:g} ps input transition and {args.load:g} fF load")

    # Check each view
    pin_sets = {}
    spef_nets = {}
    try:
        if present(f"{view}.gds"):
            check_gds(f"{view}.gds")
        if present(f"{view}.lef"):
            pin_sets["LEF"] = check_lef(f"{view}.lef", args.design)
        if present(f"{view}.v"):
            pin_sets["netlist"] = check_netlist(f"{view}.v", args.design)
        for corner in CORNERS:
            if present(f"{view}_{corner}.lib"):
                pins = check_liberty(f"{view}_{corner}.lib", args.design, corner, point)
                if pins is not None:
                    pin_sets[f"{corner} Liberty"] = pins
            if present(f"{view}_{corner}_shift.lib"):
                pins = check_liberty(f"{view}_{corner}_shift.lib", args.design, f"{corner} shift", point)
                if pins is not None:
                    pin_sets[f"{corner} shift Liberty"] = pins
            if present(f"{view}_{corner}.spef"):
                spef_nets[corner] = check_spef(f"{view}_{corner}.spef", args.design, corner)
        for mode in MODES:
            if present(f"{view}_{mode}.sdc"):
                check_sdc(f"{view}_{mode}.sdc", mode, args.period)
    except (OSError, ScanError, ValueError, KeyError, IndexError) as error:
        fail(f"could not read a view: {error}")

    # Compare the pins and the parasitics across views
    if len(pin_sets) > 1:
        names = sorted(pin_sets)
        reference = pin_sets[names[0]]
        differing = [name for name in names[1:] if pin_sets[name] != reference]
        for name in differing:
            extra = sorted(pin_sets[name] - reference)[:3]
            lacking = sorted(reference - pin_sets[name])[:3]
            fail(f"{name} pins differ from the {names[0]}: extra {extra}, lacking {lacking}")
        if not differing:
            say(f"{', '.join(names)} agree on {len(reference)} pins")
    if len(spef_nets) == 2 and None not in spef_nets.values():
        compare_spef(spef_nets["slow"], spef_nets["fast"])

    if failures:
        say(f"{len(failures)} failures")
        sys.exit(1)
    say("every view is present and complete: PASS")


if __name__ == "__main__":
    main()
