#!/usr/bin/env python3
"""Functional patch of a metal-only ECO.

'find' compares the finished netlist of the base release with the netlist
synthesized from the patched RTL. Registers, clock gates, macros and ports
pair by name, and every other net is compared by its simulated value over
the same random states. Register inputs whose value differs, and those of
new registers, are the targets. Each target's fan-in cone in the new netlist
is copied down to the first nets that the base netlist already has, and is
written as plain logic for synthesis onto the spare cells' kinds.

'assign' takes that mapped logic and picks a spare cell for every gate and
flop, the nearest free one of its kind, hangs each new flop on a leaf of the
clock tree that its clock gate drives, and writes the plan that the layout
stage applies.
"""
import argparse
import csv
import gzip
import json
import math
import os
import re
import subprocess
import sys

import numpy

WORDS = 64
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}


def fail(text):
    raise SystemExit(f"eco_patch: {text}")


# Liberty: pin directions and output functions of every cell

def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            index = start
            while depth and index < len(text):
                brace = text.find("{", index)
                close = text.find("}", index)
                if brace != -1 and brace < close:
                    depth += 1
                    index = brace + 1
                else:
                    depth -= 1
                    index = close + 1
            body = text[start:index]
            sequential = bool(re.search(r"\b(ff|latch|statetable)\s*\(", body))
            pins = {}
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                pin_name = pin.group(1)
                rest = body[pin.end():]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", rest)
                function = re.search(r"function\s*:\s*\"([^\"]*)\"", rest.split("\n    pin", 1)[0])
                pins[pin_name] = {
                    "direction": direction.group(1) if direction else "",
                    "function": function.group(1) if function else None,
                }
            for bus in re.finditer(r"\n\s*bus\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                direction = re.search(r"direction\s*:\s*\"?(\w+)", body[bus.end():])
                pins[bus.group(1)] = {"direction": direction.group(1) if direction else "", "function": None}
            macro = "memory" in body or name.startswith("fake")
            cells[name] = {"sequential": sequential, "macro": macro, "pins": pins}
    return cells


def python_function(text):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expression)
    expression = expression.replace("v['1']", "ONES").replace("v['0']", "ZEROS")
    if expression.strip() in ("1", "0"):
        expression = "ONES" if expression.strip() == "1" else "ZEROS"
    return expression


def verilog_function(text, names):
    def name(match):
        return names[match.group(1)]
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", name, text)
    return expression.replace("!", "~").replace("*", "&").replace("+", "|")


def pin_direction(library, master, pin):
    pins = library[master]["pins"]
    if pin in pins:
        return pins[pin]["direction"]
    bus = pin.split("[", 1)[0]
    return pins.get(bus, {}).get("direction", "")


# Flat gate-level Verilog

def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:].strip()
    return name


class Netlist:
    def __init__(self, path, library):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        self.inputs = []
        self.outputs = []
        self.cells = {}
        self.aliases = {}
        body = text[text.index(";") + 1:]
        for statement in re.split(r";", body):
            statement = statement.strip()
            if not statement or statement.startswith("endmodule"):
                continue
            words = statement.split(None, 1)
            if words[0] in ("input", "output"):
                self.ports(words[0], words[1])
                continue
            if words[0] in ("wire", "reg"):
                continue
            if words[0] == "assign":
                left, right = words[1].split("=", 1)
                self.aliases[clean(left)] = clean(right)
                continue
            match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
            if not match:
                fail(f"unparsed statement in {path}: {statement[:80]}")
            master, name, connections = match.groups()
            if master not in library:
                fail(f"{path}: cell {master} is not in the libraries")
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*)\)", connections):
                net = net.strip()
                if net.startswith("{"):
                    bits = [clean(bit) for bit in net[1:-1].split(",")]
                    for index, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
                elif net:
                    pins[pin] = clean(net)
            self.cells[clean(name)] = (master, pins)
        self.library = library
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                direction = pin_direction(library, master, pin)
                if direction == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def ports(self, direction, text):
        text = text.strip()
        match = re.match(r"\[(\d+):(\d+)\]\s*(.*)", text)
        names = []
        if match:
            high, low, rest = int(match.group(1)), int(match.group(2)), match.group(3)
            for port in rest.split(","):
                for bit in range(min(high, low), max(high, low) + 1):
                    names.append(f"{clean(port)}[{bit}]")
        else:
            names = [clean(port) for port in text.split(",")]
        (self.inputs if direction == "input" else self.outputs).extend(names)

    def resolve(self, net):
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net

    def kind(self, name):
        master = self.cells[name][0]
        entry = self.library[master]
        if entry["macro"]:
            return "macro"
        if entry["sequential"]:
            return "clock_gate" if "GCLK" in entry["pins"] else "register"
        return "gate"


