#!/usr/bin/env python3
"""Scan shift simulation through every chain of a gate-level netlist."""

import argparse
import os
import random
import re
import subprocess
import sys
import threading
import time
from collections import defaultdict

from kit_cells import (SEQUENTIAL_CELL, THRESHOLD_SUFFIX, base_master, model_folder, model_paths, read_models,
                       write_delayed_flops, write_delayed_netlist, write_threshold_cells)

CHAINS = 8
CORE_CHAINS = 7
CLOCK_PORTS = ("clk", "pclk")
PASS_CELL = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTING_CELL = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDFH")

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBdDhHoO][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|[^\s\w]",
                   re.S)


class ScanError(Exception):
    pass


class StructureError(ScanError):
    pass


def say(text):
    print(f"scan: {text}", flush=True)


# Netlist reading

def read_netlist(path):
    text = open(path).read()
    tokens = [token for token in TOKEN.findall(text) if not token.startswith(("//", "/*"))]
    modules = []
    position = 0
    while position < len(tokens):
        if tokens[position] == "module":
            module, position = read_module(tokens, position + 1)
            modules.append(module)
        else:
            position += 1
    if not modules:
        raise ScanError(f"{path} holds no module")
    return modules[-1]


def read_module(tokens, position):
    module = {"name": clean(tokens[position]), "ports": {}, "widths": {}, "instances": {}, "aliases": []}
    while tokens[position] != ";":
        position += 1
    position += 1
    while tokens[position] != "endmodule":
        start = position
        while tokens[position] != ";":
            position += 1
        statement = tokens[start:position]
        position += 1
        if not statement:
            continue
        keyword = statement[0]
        if keyword in ("input", "output", "inout", "wire"):
            read_declaration(module, statement)
        elif keyword == "assign":
            equals = statement.index("=")
            left = expand(module, statement[1:equals])
            right = expand(module, statement[equals + 1:])
            module["aliases"].extend(zip(left, right))
        else:
            read_instance(module, statement)
    return module, position + 1


def read_declaration(module, statement):
    kind = statement[0]
    words = statement[1:]
    width = None
    if words and words[0] == "[":
        close = words.index("]")
        msb, lsb = int(words[1]), int(words[3])
        width = (msb, lsb)
        words = words[close + 1:]
    for word in words:
        if word == ",":
            continue
        name = clean(word)
        if width:
            module["widths"][name] = width
        if kind != "wire":
            module["ports"][name] = kind


def read_instance(module, statement):
    if len(statement) < 4 or statement[2] != "(":
        raise ScanError(f"unparsed statement near {' '.join(statement[:6])}")
    master, name = statement[0], clean(statement[1])
    pins = {}
    position = 3
    while position < len(statement) - 1:
        if statement[position] == ",":
            position += 1
            continue
        if statement[position] != ".":
            raise ScanError(f"instance {name}: unparsed connection near {statement[position]}")
        pin = statement[position + 1]
        depth = 0
        start = position + 3
        position = start
        while True:
            token = statement[position]
            if token == "(":
                depth += 1
            elif token == ")":
                if depth == 0:
                    break
                depth -= 1
            position += 1
        pins[pin] = expand(module, statement[start:position])
        position += 1
    module["instances"][name] = (master, pins)


