#!/usr/bin/env python3
"""Floorplan and scan check of a placed Viviers-CCS layout."""

import argparse
import re
import sys
import tomllib
from collections import defaultdict

SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]


class CheckError(Exception):
    pass


def read_settings(paths):
    settings = {}
    for path in paths:
        with open(path) as text:
            for line in text:
                match = re.match(r"^set\s+(\w+)\s+(.*?)\s*$", line)
                if not match or match.group(2).endswith("{") and not match.group(2).endswith("}"):
                    continue
                value = match.group(2).strip("{}")
                settings[match.group(1)] = value
    path = " and ".join(paths)
    for name in ("core_utilization", "core_aspect", "core_margin", "macro_halo", "register_band",
                 "crossbar_band", "crossbar_density", "step_channel", "bank_channel",
                 "signal_layers", "step_table_master", "bank_master", "scan_chains",
                 "scan_core_chains", "north_pin_layer", "west_pin_layer", "west_pin_pitch"):
        if name not in settings:
            raise CheckError(f"settings: {name} is missing from {path}")
    return settings


def read_lefs(paths):
    masters = {}
    for path in paths:
        name = None
        with open(path) as text:
            for line in text:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": None, "class": ""}
                elif name and words[0] == "CLASS":
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    if not masters:
        raise CheckError("lef: no macros read")
    return masters


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "blockages": [], "wired_layers": set()}
    section = None
    statement = ""
    with open(path) as text:
        for line in text:
            stripped = line.strip()
            if not section:
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    design["dbu"] = int(stripped.split()[3])
                elif stripped.startswith("DIEAREA"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", stripped)]
                    design["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
                else:
                    match = re.match(r"^(COMPONENTS|PINS|NETS|BLOCKAGES|SPECIALNETS)\b", stripped)
                    if match:
                        section = match.group(1)
                        statement = ""
                continue
            if stripped.startswith("END " + section):
                section = None
                continue
            statement += " " + stripped
            if not stripped.endswith(";"):
                continue
            parse_statement(design, section, statement.strip())
            statement = ""
    for key in ("dbu", "die"):
        if key not in design:
            raise CheckError(f"def: {path} has no {key}")
    if not design["components"] or not design["pins"]:
        raise CheckError(f"def: {path} has no components or pins")
    return design


def parse_statement(design, section, statement):
    if section == "COMPONENTS":
        match = re.match(r"^- (\S+) (\S+)(.*);$", statement)
        if not match:
            raise CheckError(f"def: unparsed component: {statement[:80]}")
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", match.group(3))
        design["components"][unescape(match.group(1))] = {
            "master": match.group(2),
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) if place else None,
            "y": int(place.group(3)) if place else None,
            "orient": place.group(4) if place else None,
        }
    elif section == "PINS":
        match = re.match(r"^- (\S+) \+ NET (\S+)(.*);$", statement)
        if not match:
            raise CheckError(f"def: unparsed pin: {statement[:80]}")
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", match.group(3))
        layer = re.search(r"\+ LAYER (\S+)", match.group(3))
        use = re.search(r"\+ USE (\S+)", match.group(3))
        design["pins"][unescape(match.group(1))] = {
            "net": unescape(match.group(2)),
            "x": int(place.group(2)) if place else None,
            "y": int(place.group(3)) if place else None,
            "layer": layer.group(1) if layer else None,
            "use": use.group(1) if use else "SIGNAL",
        }
    elif section == "NETS":
        match = re.match(r"^- (\S+)(.*);$", statement)
        if not match:
            raise CheckError(f"def: unparsed net: {statement[:80]}")
        body = match.group(2).split("+")[0]
        pins = [(unescape(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", body)]
        design["nets"][unescape(match.group(1))] = pins
        for layer in re.findall(r"(?:ROUTED|NEW) (\S+)", match.group(2)):
            design["wired_layers"].add(layer)
    elif section == "BLOCKAGES":
        design["blockages"].append(statement)


def unescape(name):
    return name.replace("\\", "")


def read_die_limit(path):
    """The maximum of the goal on die_area_um2 in a limits file."""
    with open(path, "rb") as text:
        limits = tomllib.load(text)
    found = [goal["max"] for goal in limits.get("goal", []) if goal.get("figure") == "die_area_um2" and "max" in goal]
    if len(found) != 1:
        raise CheckError(f"limits: {path} has {len(found)} maxima for die_area_um2, not one")
    return float(found[0])


def check_outline(design, settings, limit, report):
    dbu = design["dbu"]
    margin = float(settings["core_margin"])
    die = design["die"]
    width = (die[2] - die[0]) / dbu - 2 * margin
    height = (die[3] - die[1]) / dbu - 2 * margin
    ratio = width / height
    aspect = float(settings["core_aspect"])
    report(abs(ratio - aspect) <= 0.01 * aspect, f"outline {width:.2f} x {height:.2f} um, ratio {ratio:.3f} for {aspect}")
    die_area = (die[2] - die[0]) * (die[3] - die[1]) / dbu / dbu
    report(die_area <= limit, f"die {die_area:.1f} um2, limit {limit:.0f} um2")
    return (margin, margin, margin + width, margin + height)


def check_utilization(design, masters, core, settings, report):
    dbu = design["dbu"]
    area = 0.0
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master is None:
            raise CheckError(f"lef: no size for {component['master']}")
        if "WELLTAP" in master["class"] or "ENDCAP" in master["class"]:
            continue
        area += master["size"][0] * master["size"][1]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    target = float(settings["core_utilization"])
    utilization = area / core_area
    report(abs(utilization - target) <= 0.005, f"starting utilization {100 * utilization:.1f}% for {100 * target:.0f}%")


def macro_list(design, masters, pattern):
    regex = re.compile("^" + pattern.replace("*", ".*") + "$")
    found = []
    for name, component in design["components"].items():
        if regex.match(component["master"]) and masters[component["master"]]["class"].startswith("BLOCK"):
            found.append((name, component))
    return sorted(found, key=lambda item: item[1]["x"] if item[1]["x"] is not None else 0)


def check_macros(design, masters, core, settings, report):
    dbu = design["dbu"]
    steps = macro_list(design, masters, settings["step_table_master"])
    banks = macro_list(design, masters, settings["bank_master"])
    report(len(steps) == 2 and len(banks) == 8, f"macros: {len(steps)} step tables and {len(banks)} banks")
    if len(steps) != 2 or len(banks) != 8:
        return []

    # Flush with the south core edge and fixed
    boxes = []
    for name, component in steps + banks:
        width, height = masters[component["master"]]["size"]
        if component["status"] not in ("FIXED", "FIRM"):
            report(False, f"macro {name} is {component['status']}")
            continue
        x = component["x"] / dbu
        y = component["y"] / dbu
        report(abs(y - core[1]) < 0.001, f"macro {name} at y {y:.3f}, south core edge {core[1]:.3f}")
        boxes.append((name, x, y, x + width, y + height, component["orient"]))

    # Pairs face their pin edges across a channel
    groups = [banks[0:2], banks[2:4], steps, banks[4:6], banks[6:8]]
    centres = [sum(item[1]["x"] for item in group) / 2 for group in groups]
    report(centres == sorted(centres), "macro groups run banks, banks, step tables, banks, banks from west to east")
    for group, channel in zip(groups, ["bank_channel", "bank_channel", "step_channel", "bank_channel", "bank_channel"]):
        (west, west_component), (east, east_component) = group
        width = masters[west_component["master"]]["size"][0]
        gap = (east_component["x"] - west_component["x"]) / dbu - width
        report(west_component["orient"] == "FN" and east_component["orient"] == "N",
               f"pair {west} / {east} oriented {west_component['orient']} / {east_component['orient']}, pins facing")
        report(abs(gap - float(settings[channel])) < 0.06, f"pair {west} / {east} channel {gap:.2f} um")
    return boxes


def check_keepouts(design, masters, boxes, settings, report):
    dbu = design["dbu"]
    halo = float(settings["macro_halo"]) - 0.001
    intruders = 0
    for name, component in design["components"].items():
        master = masters[component["master"]]
        if master["class"].startswith("BLOCK") or component["x"] is None:
            continue
        x = component["x"] / dbu
        y = component["y"] / dbu
        width, height = master["size"]
        for _, left, bottom, right, top, _ in boxes:
            if x < right + halo and left - halo < x + width and y < top + halo and bottom - halo < y + height:
                intruders += 1
                break
    report(intruders == 0, f"keep-outs: {intruders} cells inside the macro halos of {settings['macro_halo']} um")


def check_band_density(design, masters, core, settings, report):
    dbu = design["dbu"]
    top = core[3] - float(settings["register_band"])
    bottom = top - float(settings["crossbar_band"])
    area = 0.0
    for component in design["components"].values():
        master = masters[component["master"]]
        if master["class"].startswith("BLOCK") or "SPACER" in master["class"] or component["y"] is None:
            continue
        low = max(component["y"] / dbu, bottom)
        high = min(component["y"] / dbu + master["size"][1], top)
        if high > low:
            area += (high - low) * master["size"][0]
    density = 100.0 * area / ((top - bottom) * (core[2] - core[0]))
    limit = float(settings["crossbar_density"])
    report(density <= limit, f"crossbar band {bottom:.1f} to {top:.1f} um at {density:.1f}% density, limit {limit:.0f}%")


def north_order():
    order = ["desc_valid", "desc_ready"] + [f"desc_data[{bit}]" for bit in range(128)]
    for rail in range(8):
        order += [f"issue{rail}_valid", f"issue{rail}_ready"] + [f"issue{rail}_data[{bit}]" for bit in range(96)]
        order += [f"cmpl{rail}_valid", f"cmpl{rail}_ready"] + [f"cmpl{rail}_data[{bit}]" for bit in range(64)]
    order += ["rpt_valid", "rpt_ready"] + [f"rpt_data[{bit}]" for bit in range(64)]
    return order


def west_order():
    bits = lambda name, width: [f"{name}[{bit}]" for bit in range(width)]
    return (["psel", "penable", "pwrite"] + bits("paddr", 12) + bits("pwdata", 32) + bits("prdata", 32)
            + ["pready", "pslverr", "pclk", "presetn", "clk", "rst_n", "scan_en", "test_mode"]
            + bits("scan_in", 8) + bits("scan_out", 8))


def check_pin_pitch(design, core, settings, report):
    dbu = design["dbu"]
    pins = design["pins"]
    order = north_order()
    west = west_order()
    if any(name not in pins or pins[name]["x"] is None for name in order + west):
        report(False, "pins: pitch not judged, a port is missing or unplaced")
        return

    # North pins spread over the core width on their layer
    layer = settings["north_pin_layer"]
    off_layer = [name for name in order if pins[name]["layer"] != layer]
    report(not off_layer, f"pins: {len(order) - len(off_layer)} of {len(order)} north ports on {layer}")
    span = (pins[order[-1]]["x"] - pins[order[0]]["x"]) / dbu
    average = span / (len(order) - 1)
    planned = (core[2] - core[0]) / len(order)
    report(abs(average - planned) <= 0.002, f"pins: north ports {average:.4f} um apart on average, {planned:.4f} um planned")

    # West pins at the stated pitch, north to south
    layer = settings["west_pin_layer"]
    pitch = float(settings["west_pin_pitch"])
    off_layer = [name for name in west if pins[name]["layer"] != layer]
    report(not off_layer, f"pins: {len(west) - len(off_layer)} of {len(west)} west ports on {layer}")
    steps = [(pins[upper]["y"] - pins[lower]["y"]) / dbu for upper, lower in zip(west, west[1:])]
    wrong = [step for step in steps if abs(step - pitch) > 0.001]
    report(not wrong, f"pins: west ports {min(steps):.3f} to {max(steps):.3f} um apart, {pitch} um stated ({len(wrong)} steps off)")


def check_pins(design, report):
    die = design["die"]
    pins = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    unplaced = [name for name, pin in pins.items() if pin["x"] is None]
    report(not unplaced, f"pins: {len(unplaced)} of {len(pins)} unplaced")

    order = north_order()
    missing = [name for name in order if name not in pins]
    report(not missing, f"pins: {len(missing)} north ports missing from the layout")
    if missing:
        return
    depth = 1000
    off_edge = [name for name in order if abs(pins[name]["y"] - die[3]) > depth]
    report(not off_edge, f"pins: {len(off_edge)} of {len(order)} north ports off the north edge")
    xs = [pins[name]["x"] for name in order]
    out_of_order = sum(1 for left, right in zip(xs, xs[1:]) if right <= left)
    report(out_of_order == 0, f"pins: north ports in the transport engine's order ({out_of_order} out of order)")

    west = [name for name in pins if name not in set(order)]
    off_west = [name for name in west if abs(pins[name]["x"] - die[0]) > depth]
    report(not off_west, f"pins: {len(off_west)} of {len(west)} other ports off the west edge")
    for name in ("clk", "rst_n", "pclk", "presetn", "psel", "scan_en", "test_mode", "scan_in[0]", "scan_out[7]"):
        report(name in west, f"pins: {name} on the west edge")


def check_layers(design, settings, report):
    report(settings["signal_layers"] == "M1-M7", f"routing layers for signals {settings['signal_layers']}")
    pin_layers = {pin["layer"] for pin in design["pins"].values() if pin["use"] not in ("POWER", "GROUND")}
    report(pin_layers <= set(SIGNAL_LAYERS), f"pin layers {sorted(pin_layers)} within M1 to M7")
    report(design["wired_layers"] <= set(SIGNAL_LAYERS), f"signal wires on {sorted(design['wired_layers']) or 'no layer yet'}")


def check_scan(design, settings, report):
    flops = {name for name, component in design["components"].items() if component["master"].startswith("SDFH")}
    if not flops:
        report(True, "scan: no scan flops yet, chains not judged")
        return

    # Index each net by its pins
    net_of = {}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            net_of[(inst, pin)] = net
    port_nets = defaultdict(list)
    for name, pin in design["pins"].items():
        port_nets[pin["net"]].append(name)

    def buffer_out(inst):
        master = design["components"][inst]["master"]
        return master.startswith(("BUF", "INV", "CKINV", "HB")) and net_of.get((inst, "Y"))

    def next_loads(net, seen):
        """Scan inputs and ports reached from a net through buffers."""
        found = []
        for inst, pin in design["nets"].get(net, []):
            if inst == "PIN":
                continue
            if pin == "SI" and inst in flops:
                found.append(("flop", inst))
            elif pin == "A" and buffer_out(inst) and inst not in seen:
                seen.add(inst)
                found += next_loads(buffer_out(inst), seen)
        found += [("port", port) for port in port_nets.get(net, []) if port.startswith("scan_out")]
        return found

    def clock_of(inst):
        net = net_of.get((inst, "CLK"))
        for _ in range(64):
            ports = port_nets.get(net, [])
            if "clk" in ports or "pclk" in ports:
                return "pclk" if "pclk" in ports else "clk"
            drivers = [(name, pin) for name, pin in design["nets"].get(net, []) if pin in ("Y", "GCLK")]
            if not drivers:
                return None
            driver = drivers[0][0]
            net = net_of.get((driver, "CLK")) or net_of.get((driver, "A"))
        return None

    chained = set()
    chains = int(settings["scan_chains"])
    core_chains = int(settings["scan_core_chains"])
    for chain in range(chains):
        port = f"scan_in[{chain}]"
        if port not in design["pins"]:
            report(False, f"scan: no port {port}")
            continue
        net = design["pins"][port]["net"]
        members = []
        ended = None
        while True:
            loads = next_loads(net, set())
            flops_next = [name for kind, name in loads if kind == "flop" and name not in members]
            ports = [name for kind, name in loads if kind == "port"]
            if ports:
                ended = ports[0]
                break
            if len(flops_next) != 1:
                break
            members.append(flops_next[0])
            net = net_of.get((flops_next[0], "QN"))
            if net is None:
                break
        clocks = {clock_of(name) for name in members}
        expected = "clk" if chain < core_chains else "pclk"
        report(ended == f"scan_out[{chain}]", f"scan: chain {chain} runs from {port} through {len(members)} flops to {ended}")
        report(clocks == {expected}, f"scan: chain {chain} on {sorted(str(clock) for clock in clocks)}, expected {expected}")
        if members:
            report("stage1_q" not in members[-1], f"scan: chain {chain} does not end on a synchronizer first stage")
        chained.update(members)
    report(chained == flops, f"scan: {len(chained)} of {len(flops)} scan flops on a chain")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True, help="placed design")
    parser.add_argument("--floorplan", required=True, help="design at the floorplan, for the starting utilization")
    parser.add_argument("--settings", nargs="+", required=True, help="flow settings, later files over earlier ones")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEF files")
    parser.add_argument("--limits", required=True, help="locked limits with the goal on die_area_um2")
    args = parser.parse_args()

    failures = []

    def report(passed, text):
        print(f"{'pass' if passed else 'FAIL'}: {text}", flush=True)
        if not passed:
            failures.append(text)

    try:
        print(f"check: reading {' and '.join(args.settings)} and {len(args.lef)} LEF files", flush=True)
        settings = read_settings(args.settings)
        limit = read_die_limit(args.limits)
        masters = read_lefs(args.lef)
        print(f"check: reading {args.floorplan}", flush=True)
        floorplan = read_def(args.floorplan)
        print(f"check: reading {args.layout}", flush=True)
        design = read_def(args.layout)

        core = check_outline(design, settings, limit, report)
        check_utilization(floorplan, masters, core, settings, report)
        boxes = check_macros(design, masters, core, settings, report)
        check_keepouts(design, masters, boxes, settings, report)
        check_band_density(design, masters, core, settings, report)
        check_pins(design, report)
        check_pin_pitch(design, core, settings, report)
        check_layers(design, settings, report)
        check_scan(design, settings, report)
    except (OSError, CheckError, ValueError, KeyError, IndexError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL: check could not run: {error}", flush=True)
        sys.exit(1)

    if failures:
        print(f"check: {len(failures)} failures", flush=True)
        sys.exit(1)
    print("check: floorplan and scan targets met", flush=True)


if __name__ == "__main__":
    main()