# Random simulation with the same states in both netlists

class Simulation:
    def __init__(self, netlist, seed_values):
        self.netlist = netlist
        self.values = {}
        self.seed_values = seed_values
        self.ones = numpy.full(WORDS, numpy.uint64(0xFFFFFFFFFFFFFFFF), dtype=numpy.uint64)
        self.zeros = numpy.zeros(WORDS, dtype=numpy.uint64)
        self.compiled = {}

    def source(self, key):
        if key not in self.seed_values:
            self.seed_values[key] = random_word_block(len(self.seed_values))
        return self.seed_values[key]

    def value(self, net):
        net = self.netlist.resolve(net)
        if net in self.values:
            return self.values[net]
        if net in ("1'b0", "1'h0", "0"):
            return self.zeros
        if net in ("1'b1", "1'h1", "1"):
            return self.ones
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            driver = self.netlist.driver.get(current)
            if driver is None:
                self.values[current] = self.source(("port", current))
                stack.pop()
                continue
            name, pin = driver
            kind = self.netlist.kind(name)
            if kind != "gate":
                self.values[current] = self.source((kind, name, pin))
                stack.pop()
                continue
            master, pins = self.netlist.cells[name]
            function = self.netlist.library[master]["pins"][pin]["function"]
            if function is None:
                fail(f"cell {master} pin {pin} has no function")
            needed = [self.netlist.resolve(pins[p]) for p in re.findall(r"\b([A-Za-z_]\w*)\b", function) if p in pins]
            missing = [n for n in needed if n not in self.values and n not in ("1'b0", "1'b1")]
            if missing:
                stack.extend(missing)
                continue
            self.values[current] = self.evaluate(master, pin, pins, function)
            stack.pop()
        return self.values[net]

    def evaluate(self, master, pin, pins, function):
        key = (master, pin)
        if key not in self.compiled:
            self.compiled[key] = compile(python_function(function), master, "eval")
        inputs = {}
        for name in re.findall(r"\b([A-Za-z_]\w*)\b", function):
            if name in ("ONES", "ZEROS"):
                continue
            if name not in pins:
                fail(f"{master}: input {name} is unconnected")
            inputs[name] = self.value(pins[name])
        return eval(self.compiled[key], {"ONES": self.ones, "ZEROS": self.zeros}, {"v": inputs})


