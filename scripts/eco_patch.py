#!/usr/bin/env python3
"""Functional patch of a routed netlist, found by comparing it with the synthesized netlist of the changed RTL."""

import argparse
import gzip
import hashlib
import json
import os
import re
import subprocess
import sys
import tempfile

SCAN_PINS = ("SI", "SE")

# Random patterns that every cone is simulated with
PATTERNS = 1 << 18

# Solver work allowed for each proof
# A resource limit, unlike a time-out, gives the same answers on a loaded machine. The hardest proof of the B1 patch took 18.5 million units.
PROOF_RLIMIT = 300_000_000

# Reuse of an existing net needs this many ones and zeros in its signature
# A net that is almost constant can match a changed function by chance, so such cones are copied instead.
REUSE_MINORITY = 256

CELL_HEAD = re.compile(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{")
PIN_HEAD = re.compile(r"^\s*(pin|bus)\s*\(\s*\"?([\w$\[\]]+)\"?\s*\)\s*\{")
DIRECTION = re.compile(r"^\s*direction\s*:\s*\"?(\w+)\"?\s*;")
FUNCTION = re.compile(r"^\s*function\s*:\s*\"([^\"]*)\"\s*;")
SEQUENTIAL = re.compile(r"^\s*(ff|latch|ff_bank|latch_bank|statetable)\s*\(|clock_gating_integrated_cell")


def say(text):
    print(f"eco patch: {text}", flush=True)


def stop(text):
    say(f"FAIL: {text}")
    sys.exit(1)


# Read the cells' pins and functions
def read_liberty(paths, macro_paths):
    cells = {}
    for path in paths + macro_paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        depth = 0
        pin_depth = None
        with opener(path, "rt") as lib:
            for line in lib:
                head = CELL_HEAD.match(line)
                if head and depth == 1:
                    cell = {"inputs": [], "outputs": {}, "sequential": path in macro_paths}
                    cells[head.group(1)] = cell
                elif cell is not None:
                    pin_head = PIN_HEAD.match(line)
                    if pin_head and depth == 2:
                        pin = {"name": pin_head.group(2), "bus": pin_head.group(1) == "bus", "direction": None,
                               "function": None}
                        pin_depth = depth
                    elif SEQUENTIAL.search(line) and depth == 2:
                        cell["sequential"] = True
                    elif pin is not None and depth == pin_depth + 1:
                        direction = DIRECTION.match(line)
                        function = FUNCTION.match(line)
                        if direction:
                            pin["direction"] = direction.group(1)
                        if function:
                            pin["function"] = function.group(1)
                depth += line.count("{") - line.count("}")
                if pin is not None and depth <= pin_depth:
                    if pin["bus"]:
                        cell.setdefault("buses", {})[pin["name"]] = pin["direction"]
                    elif pin["direction"] == "input":
                        cell["inputs"].append(pin["name"])
                    elif pin["direction"] == "output":
                        cell["outputs"][pin["name"]] = pin["function"]
                    pin = None
                if depth <= 1:
                    cell = None
    if not cells:
        stop("no cell read from the libraries")
    return cells


# Parse a Liberty function into a tree of ("not", x), ("and", x, y), ("or", x, y), ("xor", x, y), ("pin", index) and constants
def parse_function(text, inputs):
    tokens = re.findall(r"[A-Za-z_]\w*|[!'()*&+|^01]", text.replace(" ", ""))
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return ("not", primary())
        if token == "(":
            result = expression()
            if take() != ")":
                raise ValueError(text)
        elif token in ("0", "1"):
            result = ("const", int(token))
        elif token in inputs:
            result = ("pin", inputs.index(token))
        else:
            raise ValueError(f"{text}: unknown pin {token}")
        while peek() == "'":
            take()
            result = ("not", result)
        return result

    def term():
        result = primary()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            result = ("and", result, primary())
        return result

    def xor_term():
        result = term()
        while peek() == "^":
            take()
            result = ("xor", result, term())
        return result

    def expression():
        result = xor_term()
        while peek() in ("+", "|"):
            take()
            result = ("or", result, xor_term())
        return result

    tree = expression()
    if position != len(tokens):
        raise ValueError(text)
    return tree


def python_text(tree):
    kind = tree[0]
    if kind == "pin":
        return f"v[{tree[1]}]"
    if kind == "const":
        return "MASK" if tree[1] else "0"
    if kind == "not":
        return f"(MASK ^ {python_text(tree[1])})"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({python_text(tree[1])} {operator} {python_text(tree[2])})"


def smt_text(tree, names):
    kind = tree[0]
    if kind == "pin":
        return names[tree[1]]
    if kind == "const":
        return "true" if tree[1] else "false"
    if kind == "not":
        return f"(not {smt_text(tree[1], names)})"
    return f"({kind} {smt_text(tree[1], names)} {smt_text(tree[2], names)})"


# Compile a Liberty function into a Python expression over bit vectors
def compile_function(text, inputs):
    return eval(f"lambda v, MASK: {python_text(parse_function(text, inputs))}")


# Read a flat structural netlist
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\[\d+:\d+\]|\d+'[bh][0-9a-fA-F]+|[(){};,.]|\S")


def net_name(token):
    return token[1:] if token.startswith("\\") else token


def read_netlist(path):
    with open(path) as source:
        text = re.sub(r"/\*.*?\*/", "", source.read(), flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    tokens = TOKEN.findall(text)
    ports = {}
    instances = {}
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token in ("input", "output", "inout"):
            direction = token
            index += 1
            width = None
            if tokens[index].startswith("["):
                high, low = (int(value) for value in tokens[index][1:-1].split(":"))
                width = (high, low)
                index += 1
            while tokens[index] != ";":
                if tokens[index] != ",":
                    name = net_name(tokens[index])
                    if width:
                        for bit in range(min(width), max(width) + 1):
                            ports[f"{name}[{bit}]"] = direction
                    else:
                        ports[name] = direction
                index += 1
        elif token in ("wire", "module"):
            while tokens[index] != ";":
                index += 1
        elif token == "endmodule":
            pass
        elif tokens[index + 1] != ";" and index + 2 < len(tokens) and tokens[index + 2] == "(":
            master = token
            name = net_name(tokens[index + 1])
            index += 3
            pins = {}
            while tokens[index] != ")":
                if tokens[index] == ".":
                    pin = tokens[index + 1]
                    if tokens[index + 2] != "(":
                        stop(f"{path}: unparsed connection of {name}/{pin}")
                    if tokens[index + 3] == ")":
                        index += 4
                    elif tokens[index + 3] == "{":
                        bits = []
                        index += 4
                        while tokens[index] != "}":
                            if tokens[index] != ",":
                                bits.append(net_name(tokens[index]))
                            index += 1
                        for bit, net in enumerate(reversed(bits)):
                            pins[f"{pin}[{bit}]"] = net
                        if tokens[index + 1] != ")":
                            stop(f"{path}: unparsed bus of {name}/{pin}")
                        index += 2
                    else:
                        pins[pin] = net_name(tokens[index + 3])
                        if tokens[index + 4] != ")":
                            stop(f"{path}: unparsed net of {name}/{pin}")
                        index += 5
                else:
                    index += 1
            instances[name] = (master, pins)
        index += 1
    if not instances:
        stop(f"{path} holds no instance")
    return ports, instances


def base_name(name):
    return name.split("$", 1)[0]


def random_vector(key):
    seed = hashlib.sha256(key.encode()).digest()
    words = []
    counter = 0
    while len(words) * 32 < PATTERNS // 8:
        words.append(hashlib.sha256(seed + counter.to_bytes(4, "little")).digest())
        counter += 1
    return int.from_bytes(b"".join(words)[: PATTERNS // 8], "little")


# Simulate every net of a netlist from random sources
class Design:
    def __init__(self, path, cells):
        self.path = path
        self.ports, self.instances = read_netlist(path)
        self.cells = cells
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in self.instances.items():
            cell = cells.get(master)
            if cell is None:
                continue
            for pin, net in pins.items():
                bus = cell.get("buses", {}).get(pin.split("[", 1)[0])
                if pin in cell["outputs"] or bus == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.by_base = {}
        for name, (master, pins) in self.instances.items():
            cell = cells.get(master)
            if cell is not None and cell["sequential"]:
                self.by_base.setdefault(base_name(name), []).append(name)
        self.values = {}
        self.functions = {}

    def sequential(self, name):
        return self.cells[self.instances[name][0]]["sequential"]

    def source_key(self, net):
        if net in self.driver:
            name, pin = self.driver[net]
            if self.sequential(name):
                return f"pin:{base_name(name)}/{pin}"
            return None
        if self.ports.get(net) == "input":
            return f"port:{net}"
        stop(f"{self.path}: net {net} has no driver")

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.functions:
            cell = self.cells[master]
            text = cell["outputs"][pin]
            if text is None:
                stop(f"{master}/{pin} has no function")
            self.functions[key] = compile_function(text, cell["inputs"])
        return self.functions[key]

    def value(self, net):
        stack = [net]
        mask = (1 << PATTERNS) - 1
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            key = self.source_key(current)
            if key is not None:
                self.values[current] = random_vector(key)
                stack.pop()
                continue
            name, pin = self.driver[current]
            master, pins = self.instances[name]
            inputs = self.cells[master]["inputs"]
            missing = [pins[each] for each in inputs if pins.get(each) is not None and pins[each] not in self.values]
            if missing:
                stack.extend(missing)
                continue
            vector = [self.values[pins[each]] if pins.get(each) is not None else 0 for each in inputs]
            self.values[current] = self.function(master, pin)(vector, mask)
            stack.pop()
        return self.values[net]

    def sinks(self):
        """{key: net} for every input of a register, clock gate and macro, and every output port.

        The scan inputs, scan enables and scan outputs are left out, because the routed netlist has its chains and the
        synthesized one has none."""
        found = {}
        for name, (master, pins) in self.instances.items():
            cell = self.cells.get(master)
            if cell is None or not cell["sequential"]:
                continue
            for pin, net in pins.items():
                bus = cell.get("buses", {}).get(pin.split("[", 1)[0])
                if (pin in cell["inputs"] or bus == "input") and pin not in SCAN_PINS:
                    found[f"pin:{base_name(name)}/{pin}"] = net
        for port, direction in self.ports.items():
            if direction == "output" and not port.startswith("scan_out"):
                found[f"port:{port}"] = port
        return found


# Write the patch as procedure calls
# Database names escape the brackets of every name but a port's bit.
def write_tcl(patch, base, path):
    new_nets = {}

    def instance_name(name):
        return name.replace("[", "\\[").replace("]", "\\]")

    def net_name_of(name):
        return name if name in base.ports else instance_name(name)

    def new_net(net):
        if net not in new_nets:
            new_nets[net] = f"{patch['prefix']}_n{len(new_nets)}"
        return new_nets[net]

    def spec(source):
        kind = source["kind"]
        if kind == "new":
            return f"{{new {new_net(source['net'])}}}"
        if kind == "net":
            return f"{{net {{{net_name_of(source['net'])}}}}}"
        if kind == "port":
            return f"{{port {{{source['port']}}}}}"
        return f"{{pin {{{instance_name(source['instance'])}}} {source['pin']}}}"

    lines = ["# Functional patch, generated by scripts/eco_patch.py", f"# {patch['new']} on {patch['base']}", ""]
    for register in patch["registers"]:
        inputs = " ".join(f"{{{pin} {spec(source)}}}" for pin, source in sorted(register["pins"].items()))
        outputs = " ".join(f"{{{pin} {new_net(net)}}}" for pin, net in sorted(register["outputs"].items()))
        lines.append(f"eco_new_register {{{instance_name(register['name'])}}} {register['master']} "
                     f"{{{register['clock_source']}}} {{{inputs}}} {{{outputs}}}")
    for number, gate in enumerate(patch["gates"]):
        inputs = " ".join(f"{{{pin} {spec(source)}}}" for pin, source in sorted(gate["inputs"].items()))
        outputs = " ".join(f"{{{pin} {new_net(net)}}}" for pin, net in sorted(gate["outputs"].items()))
        lines.append(f"eco_new_gate {patch['prefix']}_g{number} {gate['master']} {{{inputs}}} {{{outputs}}}")
    for entry in patch["rewired"]:
        if entry["instance"] is None:
            lines.append(f"eco_rewire_port {{{entry['port']}}} {spec(entry['source'])}")
        else:
            lines.append(f"eco_rewire_pin {{{instance_name(entry['instance'])}}} {entry['pin']} {spec(entry['source'])}")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")
    say(f"{len(lines) - 3} patch calls written to {path}")


# Emit the definitions of a net's cone for the solver, each source a shared free variable
def smt_cone(design, tag, net, lines, symbols):
    stack = [net]
    while stack:
        current = stack[-1]
        if (tag, current) in symbols:
            stack.pop()
            continue
        key = design.source_key(current)
        if key is not None:
            symbol = f"|s:{key}|"
            if ("source", key) not in symbols:
                lines.append(f"(declare-const {symbol} Bool)")
                symbols["source", key] = symbol
            symbols[tag, current] = symbol
            stack.pop()
            continue
        name, pin = design.driver[current]
        master, pins = design.instances[name]
        inputs = design.cells[master]["inputs"]
        missing = [pins[each] for each in inputs if pins.get(each) is not None and (tag, pins[each]) not in symbols]
        if missing:
            stack.extend(missing)
            continue
        names = [symbols[tag, pins[each]] if pins.get(each) is not None else "false" for each in inputs]
        symbol = f"|{tag}:{current}|"
        tree = parse_function(design.cells[master]["outputs"][pin], inputs)
        lines.append(f"(define-fun {symbol} () Bool {smt_text(tree, names)})")
        symbols[tag, current] = symbol
        stack.pop()


# Prove pairs of nets equal with the solver, several batches at once
# Each answer is unsat (equal) or sat (different). A proof left undecided at the resource limit stops the patch, because counting it either way would make the patch depend on the solver's luck.
def smt_equal(base, new, pairs, jobs=8):
    if not pairs:
        return []
    answers = [None] * len(pairs)
    batches = [list(range(start, len(pairs), jobs)) for start in range(min(jobs, len(pairs)))]
    processes = []
    for batch in batches:
        lines = [f"(set-option :rlimit {PROOF_RLIMIT})"]
        symbols = {}
        checks = []
        for index in batch:
            base_net, new_net = pairs[index]
            smt_cone(base, "b", base_net, lines, symbols)
            smt_cone(new, "n", new_net, lines, symbols)
            checks.append(f"(push 1)(assert (xor {symbols['b', base_net]} {symbols['n', new_net]}))(check-sat)(pop 1)")
        handle = tempfile.NamedTemporaryFile("w", suffix=".smt2", delete=False)
        handle.write("\n".join(lines + checks) + "\n")
        handle.close()
        processes.append((batch, handle.name, subprocess.Popen(["z3", "-smt2", handle.name], stdout=subprocess.PIPE, text=True)))
    for batch, path, process in processes:
        output, _ = process.communicate()
        os.unlink(path)
        results = [line.strip() for line in output.splitlines() if line.strip() in ("sat", "unsat", "unknown")]
        if len(results) != len(batch):
            stop(f"the solver answered {len(results)} of {len(batch)} checks (exit {process.returncode})")
        for index, result in zip(batch, results):
            answers[index] = result
    undecided = answers.count("unknown")
    if undecided:
        stop(f"{undecided} of {len(pairs)} proofs undecided within {PROOF_RLIMIT} units of solver work")
    return answers


# List the sinks whose cone in a design reaches any of the given sources
def reaching(design, sinks, sources):
    memo = {}
    found = []
    for key, net in sinks.items():
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            source = design.source_key(current)
            if source is not None:
                memo[current] = source in sources
                stack.pop()
                continue
            name, pin = design.driver[current]
            master, pins = design.instances[name]
            inputs = [pins[each] for each in design.cells[master]["inputs"] if pins.get(each) is not None]
            missing = [each for each in inputs if each not in memo]
            if missing:
                stack.extend(missing)
                continue
            memo[current] = any(memo[each] for each in inputs)
            stack.pop()
        if memo[net]:
            found.append(key)
    return found


def support(design, net):
    sources = set()
    seen = set()
    stack = [net]
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        key = design.source_key(current)
        if key is not None:
            sources.add(key)
            continue
        name, pin = design.driver[current]
        master, pins = design.instances[name]
        stack.extend(pins[each] for each in design.cells[master]["inputs"] if pins.get(each) is not None)
    return sources


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--macro-libs", nargs="+", default=[])
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--base", required=True, help="routed netlist that the patch applies to")
    parser.add_argument("--prefix", required=True, help="name prefix of new cells and nets")
    parser.add_argument("--out", required=True, help="patch description (JSON)")
    parser.add_argument("--tcl", required=True, help="patch as calls of the layout session's procedures")
    args = parser.parse_args()

    cells = read_liberty(args.libs, args.macro_libs)
    say(f"{len(cells)} cells read from {len(args.libs) + len(args.macro_libs)} libraries")
    new = Design(args.new, cells)
    base = Design(args.base, cells)
    for design in (new, base):
        unknown = sorted({master for master, _ in design.instances.values() if master not in cells})
        if unknown:
            stop(f"{design.path} uses cells without a Liberty view: {' '.join(unknown[:5])}")
        say(f"{design.path}: {len(design.instances)} instances")

    # Compare every sink of the routed netlist with the new one
    old_sinks = base.sinks()
    new_sinks = new.sinks()
    changed = []
    for key in sorted(new_sinks):
        if key not in old_sinks:
            changed.append(key)
        elif new.value(new_sinks[key]) != base.value(old_sinks[key]):
            changed.append(key)
    removed = sorted(set(old_sinks) - set(new_sinks))
    say(f"{len(new_sinks)} sinks compared on {PATTERNS} random patterns: {len(changed)} changed or new, {len(removed)} removed")

    # Prove the sinks equal that share a source with a changed cone
    # A change that random patterns rarely reach, such as one more decoded address, leaves the signatures equal, so
    # every sink whose cone reaches a source of a changed cone is proved equal by the solver or else counts as changed.
    touched = set()
    for key in changed:
        touched |= support(new, new_sinks[key])
    candidates = [key for key in reaching(new, {key: net for key, net in new_sinks.items() if key in old_sinks and key not in changed},
                                          touched)]
    answers = smt_equal(base, new, [(old_sinks[key], new_sinks[key]) for key in candidates])
    proved = [key for key, answer in zip(candidates, answers) if answer != "unsat"]
    say(f"{len(candidates)} more sinks reach the {len(touched)} sources of the changed cones: {answers.count('unsat')} proved equal, "
        f"{answers.count('sat')} different")
    changed = sorted(set(changed) | set(proved))
    if removed:
        stop(f"sinks removed by the patch are not handled: {' '.join(removed[:5])}")
    for key in changed:
        say(f"changed: {key}")

    # Index the functions that the routed netlist already computes
    mask = (1 << PATTERNS) - 1
    reusable = {}
    for net in list(base.driver) + [port for port, direction in base.ports.items() if direction == "input"]:
        key = base.source_key(net)
        if key is None:
            target = ("net", net)
        elif key.startswith("port:"):
            target = ("port", net)
        else:
            continue
        vector = base.value(net)
        ones = bin(vector).count("1")
        if min(ones, PATTERNS - ones) < REUSE_MINORITY:
            continue
        reusable.setdefault(vector, target)
    say(f"{len(reusable)} distinct functions of the routed netlist can be reused")

    # Build the patch, and prove every reused net equal to the new net that it stands for
    # A reuse that the solver finds different is refused, and the patch is built again with that net copied instead.
    refused = set()
    proved_reuses = set()
    for attempt in range(1, 9):
        new_registers = {}
        gates = {}
        mapped = {}
        reused = {}

        def reuse(net):
            if net in refused:
                return None
            target = reusable.get(new.value(net))
            if target is not None:
                reused[net] = target[1]
            return target

        # Map a source of the new netlist onto the routed netlist
        # A port is taken behind its input buffer where the routed netlist has one.
        def base_source(net):
            key = new.source_key(net)
            if key.startswith("port:"):
                return reuse(net) or ("port", net)
            name, pin = new.driver[net]
            matches = base.by_base.get(base_name(name), [])
            if len(matches) == 1:
                return ("pin", matches[0], pin)
            if matches:
                stop(f"{base_name(name)} matches {len(matches)} instances of the routed netlist")
            new_registers[name] = True
            return ("new", net)

        # Walk each changed cone back to reused nets and sources
        def cone(net):
            stack = [net]
            while stack:
                current = stack.pop()
                if current in mapped:
                    continue
                if new.source_key(current) is not None:
                    mapped[current] = base_source(current)
                    continue
                target = reuse(current) if current != net else None
                if target is not None:
                    mapped[current] = target
                    continue
                name, pin = new.driver[current]
                mapped[current] = ("new", current)
                gates[name] = True
                master, pins = new.instances[name]
                for each in cells[master]["inputs"]:
                    if pins.get(each) is not None:
                        stack.append(pins[each])

        rewired = []
        for key in changed:
            net = new_sinks[key]
            target = reuse(net) if new.source_key(net) is None else None
            if target is not None:
                mapped.setdefault(net, target)
            else:
                cone(net)
            if key.startswith("port:"):
                rewired.append({"sink": key, "instance": None, "pin": None, "net": net})
                continue
            instance, pin = key[4:].rsplit("/", 1)
            rewired.append({"sink": key, "instance": instance, "pin": pin, "net": net})

        # Pull in the cones of new registers until none is left
        done = set()
        while set(new_registers) - done:
            for name in sorted(set(new_registers) - done):
                done.add(name)
                master, pins = new.instances[name]
                for pin in cells[master]["inputs"]:
                    if pins.get(pin) is not None and pin != "CLK":
                        net = pins[pin]
                        target = reuse(net) if new.source_key(net) is None else None
                        if target is not None:
                            mapped.setdefault(net, target)
                        else:
                            cone(net)

        # Prove the reuses
        pairs = [(target, net) for net, target in sorted(reused.items()) if net not in proved_reuses]
        answers = smt_equal(base, new, pairs)
        failed = [net for (target, net), answer in zip(pairs, answers) if answer != "unsat"]
        proved_reuses |= {net for (target, net), answer in zip(pairs, answers) if answer == "unsat"}
        say(f"build {attempt}: {len(gates)} new gates, {len(reused)} reused nets, {len(pairs)} proved now: "
            f"{answers.count('unsat')} equal, {answers.count('sat')} different")
        if not failed:
            break
        refused |= set(failed)
    else:
        stop("the reused nets did not settle in 8 builds")

    # Describe the patch
    def describe(net):
        target = mapped.get(net)
        if target is None:
            source = base_source(net) if new.source_key(net) is not None else None
            if source is None:
                stop(f"net {net} of the new netlist is not mapped")
            mapped[net] = target = source
        kind = target[0]
        if kind == "new":
            return {"kind": "new", "net": target[1]}
        if kind == "net":
            return {"kind": "net", "net": target[1]}
        if kind == "port":
            return {"kind": "port", "port": target[1]}
        return {"kind": "pin", "instance": target[1], "pin": target[2]}

    registers = []
    for name in sorted(new_registers):
        master, pins = new.instances[name]
        registers.append({"name": name, "master": master,
                          "clock_source": new.source_key(pins["CLK"]) if "CLK" in pins else None,
                          "pins": {pin: describe(net) for pin, net in pins.items() if pin != "CLK" and pin in cells[master]["inputs"]},
                          "outputs": {pin: net for pin, net in pins.items() if pin in cells[master]["outputs"]}})
    new_gates = []
    for name in sorted(gates):
        master, pins = new.instances[name]
        new_gates.append({"name": name, "master": master,
                          "inputs": {pin: describe(net) for pin, net in pins.items() if pin in cells[master]["inputs"]},
                          "outputs": {pin: net for pin, net in pins.items() if pin in cells[master]["outputs"]}})
    for entry in rewired:
        entry["source"] = describe(entry.pop("net"))
        if entry["sink"].startswith("port:"):
            # Take the port's buffer input as the sink, or the port itself where no buffer drives it
            port = entry["sink"][5:]
            del entry["pin"]
            entry["instance"] = None
            entry["port"] = port
            driver = base.driver.get(port)
            if driver is not None:
                master, pins = base.instances[driver[0]]
                cell = cells[master]
                if cell["outputs"].get(driver[1]) == "A" and cell["inputs"] == ["A"]:
                    entry["instance"] = driver[0]
                    entry["pin"] = "A"
                    del entry["port"]
            continue
        matches = base.by_base.get(entry["instance"], [])
        if len(matches) == 1:
            entry["instance"] = matches[0]
        elif entry["instance"] not in [base_name(name) for name in new_registers]:
            stop(f"sink {entry['sink']} has no single instance in the routed netlist")
        else:
            entry["instance"] = next(name for name in new_registers if base_name(name) == entry["instance"])
            entry["new_register"] = True
    patch = {"new": args.new, "base": args.base, "prefix": args.prefix, "patterns": PATTERNS,
             "changed_sinks": changed, "registers": registers, "gates": new_gates,
             "rewired": [entry for entry in rewired if not entry.get("new_register")]}
    with open(args.out, "w") as out:
        json.dump(patch, out, indent=1)
    write_tcl(patch, base, args.tcl)
    say(f"{len(registers)} new registers, {len(new_gates)} new gates, {len(patch['rewired'])} existing pins rewired; written {args.out}")


if __name__ == "__main__":
    main()
