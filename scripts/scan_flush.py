#!/usr/bin/env python3
"""Scan flush check: trace the chains of a stitched netlist against the chain
report and write a shift testbench that checks every scan output."""

import argparse
import random
import re
import sys
from pathlib import Path

SCAN_FLOP = re.compile(r"^SDF[HL]x")
BUFFER = re.compile(r"^(BUF|HB)\w*x")
INVERTER = re.compile(r"^INVx")
VT_SUFFIX = re.compile(r"(_ASAP7_75t)_(L|SL)\b")

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<symbol>[()\[\]{}:;,.=#])
""", re.VERBOSE | re.DOTALL)


class NetlistError(Exception):
    pass


def tokenize(text):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"line {line}: cannot read '{text[position:position + 20]}'")
        position = match.end()
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        value = match.group()
        if kind == "escaped":
            kind, value = "name", value[1:]
        tokens.append((kind, value))
    return tokens


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []          # (direction, name, msb, lsb)
        self.widths = {}         # name -> (msb, lsb)
        self.instances = []      # (cell, name, {pin: [bit, ...]})
        self.assigns = []        # (left bits, right bits)


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.index = 0

    def peek(self):
        return self.tokens[self.index][1] if self.index < len(self.tokens) else None

    def take(self, expected=None):
        if self.index >= len(self.tokens):
            raise NetlistError("unexpected end of the netlist")
        value = self.tokens[self.index][1]
        if expected is not None and value != expected:
            raise NetlistError(f"expected '{expected}', found '{value}' at token {self.index}")
        self.index += 1
        return value

    def range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def modules(self):
        found = {}
        while self.peek() is not None:
            word = self.take()
            if word != "module":
                raise NetlistError(f"expected a module, found '{word}'")
            module = self.module()
            found[module.name] = module
        return found

    def module(self):
        module = Module(self.take())
        if self.peek() == "#":
            raise NetlistError(f"module {module.name} has parameters")
        self.take("(")
        while self.peek() != ")":
            self.take()
        self.take(")")
        self.take(";")
        while True:
            word = self.take()
            if word == "endmodule":
                return module
            if word in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                self.declaration(module, word)
            elif word == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"assign of unequal widths in {module.name}")
                module.assigns.append((left, right))
            else:
                self.instance(module, word)

    def declaration(self, module, kind):
        if self.peek() == "wire":
            self.take()
        bits = self.range()
        while True:
            name = self.take()
            if bits is not None:
                module.widths[name] = bits
            if kind in ("input", "output", "inout"):
                msb, lsb = bits if bits else (None, None)
                module.ports.append((kind, name, msb, lsb))
            if self.take() == ";":
                return

    def instance(self, module, cell):
        if self.peek() == "#":
            self.take("#")
            self.skip_group()
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            if self.peek() == ",":
                self.take()
                continue
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = self.expression(module) if self.peek() != ")" else []
            self.take(")")
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, pins))

    def skip_group(self):
        self.take("(")
        depth = 1
        while depth:
            word = self.take()
            depth += {"(": 1, ")": -1}.get(word, 0)

    def expression(self, module):
        if self.peek() == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        word = self.take()
        if re.match(r"\d", word):
            return ["'" + word]
        if self.peek() == "[":
            self.take("[")
            first = int(self.take())
            if self.peek() == ":":
                self.take(":")
                last = int(self.take())
                self.take("]")
                step = -1 if first >= last else 1
                return [f"{word}[{bit}]" for bit in range(first, last + step, step)]
            self.take("]")
            return [f"{word}[{first}]"]
        if word in module.widths:
            msb, lsb = module.widths[word]
            step = -1 if msb >= lsb else 1
            return [f"{word}[{bit}]" for bit in range(msb, lsb + step, step)]
        return [word]


def plain(name):
    return name.replace("\\", "")


class Nets:
    """Nets joined by assign statements, with their loads."""

    def __init__(self, module):
        self.parent = {}
        for left, right in module.assigns:
            for a, b in zip(left, right):
                if not b.startswith("'"):
                    self.join(a, b)
        self.loads = {}
        for cell, name, pins in module.instances:
            for pin, bits in pins.items():
                if len(bits) == 1:
                    self.loads.setdefault(self.find(bits[0]), []).append((cell, name, pin))
        self.outputs = {}
        for direction, port, msb, lsb in module.ports:
            if direction == "output":
                for bit in bit_names(port, msb, lsb):
                    self.outputs.setdefault(self.find(bit), []).append(bit)

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        self.parent[net] = root
        return root

    def join(self, a, b):
        ra, rb = self.find(a), self.find(b)
        if ra != rb:
            self.parent[ra] = rb


def bit_names(port, msb, lsb):
    if msb is None:
        return [port]
    step = -1 if msb >= lsb else 1
    return [f"{port}[{bit}]" for bit in range(msb, lsb + step, step)]


def endpoints(nets, outputs_of, start):
    """Scan inputs and scan output ports reached from a net through buffers
    and inverters, each with the number of inverters passed."""
    found = []
    seen = set()
    pending = [(nets.find(start), 0)]
    while pending:
        net, inversions = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for port in nets.outputs.get(net, []):
            found.append(("port", port, inversions))
        for cell, name, pin in nets.loads.get(net, []):
            if SCAN_FLOP.match(cell) and pin == "SI":
                found.append(("flop", name, inversions))
            elif (BUFFER.match(cell) or INVERTER.match(cell)) and pin == "A":
                output = outputs_of.get(name)
                if output:
                    pending.append((nets.find(output), inversions + (1 if INVERTER.match(cell) else 0)))
    return found


def trace_chain(nets, outputs_of, scan_in, scan_out):
    """Return (flops, inversions, problem) for one chain."""
    flops = []
    inversions = 0
    net = scan_in
    visited = set()
    while True:
        reached = endpoints(nets, outputs_of, net)
        ports = [entry for entry in reached if entry[0] == "port" and entry[1].startswith("scan_out")]
        next_flops = [entry for entry in reached if entry[0] == "flop"]
        where = f"after {plain(flops[-1])}" if flops else f"at {scan_in}"
        if len(ports) + len(next_flops) > 1:
            names = ", ".join(plain(entry[1]) for entry in ports + next_flops)
            return flops, inversions, f"forks {where} into {names}"
        if ports:
            if ports[0][1] != scan_out:
                return flops, inversions, f"ends on {ports[0][1]}, not {scan_out}"
            return flops, inversions + ports[0][2], None
        if not next_flops:
            return flops, inversions, f"breaks {where}"
        _, flop, passed = next_flops[0]
        if flop in visited:
            return flops, inversions, f"loops back to {plain(flop)}"
        visited.add(flop)
        flops.append(flop)
        inversions += passed + 1
        net = outputs_of.get(flop)
        if net is None:
            return flops, inversions, f"breaks at {plain(flop)}, whose QN is open"


def read_report(path):
    """Chains of the stitching report: the table and one section a chain."""
    table = {}
    chains = {}
    current = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        row = re.match(r"^\s*(\d+)\s+(\w+)\s+(\d+)\s+(\S+)\s+(\S+)\s*$", line)
        header = re.match(r"^chain\s+(\d+)\s+(\w+)\s*$", line)
        member = re.match(r"^\s+(\S+)\s*$", line)
        if header:
            current = int(header.group(1))
            if current in chains:
                raise NetlistError(f"{path}:{number}: chain {current} listed twice")
            chains[current] = (header.group(2), [])
        elif row and current is None:
            table[int(row.group(1))] = (row.group(2), int(row.group(3)))
        elif member and current is not None:
            chains[current][1].append(plain(member.group(1)))
        else:
            raise NetlistError(f"{path}:{number}: cannot read '{line.strip()}'")
    if not chains:
        raise NetlistError(f"{path}: no chain sections")
    for index, (domain, count) in table.items():
        if index not in chains:
            raise NetlistError(f"{path}: chain {index} has no section")
        if chains[index][0] != domain or len(chains[index][1]) != count:
            raise NetlistError(f"{path}: chain {index} section disagrees with the table")
    if set(chains) != set(table):
        raise NetlistError(f"{path}: table and sections list different chains")
    if sorted(chains) != list(range(len(chains))):
        raise NetlistError(f"{path}: chains are not numbered 0 to {len(chains) - 1}")
    return chains


def pattern_literal(bits):
    return f"{len(bits)}'b" + "".join(str(bit) for bit in reversed(bits))


def write_bench(path, module, source, chains, cycles, period, clocks, held, scan_in, scan_out, seed):
    rng = random.Random(seed)
    patterns = []
    for _ in chains:
        bits = [rng.randint(0, 1) for _ in range(cycles)]
        bits[:4] = [0, 1, 1, 0]
        patterns.append(bits)

    lines = []
    add = lines.append
    add("// Scan shift flush of every chain, generated by scripts/scan_flush.py")
    add(f"// from {source}")
    add("`timescale 1ps/1ps")
    add("")
    add("module scan_flush_tb;")
    add("")
    add(f"  localparam int CHAINS = {len(chains)};")
    add(f"  localparam int CYCLES = {cycles};")
    add(f"  localparam int PERIOD = {period};")
    add("  localparam int LENGTH [CHAINS] = '{" + ", ".join(str(len(chain["flops"])) for chain in chains) + "};")
    add("  localparam bit INVERT [CHAINS] = '{" + ", ".join(str(chain["invert"]) for chain in chains) + "};")
    add("  localparam string NAME [CHAINS] = '{" + ", ".join(f'"{chain["name"]}"' for chain in chains) + "};")
    add("")
    add("  // bit k of a pattern enters its chain at rising edge k + 1")
    add("  localparam bit [CYCLES-1:0] PATTERN [CHAINS] = '{")
    add(",\n".join(f"    {pattern_literal(bits)}" for bits in patterns))
    add("  };")
    add("")
    add("  // ports")
    for direction, name, msb, lsb in module.ports:
        width = f" [{msb}:{lsb}]" if msb is not None else ""
        if direction == "input":
            value = "1'b1" if name in held else "'0"
            add(f"  logic{width} {name} = {value};")
        else:
            add(f"  wire{width} {name};")
    add("")
    add(f"  {module.name} dut (.*);")
    add("")
    add("  int mismatches [CHAINS];")
    add("  int checked [CHAINS];")
    add("")
    add("  initial begin")
    add("    int passed;")
    add("    int failed;")
    add("    logic expected;")
    add("")
    add("    for (int cycle = 0; cycle < CYCLES; cycle++) begin")
    add("      for (int i = 0; i < CHAINS; i++)")
    add(f"        {scan_in}[i] = PATTERN[i][cycle];")
    add("      #(PERIOD / 2);")
    add("      " + " ".join(f"{clock} = 1'b1;" for clock in clocks))
    add("      #(PERIOD / 4);")
    add("      for (int i = 0; i < CHAINS; i++)")
    add("        if (cycle + 1 >= LENGTH[i]) begin")
    add("          expected = PATTERN[i][cycle + 1 - LENGTH[i]] ^ INVERT[i];")
    add("          checked[i]++;")
    add(f"          if ({scan_out}[i] !== expected) begin")
    add("            if (mismatches[i] == 0)")
    add(f'              $error("chain %0d (%s): {scan_out}[%0d] is %b after edge %0d, expected %b",')
    add(f"                     i, NAME[i], i, {scan_out}[i], cycle + 1, expected);")
    add("            mismatches[i]++;")
    add("          end")
    add("        end")
    add("      #(PERIOD / 4);")
    add("      " + " ".join(f"{clock} = 1'b0;" for clock in clocks))
    add("    end")
    add("")
    add("    passed = 0;")
    add("    failed = 0;")
    add("    for (int i = 0; i < CHAINS; i++) begin")
    add("      if (mismatches[i] == 0 && checked[i] > 0)")
    add("        passed++;")
    add("      else")
    add("        failed++;")
    add('      $display("chain %0d: %0d flops, %s, %0d bits checked, %0d wrong", i, LENGTH[i],')
    add('               INVERT[i] ? "inverting" : "non-inverting", checked[i], mismatches[i]);')
    add("    end")
    add('    $display("scan_flush_tb: %0d passed, %0d failed", passed, failed);')
    add("    $finish;")
    add("  end")
    add("")
    add("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", default="biskra_cpe")
    parser.add_argument("--models", help="folder of the kit's RVT cell models")
    parser.add_argument("--macro-models", nargs="*", default=["sim/fakeram_256x64.v", "sim/fakeregfile_64x64.v"])
    parser.add_argument("--clocks", nargs="+", default=["clk", "pclk"])
    parser.add_argument("--held-high", nargs="+", default=["scan_en", "test_mode", "rst_n", "presetn"])
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--extra-cycles", type=int, default=24)
    parser.add_argument("--period", type=int, default=10000, help="shift clock period in ps")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    text = Path(args.netlist).read_text()
    try:
        modules = Parser(tokenize(text)).modules()
        chains_reported = read_report(args.report)
    except NetlistError as error:
        print(f"scan_flush: FAIL {error}")
        return 1
    if args.top not in modules:
        print(f"scan_flush: FAIL no module {args.top} in {args.netlist}")
        return 1
    module = modules[args.top]
    ports = {name: (direction, msb, lsb) for direction, name, msb, lsb in module.ports}
    for name in args.clocks + args.held_high + [args.scan_in, args.scan_out]:
        if name not in ports:
            print(f"scan_flush: FAIL {args.top} has no port {name}")
            return 1

    # outputs of the cells that a chain can pass
    outputs_of = {}
    for cell, name, pins in module.instances:
        pin = "QN" if SCAN_FLOP.match(cell) else "Y" if BUFFER.match(cell) or INVERTER.match(cell) else None
        if pin and pins.get(pin):
            outputs_of[name] = pins[pin][0]
    nets = Nets(module)

    # every scan flop must be on exactly one chain
    # spare flops wait off the chains for a metal-only change
    scan_flops = {name for cell, name, _ in module.instances
                  if SCAN_FLOP.match(cell) and not plain(name).startswith("spare_")}
    problems = []
    chains = []
    on_chains = set()
    lines = ["chain  domain    report  traced  inverters  result"]
    for index in sorted(chains_reported):
        domain, reported = chains_reported[index]
        flops, inversions, problem = trace_chain(nets, outputs_of, f"{args.scan_in}[{index}]",
                                                 f"{args.scan_out}[{index}]")
        traced = [plain(flop) for flop in flops]
        on_chains.update(flops)
        if problem is None and traced != reported:
            if len(traced) != len(reported):
                problem = f"traced {len(traced)} flops, the report lists {len(reported)}"
            else:
                position = next(k for k, (a, b) in enumerate(zip(traced, reported)) if a != b)
                problem = f"stage {position} is {traced[position]}, the report has {reported[position]}"
        if problem:
            problems.append(f"chain {index}: {problem}")
        # The expected length is the report's, so a broken netlist fails in
        # simulation too. Extra inverters are taken from a good trace only.
        invert = (inversions - len(traced)) if problem is None else 0
        chains.append({
            "name": f"{domain} {reported[0] if reported else ''}".strip(),
            "flops": reported,
            "invert": (len(reported) + invert) % 2,
        })
        lines.append(f"{index:5d}  {domain:8s}  {len(reported):6d}  {len(traced):6d}  {invert:9d}  "
                     f"{problem or 'ok'}")
    off = sorted(plain(name) for name in scan_flops - on_chains)
    if off:
        problems.append(f"{len(off)} scan flops on no chain, for example {', '.join(off[:5])}")
    longest = max(len(chain["flops"]) for chain in chains)
    lines.append(f"chains {len(chains)}")
    lines.append(f"scan flops {len(scan_flops)}, on chains {len(on_chains)}, longest chain {longest}")
    lines += problems
    (out / "chains.txt").write_text("\n".join(lines) + "\n")

    # netlist copy on the kit's RVT models, which have the same function
    netlist_copy = out / "netlist_rvt.v"
    netlist_copy.write_text(VT_SUFFIX.sub(r"\1_R", text))
    files = [str(netlist_copy.resolve())]
    if args.models:
        models = sorted(Path(args.models).glob("asap7sc7p5t_*_RVT_*.v"))
        if not models:
            print(f"scan_flush: FAIL no RVT cell models in {args.models}")
            return 1
        files += [str(model) for model in models]
        # taps, fillers and decaps have their empty modules apart
        empty = Path(args.models) / "empty.v"
        if empty.exists():
            files.append(str(empty))
    files += [str(Path(model).resolve()) for model in args.macro_models]
    (out / "files.f").write_text("\n".join(files) + "\n")

    write_bench(out / "scan_flush_tb.sv", module, args.netlist, chains, longest + args.extra_cycles,
                args.period, args.clocks, set(args.held_high), args.scan_in, args.scan_out, args.seed)

    if problems:
        for problem in problems:
            print(f"scan_flush: {problem}")
        print(f"scan_flush: FAIL trace of {len(chains)} chains, {len(problems)} problems")
        return 1
    print(f"scan_flush: trace of {len(chains)} chains matches the report, longest {longest}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