class Prover:
    """Proves a base net equal to a new net, or to its inverse, over the
    shared sources (ports, registers, clock gates and macro outputs)"""

    def __init__(self, base, new, work, prove):
        self.base = base
        self.new = new
        self.work = os.path.realpath(work)
        self.prove = prove
        self.count = 0

    def equal(self, base_net, new_net, inverted):
        sources = {}
        lines = []
        wires = []

        def build(netlist, start, prefix):
            names = {}
            pending = [netlist.resolve(start)]
            while pending:
                current = pending.pop()
                if current in names:
                    continue
                names[current] = f"{prefix}{len(names)}"
                if current in ("1'b0", "1'b1"):
                    continue
                key = source_key(netlist, current)
                if key is not None:
                    continue
                name, pin = netlist.driver[current]
                master, pins = netlist.cells[name]
                for input_pin, input_net in pins.items():
                    if pin_direction(netlist.library, master, input_pin) == "input":
                        pending.append(netlist.resolve(input_net))
            for current, wire in names.items():
                wires.append(wire)
                if current in ("1'b0", "1'b1"):
                    lines.append(f"  assign {wire} = {current};")
                    continue
                key = source_key(netlist, current)
                if key is not None:
                    if key[0] == "register" and key[1] not in self.base.cells:
                        return None
                    if key not in sources:
                        sources[key] = f"source_{len(sources)}"
                    lines.append(f"  assign {wire} = {sources[key]};")
                    continue
                name, pin = netlist.driver[current]
                master, pins = netlist.cells[name]
                function = netlist.library[master]["pins"][pin]["function"]
                local = {p: names[netlist.resolve(n)] for p, n in pins.items() if netlist.resolve(n) in names}
                lines.append(f"  assign {wire} = {verilog_function(function, local)};")
            return names[netlist.resolve(start)]

        base_top = build(self.base, base_net, "base_")
        new_top = build(self.new, new_net, "new_")
        if base_top is None or new_top is None:
            return False
        self.count += 1
        folder = os.path.join(self.work, f"cut_{self.count}")
        os.makedirs(os.path.join(folder, "in"), exist_ok=True)
        ports = list(sources.values())
        for role, top, prefix, invert in (("golden", base_top, "base_", False),
                                          ("candidate", new_top, "new_", inverted)):
            with open(os.path.join(folder, "in", f"{role}.v"), "w") as handle:
                handle.write(f"module cone ({', '.join(ports + ['out'])});\n")
                for port in ports:
                    handle.write(f"  input {port};\n")
                handle.write("  output out;\n")
                for wire in wires:
                    if wire.startswith(prefix):
                        handle.write(f"  wire {wire};\n")
                for line in lines:
                    if line.split()[1].startswith(prefix):
                        handle.write(line + "\n")
                handle.write(f"  assign out = {'~' if invert else ''}{top};\n")
                handle.write("endmodule\n")
        result = subprocess.run([self.prove, folder], capture_output=True, text=True, timeout=600)
        if result.returncode not in (0, 1, 2):
            fail(f"the proof of cut {base_net} for {new_net} could not run (exit {result.returncode})")
        verdict = {0: "proved", 1: "refuted", 2: "undecided, not taken"}[result.returncode]
        print(f"eco_patch: cut {base_net}{' inverted' if inverted else ''} for {new_net}: "
              f"{verdict} ({len(lines)} lines, {folder})")
        return result.returncode == 0


def port_buffer_output(netlist, port):
    """The net behind an input port's buffer: every port has one, and the
    patch must not load the port net itself"""
    loads = netlist.loads.get(port, [])
    if len(loads) == 1:
        name, _ = loads[0]
        master, pins = netlist.cells[name]
        if netlist.kind(name) == "gate" and master.startswith("BUF"):
            for pin, net in pins.items():
                if pin_direction(netlist.library, master, pin) == "output":
                    return netlist.resolve(net)
    fail(f"input {port} has no single buffer in the base netlist")


def random_word_block(index):
    # Each input takes a bias per word, so that rare conditions such as a
    # full counter are reached in some words.
    generator = numpy.random.default_rng(1000003 * (index + 1))
    bias = generator.choice([0.03, 0.5, 0.97], size=WORDS)
    bits = generator.random((WORDS, 64)) < bias[:, None]
    weights = numpy.left_shift(numpy.uint64(1), numpy.arange(64, dtype=numpy.uint64))
    return (bits.astype(numpy.uint64) * weights).sum(axis=1, dtype=numpy.uint64)


def signature(array):
    return array.tobytes()


def constant(array):
    return not array.any() or not (~array).any()


# find

def source_key(netlist, net):
    driver = netlist.driver.get(netlist.resolve(net))
    if driver is None:
        return ("port", netlist.resolve(net))
    name, pin = driver
    kind = netlist.kind(name)
    if kind == "gate":
        return None
    return (kind, name, pin)


