#!/usr/bin/env python3
"""Proves whether a change of one cell of a gate-level netlist is redundant."""

import argparse
import glob
import gzip
import os
import re
import subprocess
import sys


def fail(message, code=2):
    print(f"gate_change: FAIL {message}")
    sys.exit(code)


def default_liberty():
    platform = os.environ.get("PLATFORM_DIR") or os.path.join(
        os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")
    files = []
    for vt in ("LVT", "SLVT"):
        files += sorted(glob.glob(f"{platform}/lib/NLDM/asap7sc7p5t_*_{vt}_SS_*.lib*"))
    return files + [f"{platform}/lib/NLDM/{name}.lib" for name in ("fakeram_256x64", "fakeregfile_64x64")]


# Liberty
# Each cell gives its pins' directions and the functions of its outputs. A
# cell with a flop, latch, state table or clock gate, or an output without a
# function, is a cut point.
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        try:
            with opener(path, "rt") as stream:
                text = stream.read()
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        starts = [match for match in re.finditer(r"^\s*cell\s*\(\s*\"?([\w.]+)\"?\s*\)\s*\{", text, re.M)]
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():end]
            pins = {}
            for pin in re.finditer(r"^\s*(?:pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body, re.M):
                rest = body[pin.end():]
                stop = re.search(r"^\s*(pin|bus|pg_pin)\s*\(", rest, re.M)
                block = rest[:stop.start()] if stop else rest
                direction = re.search(r"direction\s*:\s*\"?(\w+)", block)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", block)
                pins[pin.group(1)] = (direction.group(1) if direction else None,
                                      function.group(1) if function else None)
            state = re.search(r"^\s*(ff|latch|ff_bank|latch_bank|statetable)\s*\(|clock_gating_integrated_cell",
                              body, re.M)
            outputs = [name for name, (direction, _) in pins.items() if direction == "output"]
            combinational = (not state and "bus_type" not in body and outputs
                             and all(pins[name][1] is not None for name in outputs))
            ff = re.search(r"\bff\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)\s*\{[^}]*?"
                           r"next_state\s*:\s*\"([^\"]*)\"", body)
            cells[match.group(1)] = {"pins": pins, "combinational": bool(combinational),
                                     "ff": ff.groups() if ff else None}
    return cells


def truth_table(function, values, full):
    """Value of a Liberty function over truth tables held as integers."""
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    if re.search(r"[^\w\s~&|^()]", expression):
        fail(f"unparsed function '{function}'")

    def operand(match):
        name = match.group(0)
        if name in ("0", "1"):
            return str(full if name == "1" else 0)
        if name not in values:
            raise KeyError(name)
        return str(values[name])

    return eval(re.sub(r"\b\w+\b", operand, expression), {"__builtins__": {}}) & full


def output_polarity(cell, pin):
    """1 when the flop's output pin carries the complement of the value taken at D."""
    if not cell["ff"] or "D" not in cell["pins"]:
        return None
    state, complement, next_state = cell["ff"]
    function = (cell["pins"][pin][1] or "").replace(" ", "")
    if function in (state, f"!{complement}", f"!({complement})"):
        inverted = 0
    elif function in (complement, f"!{state}", f"!({state})"):
        inverted = 1
    else:
        return None
    # Over every value of the other inputs (scan enable among them), the
    # state must follow D with one polarity wherever it depends on D.
    others = [name for name, (direction, _) in cell["pins"].items()
              if direction == "input" and name != "D" and re.search(rf"\b{name}\b", next_state)]
    polarities = set()
    for row in range(1 << len(others)):
        values = {name: (row >> index) & 1 for index, name in enumerate(others)}
        low = truth_table(next_state, {**values, "D": 0}, 1)
        high = truth_table(next_state, {**values, "D": 1}, 1)
        if low != high:
            polarities.add(low)
    return polarities.pop() ^ inverted if len(polarities) == 1 else None


def plain(name):
    return name[1:] if name.startswith("\\") else name


def verilog_function(function, connections, net_name):
    def pin(match):
        name = match.group(0)
        if name not in connections:
            fail(f"function '{function}' names pin {name}, which is not connected")
        return net_name(connections[name])

    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b[A-Za-z_]\w*\b", pin, expression)
    if re.search(r"[^\w\s~&|^()'\[\]]", expression):
        fail(f"unparsed function '{function}'")
    return expression


# Netlist
def read_netlist(path, top):
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    module = re.search(rf"^module\s+{re.escape(top)}\b.*?^endmodule", text, re.M | re.S)
    if not module:
        fail(f"no module {top} in {path}")
    body = module.group(0)
    ports = {"input": set(), "output": set()}
    for kind, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = (int(value) for value in width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[kind].add(f"{name}[{bit}]")
            else:
                ports[kind].add(name)
    instances = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    for match in pattern.finditer(body):
        kind, name, pins = match.groups()
        if kind in ("module", "input", "output", "wire", "assign"):
            continue
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", pins):
            net = net.strip()
            if net.startswith("{"):
                connections[pin] = [bit.strip() for bit in net[1:-1].split(",") if bit.strip()]
            elif net:
                connections[pin] = net
        instances[name] = (kind, connections)
    return ports, instances


# Query
# The gate is the one cell whose output is the given function of the named
# register bits and input ports, formed from other signals. Its own buffers
# and copies of its output do not count.
def find_cell(query, ports, instances, cells, drivers, loads):
    names = list(dict.fromkeys(re.findall(r"[A-Za-z_][\w.$]*(?:\[\d+\])?", query)))
    if not names:
        fail(f"query '{query}' names no register or port")
    full = (1 << (1 << len(names))) - 1
    variables = {}
    for index, name in enumerate(names):
        row_mask = 0
        for row in range(1 << len(names)):
            if (row >> index) & 1:
                row_mask |= 1 << row
        variables[name] = row_mask

    tables = {"1'b0": 0, "1'b1": full, "1'h0": 0, "1'h1": full}
    for name, (kind, connections) in instances.items():
        if cells[kind]["combinational"] and not any(
                cells[kind]["pins"].get(pin, (None,))[0] == "input" for pin in connections):
            for pin, net in connections.items():
                tables[net] = truth_table(cells[kind]["pins"][pin][1], {}, full)

    for name, mask in variables.items():
        if name in ports["input"]:
            tables[name] = mask
            continue
        registers = [instance for instance in instances
                     if instance.lstrip("\\").split("$")[0] == name
                     and not cells[instances[instance][0]]["combinational"]]
        if len(registers) != 1:
            fail(f"query '{query}': {len(registers)} registers or ports are named {name}")
        kind, connections = instances[registers[0]]
        outputs = [pin for pin, (direction, _) in cells[kind]["pins"].items()
                   if direction == "output" and pin in connections]
        for pin in outputs:
            polarity = output_polarity(cells[kind], pin)
            if polarity is None:
                fail(f"query '{query}': cannot tell how {pin} of {plain(registers[0])} ({kind}) follows its D pin")
            tables[connections[pin]] = mask ^ (full if polarity else 0)

    placeholders = {name: f"v{index}" for index, name in enumerate(names)}
    expression = re.sub(r"[A-Za-z_][\w.$]*(?:\[\d+\])?", lambda match: placeholders[match.group(0)], query)
    if re.search(r"[^\w\s~!&|^()]", expression):
        fail(f"query '{query}' does not parse")
    try:
        wanted = truth_table(expression.replace("~", "!"),
                             {placeholders[name]: mask for name, mask in variables.items()}, full)
    except (KeyError, SyntaxError) as error:
        fail(f"query '{query}' does not parse: {error!r}")

    # forward from the named bits, through cells whose every input is known
    work = [net for net in tables if not net.startswith("1'")]
    matches = []
    done = set()
    while work:
        net = work.pop()
        for name, _ in loads.get(net, []):
            kind, connections = instances[name]
            if name in done or not cells[kind]["combinational"]:
                continue
            pins = cells[kind]["pins"]
            inputs = {pin: source for pin, source in connections.items() if pins[pin][0] == "input"}
            if not all(source in tables for source in inputs.values()):
                continue
            done.add(name)
            values = {pin: tables[source] for pin, source in inputs.items()}
            for pin, output in connections.items():
                if pins[pin][0] != "output":
                    continue
                tables[output] = truth_table(pins[pin][1], values, full)
                work.append(output)
                if tables[output] == wanted and wanted not in values.values():
                    matches.append((name, pin, output))

    if len(matches) != 1:
        listed = ", ".join(f"{plain(name)} ({instances[name][0]})" for name, _, _ in matches)
        fail(f"query '{query}' finds {len(matches)} gates{': ' + listed if matches else ''}; it must find one")
    name, pin, _ = matches[0]
    kind, connections = instances[name]
    sources = []
    for input_pin, net in sorted(connections.items()):
        if cells[kind]["pins"][input_pin][0] == "input":
            driver = drivers.get(net)
            sources.append(f"{input_pin} from {driver[1]} of {plain(driver[0])}" if driver else f"{input_pin} from {net}")
    print(f"gate_change: query '{query}' finds {plain(name)} ({kind}), output {pin}, inputs {', '.join(sources)}")
    return name


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="biskra_cpe")
    target = parser.add_mutually_exclusive_group(required=True)
    target.add_argument("--find", metavar="FUNCTION",
                        help="the cell whose output is this function of register bits and input ports, "
                             "for example 'u_apb.radix_lo[0] & u_apb.radix_bits[0]'")
    target.add_argument("--cell", help="instance name, as in the netlist without the backslash")
    parser.add_argument("--type", required=True, help="cell type that replaces it, with the same pins")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=600, help="seconds for the SAT proof")
    parser.add_argument("--liberty", nargs="*", help="Liberty files; default $LIBERTY, else the SS libraries of the kit")
    args = parser.parse_args()

    liberty = args.liberty or os.environ.get("LIBERTY", "").split() or default_liberty()
    if not liberty:
        fail("no Liberty files")
    cells = read_liberty(liberty)
    ports, instances = read_netlist(args.netlist, args.top)

    # drivers and loads
    drivers = {}
    loads = {}
    for name, (kind, connections) in instances.items():
        if kind not in cells:
            fail(f"cell {name} has type {kind}, which no Liberty file describes")
        pins = cells[kind]["pins"]
        for pin, nets in connections.items():
            direction = pins.get(pin, (None, None))[0]
            for net in nets if isinstance(nets, list) else [nets]:
                if direction == "output":
                    if net in drivers:
                        fail(f"net {net} has two drivers")
                    drivers[net] = (name, pin)
                elif direction == "input":
                    loads.setdefault(net, []).append((name, pin))
                else:
                    fail(f"pin {pin} of {kind} has no direction")

    if args.find:
        target = find_cell(args.find, ports, instances, cells, drivers, loads)
        args.cell = plain(target)
    else:
        target = args.cell if args.cell.startswith("\\") else "\\" + args.cell
        if target not in instances:
            fail(f"no cell {args.cell} in {args.netlist}")
    old_type, target_pins = instances[target]
    if args.type not in cells:
        fail(f"no Liberty cell {args.type}")
    if set(cells[args.type]["pins"]) != set(cells[old_type]["pins"]):
        fail(f"{args.type} and {old_type} have different pins")
    if not cells[args.type]["combinational"] or not cells[old_type]["combinational"]:
        fail("both types must be combinational cells")

    def outputs_of(name):
        kind, connections = instances[name]
        return [connections[pin] for pin, (direction, _) in cells[kind]["pins"].items()
                if direction == "output" and pin in connections]

    # forward to the registers and ports
    endpoints = set()
    seen = set()
    work = list(outputs_of(target))
    while work:
        net = work.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in ports["output"]:
            endpoints.add(net)
        for name, _ in loads.get(net, []):
            kind = instances[name][0]
            if cells[kind]["combinational"]:
                work.extend(outputs_of(name))
            else:
                endpoints.add(net)
    if not endpoints:
        fail(f"{args.cell} reaches no register or port")

    # fan-in, cut at registers, memories and input ports
    cone = set()
    inputs = set()
    seen = set()
    work = list(endpoints)
    while work:
        net = work.pop()
        if net in seen:
            continue
        seen.add(net)
        if re.fullmatch(r"1'[bh][01]", net):
            continue
        driver = drivers.get(net)
        if driver is None:
            if net in ports["input"]:
                inputs.add(net)
                continue
            fail(f"net {net} has no driver")
        name = driver[0]
        if not cells[instances[name][0]]["combinational"]:
            inputs.add(net)
            continue
        cone.add(name)
        kind, connections = instances[name]
        for pin, (direction, _) in cells[kind]["pins"].items():
            if direction == "input" and pin in connections:
                work.append(connections[pin])

    # the changed cell's own fan-in, for the report
    operands = set()
    stack = [net for pin, net in target_pins.items()
             if cells[old_type]["pins"].get(pin, (None,))[0] == "input"]
    visited = set()
    while stack:
        net = stack.pop()
        if net in visited:
            continue
        visited.add(net)
        if net in inputs:
            operands.add(net)
        elif drivers.get(net) and drivers[net][0] in cone:
            kind, connections = instances[drivers[net][0]]
            stack.extend(connections[pin] for pin, (direction, _) in cells[kind]["pins"].items()
                         if direction == "input" and pin in connections)

    # both versions of the cone
    for name in cone:
        seen.update(outputs_of(name))
    order = sorted(inputs) + sorted(seen - inputs)
    number = {net: index for index, net in enumerate(order)}

    def net_name(net):
        if re.fullmatch(r"1'[bh][01]", net):
            return "1'b" + net[-1]
        return f"n{number[net]}"

    os.makedirs(args.out, exist_ok=True)
    inputs_sorted = sorted(inputs)
    endpoints_sorted = sorted(endpoints)
    for version in ("gold", "gate"):
        lines = [f"module {version} ("]
        lines.append(",\n".join([f"  input n{number[net]}" for net in inputs_sorted]
                                + [f"  output o{index}" for index in range(len(endpoints_sorted))]))
        lines.append(");")
        for net in sorted(seen - inputs, key=lambda net: number[net]):
            if not re.fullmatch(r"1'[bh][01]", net):
                lines.append(f"  wire n{number[net]};")
        for name in sorted(cone):
            kind, connections = instances[name]
            if version == "gate" and name == target:
                kind = args.type
            for pin, (direction, function) in cells[kind]["pins"].items():
                if direction == "output" and pin in connections:
                    lines.append(f"  assign {net_name(connections[pin])} = "
                                 f"{verilog_function(function, connections, net_name)};")
        for index, net in enumerate(endpoints_sorted):
            lines.append(f"  assign o{index} = {net_name(net)};")
        lines.append("endmodule")
        with open(os.path.join(args.out, f"{version}.v"), "w") as stream:
            stream.write("\n".join(lines) + "\n")

    with open(os.path.join(args.out, "names.txt"), "w") as stream:
        for net in inputs_sorted:
            driver = drivers.get(net)
            where = f"{driver[1]} of {plain(driver[0])}" if driver else "input port"
            stream.write(f"n{number[net]} {net} ({where})\n")
        for index, net in enumerate(endpoints_sorted):
            ends = [f"{pin} of {plain(name)}" for name, pin in loads.get(net, [])
                    if not cells[instances[name][0]]["combinational"]]
            if net in ports["output"]:
                ends.append("output port")
            stream.write(f"o{index} {net} ({', '.join(ends)})\n")

    print(f"gate_change: {args.cell} {old_type} -> {args.type}: cone of {len(cone)} cells, "
          f"{len(inputs)} free inputs, {len(endpoints)} endpoints")

    # proof: exit 0 redundant, 1 a difference, 2 undecided
    script = os.path.join(args.out, "prove.ys")
    with open(script, "w") as stream:
        stream.write("read_verilog gold.v gate.v\n"
                     "miter -equiv -flatten -make_outputs gold gate miter\n"
                     "hierarchy -top miter\n"
                     f"sat -prove trigger 0 -show-inputs -show-outputs -timeout {args.timeout} miter\n")
    log = os.path.join(args.out, "prove.log")
    with open(log, "w") as stream:
        status = subprocess.run(["yosys", "-q", "-l", "prove.log.full", "-s", "prove.ys"],
                                cwd=args.out, stdout=stream, stderr=subprocess.STDOUT,
                                env={**os.environ, "TMPDIR": "/tmp"}).returncode
    with open(os.path.join(args.out, "prove.log.full")) as stream:
        text = stream.read()
    if status != 0:
        fail(f"Yosys exit {status}, log {args.out}/prove.log.full")
    if "TIMEOUT" in text:
        fail(f"SAT proof undecided after {args.timeout} s")
    if "SAT proof finished - no model found: SUCCESS!" in text:
        print(f"gate_change: PASS redundant, the two cones agree for every value of the "
              f"{len(inputs)} inputs (log {args.out}/prove.log.full)")
        return 0
    if "SAT proof finished - model found: FAIL!" in text:
        names = {}
        with open(os.path.join(args.out, "names.txt")) as stream:
            for line in stream:
                key, rest = line.split(" ", 1)
                names[key] = rest.strip()
        values = dict(re.findall(r"^\s*\\(\w+)\s+\S+\s+\S+\s+([01])\s*$", text, re.M))
        with open(os.path.join(args.out, "counterexample.txt"), "w") as stream:
            for key in sorted(values):
                stream.write(f"{key} {values[key]} {names.get(key.partition('_')[2], '')}\n")
        differ = [key for key in names if key.startswith("o")
                  and values.get(f"gold_{key}") != values.get(f"gate_{key}")]
        print(f"gate_change: FAIL not redundant, {len(differ)} "
              f"{'endpoint differs' if len(differ) == 1 else 'endpoints differ'}, for example:")
        for key in differ[:5]:
            print(f"  {names[key]}: {values.get('gold_' + key)} as built, {values.get('gate_' + key)} changed")
        print(f"gate_change: inputs of {args.cell}'s own fan-in:")
        for net in sorted(operands):
            print(f"  {names[f'n{number[net]}']} = {values.get(f'in_n{number[net]}', '?')}")
        print(f"gate_change: every input in {args.out}/counterexample.txt")
        return 1
    fail(f"no verdict in {args.out}/prove.log.full")


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        fail(f"crashed: {error!r}")