def expand(module, tokens):
    """Bit nets of an expression, most significant first."""
    if not tokens:
        return []
    if tokens[0] == "{":
        bits = []
        depth = 0
        part = []
        for token in tokens[1:-1]:
            if token == "," and depth == 0:
                bits += expand(module, part)
                part = []
                continue
            depth += token == "{"
            depth -= token == "}"
            part.append(token)
        return bits + expand(module, part)
    if re.match(r"^\d+'[bB]", tokens[0]):
        digits = tokens[0].split("'")[1][1:].replace("_", "")
        return [f"1'b{digit}" for digit in digits]
    name = clean(tokens[0])
    if len(tokens) >= 4 and tokens[1] == "[":
        return [f"{name}[{tokens[2]}]"]
    if name in module["widths"]:
        msb, lsb = module["widths"][name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
    return [name]


def clean(name):
    return name[1:] if name.startswith("\\") else name


# Macro pins

def read_macro_pins(lef_folder, master):
    path = os.path.join(lef_folder, f"{master}.lef")
    if not os.path.isfile(path):
        raise ScanError(f"no LEF for macro {master} at {path}")
    pins = {}
    current = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "PIN":
            current = words[1]
        elif current and len(words) >= 2 and words[0] == "DIRECTION":
            pins[current] = words[1].lower()
            current = None
    buses = {}
    for pin, direction in pins.items():
        match = re.match(r"^(\w+)\[(\d+)\]$", pin)
        base, bit = (match.group(1), int(match.group(2))) if match else (pin, None)
        entry = buses.setdefault(base, {"direction": direction, "bits": set()})
        if bit is not None:
            entry["bits"].add(bit)
    return buses


# Chain tracing

class Design:
    def __init__(self, module, models, macros):
        self.module = module
        self.instances = module["instances"]
        self.loads = defaultdict(list)
        self.driver = {}
        for name, direction in module["ports"].items():
            for net in expand(module, [name]):
                if direction == "input":
                    self.driver[net] = ("PORT", net)
        for name, (master, pins) in self.instances.items():
            directions = self.pin_directions(master, models, macros)
            for pin, nets in pins.items():
                direction = directions.get(pin)
                if direction is None:
                    raise ScanError(f"instance {name}: {master} has no pin {pin}")
                for net in nets:
                    if direction == "output":
                        self.driver[net] = (name, pin)
                    else:
                        self.loads[net].append((name, pin))
        self.assigned = defaultdict(list)
        for left, right in module["aliases"]:
            self.assigned[right].append(left)
            self.driver[left] = ("ASSIGN", right)
        self.clock_cache = {}

    @staticmethod
    def pin_directions(master, models, macros):
        if master in macros:
            return {pin: entry["direction"] for pin, entry in macros[master].items()}
        model = models.get(base_master(master))
        if model is None:
            raise ScanError(f"no cell model for {master}")
        return model["directions"]

    def master(self, inst):
        return self.instances[inst][0]

    def pin_net(self, inst, pin):
        nets = self.instances[inst][1].get(pin)
        return nets[0] if nets else None

    def next_stops(self, net):
        """Scan inputs and scan outputs reached from a net through buffers, with the inversions passed."""
        stops = []
        pending = [(net, 0)]
        seen = {net}
        while pending:
            current, parity = pending.pop()
            if current.startswith("scan_out["):
                stops.append(("port", current, parity))
            for target in self.assigned.get(current, []):
                if target not in seen:
                    seen.add(target)
                    pending.append((target, parity))
            for inst, pin in self.loads.get(current, []):
                master = self.master(inst)
                if SCAN_FLOP.match(master) and pin == "SI":
                    stops.append(("flop", inst, parity))
                elif PASS_CELL.match(master) and pin == "A":
                    output = self.pin_net(inst, "Y")
                    if output and output not in seen:
                        seen.add(output)
                        pending.append((output, parity ^ bool(INVERTING_CELL.match(master))))
        return stops

    def clock_of(self, inst):
        net = self.pin_net(inst, "CLK")
        trail = []
        clock = None
        for _ in range(256):
            if net is None:
                break
            if net in self.clock_cache:
                clock = self.clock_cache[net]
                break
            trail.append(net)
            if net in CLOCK_PORTS:
                clock = net
                break
            driver = self.driver.get(net)
            if driver is None or driver[0] == "PORT":
                break
            if driver[0] == "ASSIGN":
                net = driver[1]
                continue
            master = self.master(driver[0])
            if master.startswith("ICG"):
                net = self.pin_net(driver[0], "CLK")
            elif PASS_CELL.match(master):
                net = self.pin_net(driver[0], "A")
            else:
                break
        for item in trail:
            self.clock_cache[item] = clock
        return clock

    def trace(self, chain):
        port = f"scan_in[{chain}]"
        if port not in self.driver:
            raise ScanError(f"chain {chain}: the netlist has no port {port}")
        flops = []
        parity = 0
        net = port
        while True:
            stops = self.next_stops(net)
            if not stops:
                where = flops[-1] if flops else port
                raise ScanError(f"chain {chain}: broken after {where}, no scan input or scan_out follows")
            if len(stops) > 1:
                names = ", ".join(stop[1] for stop in stops[:4])
                raise ScanError(f"chain {chain}: forks after {flops[-1] if flops else port} into {names}")
            kind, name, hop = stops[0]
            parity ^= hop
            if kind == "port":
                if name != f"scan_out[{chain}]":
                    raise ScanError(f"chain {chain}: ends on {name}")
                return flops, parity
            if name in flops:
                raise ScanError(f"chain {chain}: loops back to {name}")
            flops.append(name)
            parity ^= 1
            net = self.pin_net(name, "QN")
            if net is None:
                raise ScanError(f"chain {chain}: {name} has no QN net")


# Simulation build

def write_stubs(path, macros):
    with open(path, "w") as stub:
        for master, pins in sorted(macros.items()):
            stub.write(f"module {master} ({', '.join(sorted(pins))});\n")
            for pin, entry in sorted(pins.items()):
                width = f"[{max(entry['bits'])}:{min(entry['bits'])}] " if entry["bits"] else ""
                stub.write(f"  {entry['direction']} {width}{pin};\n")
                if entry["direction"] == "output":
                    stub.write(f"  assign {pin} = '0;\n")
            stub.write("endmodule\n\n")


def write_harness(path, module, chains, patterns, cycles):
    ports = module["ports"]
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;", ""]
    for name, direction in sorted(ports.items()):
        width = module["widths"].get(name)
        declared = f"[{width[0]}:{width[1]}] " if width else ""
        lines.append(f"  {'logic' if direction == 'input' else 'wire'} {declared}{name};")
    lines.append("")
    lines.append(f"  {module['name']} dut (")
    lines.append(",\n".join(f"    .{name}({name})" for name in sorted(ports)))
    lines.append("  );")
    lines.append("")
    longest = max(cycles.values())
    lines.append(f"  logic [{longest - 1}:0] pattern [{CHAINS}];")
    lines.append(f"  logic [{longest - 1}:0] sampled [{CHAINS}];")
    lines.append("")
    lines.append("  initial begin")
    for chain in range(CHAINS):
        bits = "".join(str(bit) for bit in reversed(patterns[chain]))
        lines.append(f"    pattern[{chain}] = {longest}'b{bits};")
    lines.append("")
    for name, direction in sorted(ports.items()):
        if direction == "input":
            lines.append(f"    {name} = '0;")
    lines.append("    rst_n = 1'b1;")
    lines.append("    presetn = 1'b1;")
    lines.append("    scan_en = 1'b1;")
    lines.append("    test_mode = 1'b1;")
    lines.append("    #20;")
    for clock in CLOCK_PORTS:
        members = [chain for chain in range(CHAINS) if chains[chain]["clock_expected"] == clock]
        if not members:
            continue
        count = cycles[clock]
        lines.append("")
        lines.append(f"    $display(\"scan: shifting chains {' '.join(map(str, members))} on {clock} for {count} cycles\");")
        lines.append(f"    for (int cycle = 0; cycle < {count}; cycle++) begin")
        for chain in members:
            lines.append(f"      scan_in[{chain}] = pattern[{chain}][cycle];")
        lines.append("      #5;")
        for chain in members:
            lines.append(f"      sampled[{chain}][cycle] = scan_out[{chain}];")
        lines.append("      if (cycle % 500 == 499) begin")
        lines.append(f"        $display(\"scan: {clock} cycle %0d\", cycle + 1);")
        lines.append("        $fflush();")
        lines.append("      end")
        lines.append(f"      {clock} = 1'b1;")
        lines.append("      #5;")
        lines.append(f"      {clock} = 1'b0;")
        lines.append("    end")
        for chain in members:
            lines.append(f"    $display(\"scan: chain {chain} sampled %b\", sampled[{chain}]);")
    lines.append("    $display(\"scan: shift done\");")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    open(path, "w").write("\n".join(lines) + "\n")


def run(command, log, timeout, echo=None):
    """Run a command into a log, printing the lines that match echo as they come."""
    with open(log, "w") as output:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        watchdog = threading.Timer(timeout, process.kill)
        watchdog.start()
        for line in process.stdout:
            output.write(line)
            if echo and echo.match(line):
                print(line.rstrip(), flush=True)
        result = process.wait()
        expired = not watchdog.is_alive()
        watchdog.cancel()
    if expired:
        raise ScanError(f"{os.path.basename(command[0])} ran past {timeout} s, see {log}")
    if result != 0:
        tail = open(log).read().splitlines()[-15:]
        print("\n".join(tail), flush=True)
        raise ScanError(f"{os.path.basename(command[0])} exited with {result}, see {log}")


def arrival(sampled, pattern, parity, window):
    """Cycle at which the first window of the pattern appears at scan_out, or None."""
    expected = [bit ^ parity for bit in pattern[:window]]
    for offset in range(len(sampled) - window + 1):
        if sampled[offset:offset + window] == expected:
            return offset
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="gate-level netlist with stitched chains")
    parser.add_argument("--out", default="build/own/scan", help="folder for the harness and the simulation")
    parser.add_argument("--bits", type=int, default=256, help="pattern bits checked on each chain")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=4, help="build jobs")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for the build and for the run")
    args = parser.parse_args()

    started = time.time()
    failures = []
    try:
        if not os.path.isfile(args.netlist):
            raise ScanError(f"no netlist at {args.netlist}")

        # Read the netlist and the kit's views
        say(f"reading {args.netlist}")
        module = read_netlist(args.netlist)
        models = read_models()
        masters = {master for master, _ in module["instances"].values()}
        macro_masters = {master for master in masters if base_master(master) not in models}
        macros = {master: read_macro_pins(os.path.join(model_folder(), "..", "..", "lef"), master) for master in macro_masters}
        say(f"{len(module['instances'])} instances of {len(masters)} masters, macros {', '.join(sorted(macros)) or 'none'}")
        design = Design(module, models, macros)

        # Trace every chain from scan_in to scan_out
        chains = {}
        chained = set()
        for chain in range(CHAINS):
            expected = "clk" if chain < CORE_CHAINS else "pclk"
            try:
                flops, parity = design.trace(chain)
            except ScanError as error:
                say(f"FAIL: {error}")
                failures.append(str(error))
                continue
            clocks = defaultdict(list)
            for flop in flops:
                clocks[design.clock_of(flop)].append(flop)
            say(f"chain {chain}: {len(flops)} flops from {flops[0] if flops else '-'} to "
                f"{flops[-1] if flops else '-'}, {'inverting' if parity else 'non-inverting'}, "
                f"clocks {', '.join(f'{clock}: {len(names)}' for clock, names in clocks.items())}")
            problems = []
            if not flops:
                problems.append("no flops")
            if set(clocks) != {expected}:
                strays = [name for clock, names in clocks.items() if clock != expected for name in names]
                problems.append(f"crosses from {expected} to {sorted(str(clock) for clock in clocks)}, "
                                f"first stray {strays[0]}")
            if flops and "stage1_q" in flops[-1]:
                problems.append(f"ends on the synchronizer first stage {flops[-1]}")
            for problem in problems:
                say(f"FAIL: chain {chain} {problem}")
                failures.append(f"chain {chain} {problem}")
            chains[chain] = {"flops": flops, "parity": parity, "clock_expected": expected}
            chained.update(flops)
        scan_flops = {name for name, (master, _) in module["instances"].items() if SCAN_FLOP.match(master)}
        unchained = sorted(scan_flops - chained)
        if unchained:
            say(f"FAIL: {len(unchained)} scan flops on no chain, first {unchained[0]}")
            failures.append("scan flops on no chain")
        else:
            say(f"all {len(scan_flops)} scan flops are on a chain")
        if failures:
            raise StructureError(f"{len(failures)} structural faults, simulation not run")

        # Write the harness, macro stubs and threshold cells
        os.makedirs(args.out, exist_ok=True)
        rng = random.Random(args.seed)
        cycles = {}
        for clock in CLOCK_PORTS:
            lengths = [len(chains[chain]["flops"]) for chain in chains if chains[chain]["clock_expected"] == clock]
            cycles[clock] = max(lengths) + args.bits
        longest = max(cycles.values())
        patterns = {chain: [rng.randint(0, 1) for _ in range(longest)] for chain in range(CHAINS)}
        harness = os.path.join(args.out, "scan_shift_tb.sv")
        stubs = os.path.join(args.out, "macro_stubs.v")
        threshold_cells = os.path.join(args.out, "threshold_cells.v")
        write_harness(harness, module, chains, patterns, cycles)
        write_stubs(stubs, macros)
        write_threshold_cells(threshold_cells, {m for m in masters if THRESHOLD_SUFFIX.search(m)}, models)

        # Delay every flop output to the end of its time step, in a copy of the netlist
        flop_masters = {master for master in masters if SEQUENTIAL_CELL.match(master)}
        delayed_flops = os.path.join(args.out, "delayed_flops.v")
        delayed_netlist = os.path.join(args.out, "netlist_delayed.v")
        write_delayed_flops(delayed_flops, flop_masters, models)
        count = write_delayed_netlist(args.netlist, delayed_netlist, flop_masters)
        say(f"{count} flops of {len(flop_masters)} masters behind nonblocking outputs in {delayed_netlist}")
        say(f"harness {harness}, {longest} pattern bits per chain")

        # Build with Verilator
        # The netlist compiles into a few hundred large files, and the shift is short, so C++ optimization
        # is turned off to cut the build from most of an hour to minutes.
        objects = os.path.join(args.out, "obj")
        sources = [harness, delayed_netlist, stubs, threshold_cells, delayed_flops]
        sources += model_paths()
        build = ["verilator", "--binary", "--timing", "--top-module", "scan_shift_tb", "--timescale", "1ns/1ps",
                 "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTITOP", "--x-assign", "unique",
                 "--x-initial", "unique", "-CFLAGS", "-O0", "-j", str(args.threads), "-Mdir", objects] + sources
        say(f"building the simulation in {objects} ({args.threads} jobs)")
        run(build, os.path.join(args.out, "build.log"), args.timeout)
        say(f"built in {time.time() - started:.0f} s")

        # Shift from a random start state
        log = os.path.join(args.out, "shift.log")
        binary = os.path.join(objects, "Vscan_shift_tb")
        run([binary, "+verilator+rand+reset+2", f"+verilator+seed+{args.seed}"], log, args.timeout,
            echo=re.compile(r"^scan: (shifting|\w+ cycle)"))
        sampled = {}
        done = False
        for line in open(log):
            match = re.match(r"^scan: chain (\d+) sampled ([01xzXZ]+)$", line.strip())
            if match:
                bits = match.group(2)[::-1]
                sampled[int(match.group(1))] = [int(bit) if bit in "01" else -1 for bit in bits]
            elif line.strip() == "scan: shift done":
                done = True
        if not done:
            raise ScanError(f"the simulation ended before the shift was done, see {log}")

        # Compare each chain's output with its pattern
        for chain in range(CHAINS):
            length = len(chains[chain]["flops"])
            parity = chains[chain]["parity"]
            count = cycles[chains[chain]["clock_expected"]]
            if chain not in sampled:
                say(f"FAIL: chain {chain} printed no samples")
                failures.append(f"chain {chain} has no samples")
                continue
            seen = sampled[chain][:count]
            expected = [bit ^ parity for bit in patterns[chain][:count - length]]
            mismatches = [cycle for cycle in range(length, count) if seen[cycle] != expected[cycle - length]]
            found = arrival(seen, patterns[chain], parity, min(args.bits, 64))
            found_text = f"pattern seen after {found} cycles" if found is not None else "pattern never seen"
            if mismatches:
                say(f"FAIL: chain {chain}: {len(mismatches)} of {count - length} bits wrong from cycle "
                    f"{mismatches[0]}, {found_text}, expected after {length}")
                failures.append(f"chain {chain} mismatch")
            else:
                say(f"chain {chain}: {count - length} bits arrived after exactly {length} cycles, "
                    f"{'inverted' if parity else 'not inverted'}: pass")
    except StructureError as error:
        say(str(error))
    except (OSError, ScanError, ValueError, IndexError, KeyError) as error:
        say(f"FAIL: {error}")
        failures.append(str(error))

    if failures:
        say(f"{len(failures)} failures")
        sys.exit(1)
    say(f"every chain shifts, {time.time() - started:.0f} s: PASS")


if __name__ == "__main__":
    main()