def find(args):
    library = read_liberty(args.liberty)
    base = Netlist(args.base, library)
    new = Netlist(args.new, library)
    seeds = {}
    base_simulation = Simulation(base, seeds)
    new_simulation = Simulation(new, seeds)

    # Targets: inputs of registers, clock gates and macros, and output ports
    targets = []
    new_registers = []
    for name, (master, pins) in sorted(new.cells.items()):
        kind = new.kind(name)
        if kind == "gate":
            continue
        if name not in base.cells:
            if kind != "register":
                fail(f"new {kind} {name}: only registers may be added in metal")
            new_registers.append(name)
            targets.append({"cell": name, "pin": "D", "net": pins["D"], "new": True})
            continue
        base_pins = base.cells[name][1]
        for pin, net in pins.items():
            direction = pin_direction(library, master, pin)
            if direction != "input" or pin in ("CLK", "SE", "SI"):
                continue
            if pin not in base_pins:
                fail(f"{name}/{pin} is not connected in the base netlist")
            new_value = new_simulation.value(net)
            base_value = base_simulation.value(base_pins[pin])
            if signature(new_value) != signature(base_value):
                targets.append({"cell": name, "pin": pin, "net": net, "new": False})
    for port in new.outputs:
        if port.startswith("scan_out"):
            continue
        if signature(new_simulation.value(port)) != signature(base_simulation.value(port)):
            fail(f"output {port} changes: a port's logic is not patched by this script")
    if not targets:
        fail("the two netlists agree at every register, clock gate and macro input")

    # Base nets by value, for the cut. Equal values over the random states
    # only make a candidate; each cut is proved before it is taken.
    by_value = {}
    for net in list(base.driver):
        if base.kind(base.driver[net][0]) != "gate":
            continue
        value = base_simulation.value(net)
        if constant(value):
            continue
        by_value.setdefault(signature(value), []).append(net)
    prover = Prover(base, new, args.work, args.prove)

    # Cones, copied down to nets that the base netlist has
    gates = {}
    cuts = {}
    registers = set(new_registers)

    def base_net(net):
        key = source_key(new, net)
        if key is not None:
            if key[0] == "port":
                if key[1] not in base.inputs:
                    fail(f"input {key[1]} is not a port of the base netlist")
                return port_buffer_output(base, key[1]), False
            if key[0] == "register" and key[1] in registers:
                return None
            if key[0] in ("register", "macro", "clock_gate"):
                cell, pin = key[1], key[2]
                if cell not in base.cells or pin not in base.cells[cell][1]:
                    fail(f"{cell}/{pin} has no net in the base netlist")
                return base.cells[cell][1][pin], False
        value = new_simulation.value(net)
        if constant(value):
            return None
        for inverted, key in ((False, signature(value)), (True, signature(~value))):
            for candidate in by_value.get(key, [])[:6]:
                if prover.equal(candidate, net, inverted):
                    return candidate, inverted
        return None

    pending = [t["net"] for t in targets]
    seen = set()
    while pending:
        net = new.resolve(pending.pop())
        if net in seen:
            continue
        seen.add(net)
        key = source_key(new, net)
        if key is not None and key[0] == "register" and key[1] in registers:
            continue
        found = base_net(net)
        if found is not None:
            cuts[net] = found
            continue
        driver = new.driver.get(net)
        if driver is None:
            fail(f"net {net} has no driver and no match")
        name, pin = driver
        master, pins = new.cells[name]
        gates[name] = (master, pins)
        for input_pin, input_net in pins.items():
            if pin_direction(library, master, input_pin) == "input":
                pending.append(input_net)

    # Plain logic of the cones, with the cut nets and new register outputs as inputs
    port_names = {}

    def port_for(net, prefix):
        if net not in port_names:
            port_names[net] = f"{prefix}{len(port_names)}"
        return port_names[net]

    lines = []
    inputs = []
    outputs = []
    for net, (base_name, inverted) in sorted(cuts.items()):
        inputs.append({"port": port_for(net, "cut_"), "base_net": base_name, "inverted": inverted})
    for register in sorted(registers):
        master, pins = new.cells[register]
        inputs.append({"port": port_for(new.resolve(pins["QN"]), "state_"), "register": register, "pin": "QN"})
    wires = []
    for name, (master, pins) in sorted(gates.items()):
        for pin, net in pins.items():
            entry = library[master]["pins"][pin]
            if entry["direction"] != "output":
                continue
            out = port_for(new.resolve(net), "logic_")
            wires.append(out)
            names = {}
            for input_pin, input_net in pins.items():
                resolved = new.resolve(input_net)
                if resolved in cuts and cuts[resolved][1]:
                    names[input_pin] = f"(~{port_names[resolved]})"
                elif resolved in ("1'b0", "1'b1"):
                    names[input_pin] = resolved
                else:
                    names[input_pin] = port_for(resolved, "logic_")
            lines.append(f"  assign {out} = {verilog_function(entry['function'], names)};")
    for index, target in enumerate(targets):
        resolved = new.resolve(target["net"])
        port = f"target_{index}"
        target["port"] = port
        if resolved in cuts:
            source = port_names[resolved]
            source = f"~{source}" if cuts[resolved][1] else source
        elif resolved in port_names:
            source = port_names[resolved]
        else:
            fail(f"target {target['cell']}/{target['pin']} has no logic")
        lines.append(f"  assign {port} = {source};")
        outputs.append(port)

    with open(args.verilog, "w") as handle:
        handle.write("// Patch logic of the ECO, written by scripts/eco_patch.py find\n")
        ports = [i["port"] for i in inputs] + outputs
        handle.write(f"module eco_patch ({', '.join(ports)});\n")
        for item in inputs:
            handle.write(f"  input {item['port']};\n")
        for port in outputs:
            handle.write(f"  output {port};\n")
        for wire in sorted(set(wires) - set(i["port"] for i in inputs) - set(outputs)):
            handle.write(f"  wire {wire};\n")
        handle.write("\n".join(lines) + "\n")
        handle.write("endmodule\n")

    # Clock of every new register: its clock gate, or the clock port
    clocks = {}
    for register in registers:
        net = new.resolve(new.cells[register][1]["CLK"])
        driver = new.driver.get(net)
        if driver is None:
            clocks[register] = {"port": net}
        elif new.kind(driver[0]) == "clock_gate":
            gate = driver[0]
            root = new.resolve(new.cells[gate][1]["CLK"])
            if root not in new.inputs:
                fail(f"clock gate {gate} is not driven from a clock port")
            clocks[register] = {"clock_gate": gate, "port": root}
        else:
            fail(f"register {register} has a clock that is neither a port nor a clock gate")

    with open(args.out, "w") as handle:
        json.dump({"targets": targets, "inputs": inputs, "registers": sorted(registers),
                   "clocks": clocks, "gates": len(gates)}, handle, indent=1)
    print(f"eco_patch: {len(targets)} targets, {len(registers)} new registers, "
          f"{len(gates)} gates in the cones, {len(cuts)} cut nets")
    for target in targets:
        print(f"eco_patch: target {target['cell']}/{target['pin']}{' (new)' if target['new'] else ''}")
    for item in inputs:
        if "base_net" in item:
            print(f"eco_patch: input {item['port']} is base net {item['base_net']}{' inverted' if item['inverted'] else ''}")


# assign

def read_components(path):
    places = {}
    units = 1000
    with open(path) as handle:
        inside = False
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    places[def_name(match.group(1))] = (int(match.group(3)) / units, int(match.group(4)) / units)
    return places


def def_name(name):
    return name.replace("\\", "")


def centre(points):
    if not points:
        return None
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


def assign(args):
    library = read_liberty(args.liberty)
    with open(args.patch) as handle:
        patch = json.load(handle)
    base = Netlist(args.base, library)
    mapped = Netlist(args.mapped, library)
    places = read_components(args.def_file)

    with open(args.spares) as handle:
        rows = list(csv.DictReader(line for line in handle if not line.startswith("#")))
    free = {}
    for row in rows:
        free.setdefault(row["cell"], []).append(row)

    def place(instance):
        key = def_name(instance)
        if key not in places:
            fail(f"no place for {instance}")
        return places[key]

    # nets of the plan: the mapped logic's ports are base nets, the new
    # registers' outputs and inputs, and the changed pins' new nets
    port_net = {}
    for item in patch["inputs"]:
        if "base_net" in item:
            port_net[item["port"]] = item["base_net"]
        else:
            port_net[item["port"]] = f"eco1_{register_label(item['register'])}_n"
    for target in patch["targets"]:
        if target["new"]:
            port_net[target["port"]] = f"eco1_{register_label(target['cell'])}_d"
        else:
            port_net[target["port"]] = f"eco1_{register_label(target['cell'])}_{target['pin'].lower()}"

    def plan_net(net):
        net = mapped.resolve(net)
        if net in port_net:
            return port_net[net]
        return f"eco1_net{re.sub(r'[^A-Za-z0-9]', '', net)}"

    # every cell of the patch with its nets: the mapped gates and the flops
    patch_cells = {}
    for name, (master, pins) in mapped.cells.items():
        patch_cells[name] = {"master": master, "pins": {pin: plan_net(net) for pin, net in pins.items()}}
    for register in patch["registers"]:
        label = register_label(register)
        patch_cells[register] = {"master": "SDFHx1_ASAP7_75t_L", "register": register,
                                 "pins": {"D": f"eco1_{label}_d", "QN": f"eco1_{label}_n"}}
    # a target that the mapped logic passes straight from an input
    aliases = {}
    for target in patch["targets"]:
        source = mapped.resolve(target["port"])
        if source != target["port"]:
            aliases[port_net[target["port"]]] = plan_net(source)
    for cell in patch_cells.values():
        cell["pins"] = {pin: aliases.get(net, net) for pin, net in cell["pins"].items()}

    # fixed points: places of the base pins on each net, and each new flop's
    # clock leaves
    fixed = {}
    for net in {n for cell in patch_cells.values() for n in cell["pins"].values()}:
        points = []
        driver = base.driver.get(net)
        if driver:
            points.append(place(driver[0]))
        points.extend(place(load[0]) for load in base.loads.get(net, []))
        fixed[net] = points
    reconnect = []
    for target in patch["targets"]:
        if not target["new"]:
            net = aliases.get(port_net[target["port"]], port_net[target["port"]])
            reconnect.append({"instance": target["cell"], "pin": target["pin"], "net": net})
            fixed.setdefault(net, []).append(place(target["cell"]))
    leaves = {}
    for register in patch["registers"]:
        clock = patch["clocks"][register]
        found = leaf_nets(base, clock.get("clock_gate"), clock["port"])
        if not found:
            fail(f"no clock leaf for {register}")
        leaves[register] = {leaf: centre([place(n) for n, _ in base.loads.get(leaf, [])]) for leaf in found}

    # places by relaxation: each cell moves to the mean of what it connects,
    # a base net counting at its pin nearest the cell, and a new flop three
    # times at its clock leaves, because its arrival matters more than its
    # data wires
    everything = [p for points in fixed.values() for p in points]
    middle = centre(everything)
    position = {name: middle for name in patch_cells}
    for _ in range(50):
        for name, cell in patch_cells.items():
            points = []
            for net in cell["pins"].values():
                if fixed.get(net):
                    points.append(min(fixed[net], key=lambda p: math.dist(p, position[name])))
                for other, other_cell in patch_cells.items():
                    if other != name and net in other_cell["pins"].values():
                        points.append(position[other])
            if "register" in cell:
                points.extend([centre(list(leaves[cell["register"]].values()))] * 3)
            position[name] = centre(points) or middle

    # spares nearest to those places, flops first, then gates
    chosen = {}
    for name in sorted(patch_cells, key=lambda n: ("register" not in patch_cells[n], n)):
        cell = patch_cells[name]
        master = cell["master"]
        domain = patch["clocks"][cell["register"]]["port"] if "register" in cell else None
        candidates = [row for row in free.get(master, []) if domain is None or row["instance"].endswith("_" + domain)]
        if not candidates:
            fail(f"no free spare {master}")
        row = min(candidates, key=lambda r: math.dist(position[name], (float(r["x_um"]), float(r["y_um"]))))
        free[master].remove(row)
        chosen[name] = row
        position[name] = (float(row["x_um"]), float(row["y_um"]))

    cells = []
    moves = []
    for name, cell in sorted(patch_cells.items(), key=lambda item: chosen[item[0]]["instance"]):
        row = chosen[name]
        entry = {"instance": row["instance"], "master": cell["master"], "pins": cell["pins"],
                 "x_um": float(row["x_um"]), "y_um": float(row["y_um"])}
        if "register" in cell:
            spot = position[name]
            leaf, point = min(leaves[cell["register"]].items(), key=lambda item: math.dist(spot, item[1]))
            entry["register"] = cell["register"]
            entry["leaf"] = leaf
            entry["leaf_distance_um"] = round(math.dist(spot, point), 2)
            moves.append({"instance": row["instance"], "net": leaf})
        cells.append(entry)

    result = {"cells": cells, "reconnect": reconnect, "clock_moves": moves}
    with open(args.out, "w") as handle:
        json.dump(result, handle, indent=1)
    with open(args.tcl, "w") as handle:
        handle.write("# ECO plan, written by scripts/eco_patch.py assign\n")
        handle.write(f"set plan {tcl_value(result)}\n")
    for entry in cells:
        extra = f" = {entry['register']} on {entry['leaf']} ({entry['leaf_distance_um']} um)" if "register" in entry else ""
        print(f"eco_patch: {entry['instance']} {entry['master']} at ({entry['x_um']:.1f}, {entry['y_um']:.1f}){extra}")
    for item in reconnect:
        print(f"eco_patch: {item['instance']}/{item['pin']} to {item['net']}")


def tcl_value(value):
    if isinstance(value, dict):
        return "{" + " ".join(f"{tcl_value(str(k))} {tcl_value(v)}" for k, v in value.items()) + "}"
    if isinstance(value, list):
        return "{" + " ".join(tcl_value(v) for v in value) + "}"
    text = str(value)
    if re.fullmatch(r"[A-Za-z0-9_.:/$\-]+", text):
        return text
    return "{" + text + "}"


def register_label(name):
    name = name.split("$", 1)[0]
    return re.sub(r"[^A-Za-z0-9]+", "_", name).strip("_")


def leaf_nets(netlist, clock_gate, port):
    """Clock nets that reach register clock pins from a gate's output, or
    from the port, through buffers and inverters only"""
    if clock_gate is not None:
        start = netlist.resolve(netlist.cells[clock_gate][1]["GCLK"])
    else:
        start = port
    leaves = []
    pending = [start]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in netlist.loads.get(net, []):
            kind = netlist.kind(name)
            master = netlist.cells[name][0]
            if kind == "register" and pin == "CLK":
                if net not in leaves:
                    leaves.append(net)
            elif kind == "gate" and re.match(r"(BUF|INV|CKINV|HB)", master):
                for out_pin, out_net in netlist.cells[name][1].items():
                    if netlist.library[master]["pins"][out_pin]["direction"] == "output":
                        pending.append(netlist.resolve(out_net))
    return leaves


def kinds(args):
    with open(args.spares) as handle:
        rows = list(csv.DictReader(line for line in handle if not line.startswith("#")))
    logic = sorted({row["cell"] for row in rows if not row["clock"] and not row["cell"].startswith("TIE")})
    print(" ".join(logic))


def remaining(args):
    with open(args.plan) as handle:
        used = {cell["instance"] for cell in json.load(handle)["cells"]}
    with open(args.spares) as handle:
        lines = handle.readlines()
    with open(args.out, "w") as handle:
        handle.write("# spare cells of biskra_cpe left after ECO1, written by scripts/eco_patch.py remaining\n")
        for line in lines:
            if line.startswith("#"):
                continue
            if line.split(",", 1)[0] not in used:
                handle.write(line)


def def_nets(path):
    """Each net of a DEF with its routing text and wire length in um"""
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not section:
        fail(f"{path} has no NETS section")
    nets = {}
    for entry in section.group(1).split(";"):
        fields = entry.split()
        if len(fields) < 2 or fields[0] != "-":
            continue
        parts = entry.split("+ ROUTED", 1)
        routing = " ".join(parts[1].split()) if len(parts) > 1 else ""
        length = 0.0
        for route in re.split(r"\bNEW\b", routing):
            last = None
            for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", route):
                point = (float(x) if x != "*" else last[0], float(y) if y != "*" else last[1])
                if last is not None:
                    length += abs(point[0] - last[0]) + abs(point[1] - last[1])
                last = point
        nets[fields[1].replace("\\", "")] = (routing, length / units)
    return nets


def changes(args):
    before = def_nets(args.before)
    after = def_nets(args.after)
    touched = None
    with open(args.marks) as handle:
        for line in handle:
            match = re.match(r"set eco_nets \{(.*)\}\s*$", line)
            if match:
                touched = {a or b for a, b in re.findall(r"\{([^}]*)\}|(\S+)", match.group(1))}
    if touched is None:
        fail(f"{args.marks} names no nets")
    added = sorted(set(after) - set(before))
    removed = sorted(set(before) - set(after))
    rerouted = sorted(name for name in after if name in before and after[name][0] != before[name][0])
    lines = ["# Nets of the ECO layout against its start, written by scripts/eco_patch.py changes",
             f"# from {args.before} and {args.after}: net, change, wire before and after in um"]
    for name in added:
        lines.append(f"{name} new 0.00 {after[name][1]:.2f}")
    for name in removed:
        lines.append(f"{name} removed {before[name][1]:.2f} 0.00")
    for name in rerouted:
        kind = "patch" if name in touched else "neighbour"
        lines.append(f"{name} rerouted_{kind} {before[name][1]:.2f} {after[name][1]:.2f}")
    wire = sum(after[n][1] for n in added) + sum(after[n][1] - before[n][1] for n in rerouted) \
        - sum(before[n][1] for n in removed)
    neighbours = sum(1 for line in lines if "rerouted_neighbour" in line)
    total = len(added) + len(removed) + len(rerouted)
    lines.append(f"# {total} nets changed: {len(added)} new, {len(removed)} removed, "
                 f"{len(rerouted) - neighbours} rerouted for the patch, {neighbours} moved by the router; "
                 f"wire added {wire:.2f} um")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("eco_patch: " + lines[-1][2:])


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="step", required=True)
    step = sub.add_parser("changes")
    step.add_argument("--before", required=True)
    step.add_argument("--after", required=True)
    step.add_argument("--marks", required=True)
    step.add_argument("--out", required=True)
    step = sub.add_parser("kinds")
    step.add_argument("--spares", required=True)
    step = sub.add_parser("remaining")
    step.add_argument("--spares", required=True)
    step.add_argument("--plan", required=True)
    step.add_argument("--out", required=True)
    step = sub.add_parser("find")
    step.add_argument("--base", required=True)
    step.add_argument("--new", required=True)
    step.add_argument("--liberty", nargs="+", required=True)
    step.add_argument("--verilog", required=True)
    step.add_argument("--work", required=True)
    step.add_argument("--prove", required=True, help="command that proves the two cones in a folder equal")
    step.add_argument("--out", required=True)
    step = sub.add_parser("assign")
    step.add_argument("--base", required=True)
    step.add_argument("--patch", required=True)
    step.add_argument("--mapped", required=True)
    step.add_argument("--liberty", nargs="+", required=True)
    step.add_argument("--def", dest="def_file", required=True)
    step.add_argument("--spares", required=True)
    step.add_argument("--out", required=True)
    step.add_argument("--tcl", required=True)
    args = parser.parse_args()
    {"find": find, "assign": assign, "kinds": kinds, "remaining": remaining, "changes": changes}[args.step](args)


if __name__ == "__main__":
    sys.exit(main())
