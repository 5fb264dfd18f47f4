#!/usr/bin/env python3
"""Power of biskra_cpe by cell class and by unit, from the sign-off's instance power table."""

import argparse
import csv
import glob
import gzip
import json
import math
import os
import re
import sys
from collections import Counter, defaultdict

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PLATFORM_DIR = os.environ.get("PLATFORM_DIR", os.path.join(FLOW_HOME, "platforms/asap7"))

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
CSV_FIELDS = ["kind", "name", "cells", "internal_mw", "switching_mw", "leakage_tt_mw", "total_mw", "leakage_ss_mw"]
SS_GROUPS = [f"asap7sc7p5t_{group}_{vt}VT_SS_nldm_*.lib.gz" for group in ("AO", "INVBUF", "OA", "SIMPLE")
             for vt in ("R", "L", "SL")] + [f"asap7sc7p5t_SEQ_{vt}VT_SS_nldm_220123.lib" for vt in ("R", "L", "SL")]
MACROS = ("fakeram_256x64", "fakeregfile_64x64")
PHYSICAL = re.compile(r"(FILLER|DECAP|TAPCELL)")
BUFFER = re.compile(r"(BUF|INV|CKINV|HB\d)")
FLOP = re.compile(r"(SDFH|DFF)")
WATTS = {"W": 1.0, "mW": 1e-3, "uW": 1e-6, "nW": 1e-9, "pW": 1e-12, "fW": 1e-15}

CLASSES = ["flops", "logic", "clock tree buffers", "clock gates", "repair buffers", "hold buffers", "port buffers",
           "spare cells", "macros", "fill", "decap", "taps"]
NO_SS = {"macros", "fill", "decap", "taps"}
FLOW_CLASSES = {"clock tree buffers", "repair buffers", "hold buffers", "port buffers", "spare cells"}
CLOCK_RULE = "buffer or inverter reaching a clock pin"
REMAP_RULE = "name remap*"
COMPARED = ("class", "unit", "total", "slvt")

# Rules in the order they are tried: label, subject, pattern, class, and
# whether the rule stands in the narrow grouping, where the cells of the
# other rules fall to flops or logic by their master.
RULES = [
    ("master FILLER*", "master", r"FILLER", "fill", True),
    ("master DECAP*", "master", r"DECAP", "decap", True),
    ("master TAPCELL*", "master", r"TAPCELL", "taps", True),
    ("master fakeram_256x64 or fakeregfile_64x64", "master", r"(fakeram_256x64|fakeregfile_64x64)$", "macros", True),
    ("name spare_*", "name", r"spare_", "spare cells", False),
    ("master ICG*", "master", r"ICG", "clock gates", True),
    ("master SDFH* or DFF*", "master", r"(SDFH|DFF)", "flops", True),
    ("name clkbuf_*", "name", r"clkbuf_", "clock tree buffers", True),
    ("name eco_skew_*", "name", r"eco_skew_", "clock tree buffers", False),
    (CLOCK_RULE, "clock", None, "clock tree buffers", False),
    ("name hold*", "name", r"hold", "hold buffers", True),
    ("name rebuffer*", "name", r"rebuffer", "repair buffers", True),
    ("name load_slew*", "name", r"load_slew", "repair buffers", False),
    ("name input* or output*", "name", r"(input|output)", "port buffers", True),
    ("name scan_out_buffer_*, scan_en_port_buffer*, test_mode_port_buffer*", "name",
     r"(scan_out_buffer_|scan_en_port_buffer|test_mode_port_buffer)", "port buffers", False),
    (REMAP_RULE, "name", r"remap", "logic", False),
    ("every other cell", "name", r"", "logic", False),
]

# Units in report order, each one ahead of any unit that holds it
UNITS = [
    ("u_apb", r"u_apb\."),
    ("u_descriptor_queue", r"u_descriptor_queue\."),
    ("u_completion_queue", r"u_completion_queue\."),
    ("u_descriptor", r"u_descriptor\."),
    ("u_axi_read", r"u_axi_read\."),
    ("u_unpacker", r"u_unpacker\."),
    ("u_partition.u_pv*", r"u_partition\.u_pv\d+\."),
    ("u_partition (rest)", r"u_partition\."),
    ("u_bank*", r"u_bank\d+\."),
    ("u_scatter.u_alloc", r"u_scatter\.u_alloc\."),
    ("u_scatter.u_window", r"u_scatter\.u_window\."),
    ("u_scatter (rest)", r"u_scatter\."),
    ("u_crossbar", r"u_crossbar\."),
    ("u_emitter.u_line_table", r"u_emitter\.u_line_table\."),
    ("u_emitter.u_credits", r"u_emitter\.u_credits\."),
    ("u_emitter.u_output", r"u_emitter\.u_output\."),
    ("u_emitter (rest)", r"u_emitter\."),
]
UNIT_PATTERNS = [(name, re.compile(pattern)) for name, pattern in UNITS]
UNIT_NAMES = [name for name, _ in UNITS] + ["top"]

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
NET = re.compile(r"\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\\(\S+)|([A-Za-z_][\w$]*(?:\s*\[\d+\])?)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign"}
NUMBER = re.compile(r"[-+]?(\d+\.?\d*|\.\d+)([eE][-+]?\d+)?")


def read_table(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise ValueError(f"cannot read the instance table: {error}")
    if not lines or not lines[0].strip():
        raise ValueError(f"the instance table {path} is empty")
    if lines[0].split("\t") != HEADER:
        raise ValueError(f"{path} line 1: the header is not {' '.join(HEADER)}")

    rows, seen = [], set()
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(HEADER):
            raise ValueError(f"{path} line {number}: {len(fields)} fields where {len(HEADER)} are expected")
        for column, text in zip(HEADER[2:], fields[2:]):
            if not NUMBER.fullmatch(text) or not math.isfinite(float(text)):
                raise ValueError(f"{path} line {number}: {column} '{text}' is not a number")
        if fields[0] in seen:
            raise ValueError(f"{path} line {number}: instance {fields[0]} is listed twice")
        seen.add(fields[0])
        internal, switching, leakage, total = (float(text) for text in fields[2:])
        if abs(internal + switching + leakage - total) > 1e-4 * abs(total) + 1e-15:
            raise ValueError(f"{path} line {number}: total_w is not the sum of the other three columns")
        rows.append((fields[0], fields[1], internal, switching, leakage, total))
    if not rows:
        raise ValueError(f"the instance table {path} has a header and no rows")
    return rows


def read_liberty(path):
    opener = gzip.open if path.endswith(".gz") else open
    try:
        with opener(path, "rt") as handle:
            text = handle.read()
    except OSError as error:
        raise ValueError(f"cannot read the Liberty: {error}")
    unit = re.search(r'leakage_power_unit\s*:\s*"?\s*1\s*(\w+)', text)
    if not unit or unit.group(1) not in WATTS:
        raise ValueError(f"{path} has no leakage_power_unit of a known scale")

    cells = {}
    starts = list(re.finditer(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text, re.M))
    for index, start in enumerate(starts):
        body = text[start.end():starts[index + 1].start() if index + 1 < len(starts) else len(text)]

        # The kit's cells have no cell_leakage_power, so we add up the
        # leakage_power groups without a when condition, which hold the
        # state-independent figure that cell_leakage_power would give.
        leakage = re.search(r"^\s*cell_leakage_power\s*:\s*([-+.\deE]+)", body, re.M)
        if leakage:
            leakage = float(leakage.group(1))
        else:
            groups = [group for group in re.findall(r"leakage_power\s*\(\s*\)\s*\{([^{}]*)\}", body)
                      if "when" not in group]
            values = [re.search(r"value\s*:\s*([-+.\deE]+)", group) for group in groups]
            leakage = sum(float(value.group(1)) for value in values) if values and None not in values else None

        outputs, clocks = set(), set()
        pins = list(re.finditer(r'^\s*(?:pin|bus)\s*\(\s*"?(\w+)"?\s*\)\s*\{', body, re.M))
        for number, pin in enumerate(pins):
            span = body[pin.end():pins[number + 1].start() if number + 1 < len(pins) else len(body)]
            if re.search(r"direction\s*:\s*output", span):
                outputs.add(pin.group(1))
            if re.search(r"^\s*clock\s*:\s*true", span, re.M):
                clocks.add(pin.group(1))
        cells[start.group(1)] = {"outputs": outputs, "clocks": clocks,
                                 "leakage": None if leakage is None else leakage * WATTS[unit.group(1)]}
    if not cells:
        raise ValueError(f"{path} holds no cell")
    return cells


def read_kit(directory):
    files, cells = [], {}
    for pattern in SS_GROUPS:
        found = sorted(glob.glob(os.path.join(directory, pattern)))
        if not found:
            raise ValueError(f"no Liberty matches {pattern} in {directory}")
        # Of two dates of one group, the newer is read.
        files.append(found[-1])
        cells.update(read_liberty(found[-1]))

    # The macros' files give their pins only, because sign-off counts their power.
    pins = {}
    for macro in MACROS:
        pins.update(read_liberty(os.path.join(directory, macro + ".lib")))
    return files, cells, pins


def read_netlist(path):
    try:
        with open(path, errors="replace") as handle:
            text = handle.read()
    except OSError as error:
        raise ValueError(f"cannot read the netlist: {error}")
    if not re.search(r"^\s*module\s+\w+", text, re.M) or not re.search(r"^\s*endmodule\b", text, re.M):
        raise ValueError(f"{path} holds no complete Verilog module")

    instances = {}
    for master, name, body in INSTANCE.findall(text):
        if master in KEYWORDS:
            continue
        pins = [(pin, [(escaped or plain).replace(" ", "") for escaped, plain in NET.findall(expression)
                       if escaped or plain]) for pin, expression in PIN.findall(body)]
        instances[name.lstrip("\\")] = (master, pins)
    if not instances:
        raise ValueError(f"{path} holds no cell instance")
    return instances


def unit_by_name(name):
    if "." in name:
        for unit, pattern in UNIT_PATTERNS:
            found = pattern.match(name)
            if found:
                return unit, found.group(0).rstrip(".")
    return None, None


def sinks(net, step, loads, outputs, memo):
    """Cells that a net reaches, where step tells of each load whether it is
    a sink, a cell to walk on through, or neither."""
    if net in memo:
        return memo[net]
    memo[net] = found = set()
    for name, pin in loads.get(net, ()):
        kind = step(name, pin)
        if kind == "sink":
            found.add(name)
        elif kind == "through":
            for output in outputs[name]:
                found |= sinks(output, step, loads, outputs, memo)
    return found


def majority(units):
    if not units:
        return "top"
    return max(units, key=lambda unit: (units[unit], -UNIT_NAMES.index(unit)))


def read_report(path):
    if not os.path.exists(path):
        return None
    try:
        with open(path) as handle:
            figures = json.load(handle).get("figures", {})
    except (OSError, ValueError) as error:
        raise ValueError(f"cannot read the sign-off report {path}: {error}")
    for key in ("power_mw", "macro_power_mw"):
        if not isinstance(figures.get(key), (int, float)):
            raise ValueError(f"the sign-off report {path} has no figure {key}")
    return figures


def read_baseline(path):
    try:
        with open(path) as handle:
            reader = csv.DictReader(line for line in handle if not line.startswith("#"))
            if reader.fieldnames != CSV_FIELDS:
                raise ValueError(f"the baseline {path} has not the columns {','.join(CSV_FIELDS)}")
            return {(row["kind"], row["name"]): row for row in reader}
    except OSError as error:
        raise ValueError(f"cannot read the baseline: {error}")


def power_table(args):
    rows = read_table(args.table)
    files, kit, macro_pins = read_kit(args.liberty_dir)

    # Liberty and netlist of every cell in the table
    missing = sorted({master for _, master, *_ in rows
                      if master not in kit and master not in MACROS and not PHYSICAL.match(master)})
    if missing:
        first = next(name for name, master, *_ in rows if master == missing[0])
        raise ValueError(f"cell type {missing[0]} (instance {first}) has no Liberty in the SS set"
                         + (f", nor have {len(missing) - 1} more types" if len(missing) > 1 else ""))
    no_leakage = sorted({master for _, master, *_ in rows if master in kit and kit[master]["leakage"] is None})
    if no_leakage:
        raise ValueError(f"cell type {no_leakage[0]} has no leakage figure in its SS Liberty")

    instances = read_netlist(args.netlist)
    cells = {name: master for name, master, *_ in rows if not PHYSICAL.match(master)}
    absent = sorted(set(cells) - set(instances))
    if absent:
        raise ValueError(f"{len(absent)} instances of the table are not in the netlist, first {absent[0]}")
    extra = sorted(name for name, (master, _) in instances.items() if name not in cells and not PHYSICAL.match(master))
    if extra:
        raise ValueError(f"{len(extra)} instances of the netlist are not in the table, first {extra[0]}")
    changed = sorted(name for name, master in cells.items() if instances[name][0] != master)
    if changed:
        raise ValueError(f"{changed[0]} is a {cells[changed[0]]} in the table and a {instances[changed[0]][0]} "
                         "in the netlist")

    # Connectivity
    pins_of = {**kit, **macro_pins}
    driver, loads, outputs = {}, defaultdict(list), defaultdict(list)
    for name, master in cells.items():
        for pin, nets in instances[name][1]:
            for net in nets:
                if pin in pins_of[master]["outputs"]:
                    driver[net] = name
                    outputs[name].append(net)
                else:
                    loads[net].append((name, pin))

    # Clock tree, walked back from every clock pin through buffers and inverters
    clock_buffers = set()
    todo = [net for name, master in cells.items() for pin, nets in instances[name][1]
            if pin in pins_of[master]["clocks"] for net in nets]
    while todo:
        source = driver.get(todo.pop())
        if source is None or source in clock_buffers or not BUFFER.match(cells[source]):
            continue
        clock_buffers.add(source)
        todo.extend(net for pin, nets in instances[source][1] if pin not in pins_of[cells[source]]["outputs"]
                    for net in nets)

    # Classes
    rules = [(label, subject, re.compile(pattern) if pattern is not None else None, cls, narrow)
             for label, subject, pattern, cls, narrow in RULES]
    classes = {}
    for name, master, *_ in rows:
        for label, subject, pattern, cls, narrow in rules:
            if subject == "clock":
                hit = name in clock_buffers
            else:
                hit = pattern.match(master if subject == "master" else name)
            if hit:
                classes[name] = (cls, label, cls if narrow else "flops" if FLOP.match(master) else "logic")
                break

    # Units. The flow's cells at the top take the unit of what they drive.
    # The repair's remap gates come in chains, so the walk goes through every
    # cell that the flow added at the top and not through buffers alone.
    def added(name):
        return unit_by_name(name)[0] is None and (classes[name][0] in FLOW_CLASSES or classes[name][1] == REMAP_RULE)

    def data_step(name, pin):
        if unit_by_name(name)[0]:
            return "sink"
        return "through" if BUFFER.match(cells[name]) or added(name) else None

    def clock_step(name, pin):
        master = cells[name]
        if pin in pins_of[master]["clocks"] and (FLOP.match(master) or master in MACROS):
            return "sink"
        return "through" if BUFFER.match(master) or (master.startswith("ICG") and pin == "CLK") else None

    data_memo, clock_memo = {}, {}
    units, found_by, prefixes = {}, Counter(), defaultdict(Counter)
    for name in cells:
        unit, prefix = unit_by_name(name)
        if unit:
            units[name] = unit
            prefixes[unit][prefix] += 1
        elif added(name):
            clock = classes[name][0] == "clock tree buffers"
            found = set()
            for net in outputs[name]:
                found |= sinks(net, clock_step if clock else data_step, loads, outputs,
                               clock_memo if clock else data_memo)
            found = Counter(unit_by_name(sink)[0] for sink in found if unit_by_name(sink)[0])
            units[name] = majority(found)
            found_by[(classes[name][0], "by the cells driven" if found else "top, nothing driven has a unit")] += 1
        else:
            units[name] = "top"
            prefixes["top"][name.split(".")[0] if "." in name else "flat names of the top module"] += 1

    # Sums in mW: cells, internal, switching, leakage TT, total, leakage SS,
    # and the number of cells that have an SS figure
    sums = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0, 0.0, 0])
    for name, master, *watts in rows:
        cls, label, narrow = classes[name]
        keys = [("class", cls), ("rule", label), ("narrow", narrow), ("total", "table")]
        if cls != "logic":
            keys.append(("cell_type", f"{cls}/{master}"))
        if name in units:
            keys += [("unit", units[name]), ("unit_class", f"{units[name]}/{cls}")]
        if cls not in NO_SS:
            keys.append(("total", "standard cells"))
            if master.endswith("_ASAP7_75t_SL"):
                keys.append(("slvt", "SLVT cells"))
        for key in keys:
            entry = sums[key]
            entry[0] += 1
            for index, value in enumerate(watts):
                entry[index + 1] += value * 1e3
            if cls not in NO_SS:
                entry[5] += kit[master]["leakage"] * 1e3
                entry[6] += 1
    return sums, {"cells": cells, "classes": classes, "clock_buffers": clock_buffers, "prefixes": prefixes,
                  "found_by": found_by, "rows": len(rows), "files": files, "kit": kit}


def text_report(args, sums, facts, figures, baseline):
    csv_rows = []
    columns = f"{'cells':>8} {'internal':>9} {'switching':>9} {'leak TT':>9} {'total':>9} {'leak SS':>9}"
    compared = columns + (f" {'base':>9} {'change':>9}" if baseline is not None else "")

    def record(kind, name):
        entry = sums[(kind, name)]
        csv_rows.append([kind, name, entry[0]] + [round(value, 6) for value in entry[1:5]]
                        + [round(entry[5], 6) if entry[6] else ""])
        return entry

    def row(kind, name, width=24):
        entry = record(kind, name)
        text = f"  {name:<{width}} {entry[0]:>8,}" + "".join(f" {value:9.3f}" for value in entry[1:5])
        text += f" {entry[5]:9.3f}" if entry[6] else f" {'-':>9}"
        if baseline is not None and kind in COMPARED:
            before = baseline.get((kind, name))
            text += f" {'new':>9}" if before is None else \
                f" {float(before['total_mw']):9.3f} {change(entry[4], before)}"
        return text

    def change(value, before):
        return f"{round(value - float(before['total_mw']), 3) + 0.0:+9.3f}"

    out = ["Power of biskra_cpe by cell class and unit, in mW",
           f"  table     {args.table}, {facts['rows']:,} rows",
           f"  netlist   {args.netlist}, {len(facts['cells']):,} cells",
           f"  Liberty   {len(facts['files'])} files at SS 0.63 V 100 C in {args.liberty_dir}, "
           f"{len(facts['kit'])} cells",
           f"  sign-off  {args.report}" if figures else f"  sign-off  no {args.report}, so the table stands alone"]
    if baseline is not None:
        out.append(f"  baseline  {args.baseline}")

    out += ["", f"{'Classes':<26} {compared}"]
    out += [row("class", cls) for cls in CLASSES if ("class", cls) in sums]
    out += [row("total", "standard cells"), row("slvt", "SLVT cells"), row("total", "table"),
            "  Macros, fill, decap and taps have no SS figure. Sign-off counts the macros' power itself, and",
            "  fill, decap and taps have no Liberty and draw nothing in the table."]

    # Macro power counted by sign-off
    table_mw = sums[("total", "table")][4]
    macros = sums[("class", "macros")]
    out.append("")
    if figures is None:
        out.append(f"Table total {table_mw:.3f} mW. Without report.json the macros' counted power is not known.")
    else:
        beyond = figures["macro_power_mw"] - macros[4]
        block = table_mw + beyond
        for kind, name, value in (("total", "macros counted beyond the table", beyond), ("total", "block", block),
                                  ("signoff", "power_mw", figures["power_mw"]),
                                  ("signoff", "macro_power_mw", figures["macro_power_mw"])):
            csv_rows.append([kind, name, macros[0] if name.startswith("macros") else "", "", "", "",
                             round(value, 6), ""])
        difference = block - figures["power_mw"]
        out += [f"Table total {table_mw:9.3f} mW, {macros[4]:.3f} mW of it at the pins of the {macros[0]} macros",
                f"Macros      {beyond:9.3f} mW counted beyond the table by sign-off "
                f"({beyond / macros[0] if macros[0] else 0:.3f} mW each, "
                f"macro_power_mw {figures['macro_power_mw']:.3f})",
                f"Block       {block:9.3f} mW against the sign-off's power_mw {figures['power_mw']:.3f}, "
                + ("which agrees" if abs(difference) < 0.0005 else f"a DIFFERENCE of {difference:+.3f} mW")]
        if baseline is not None and ("total", "block") in baseline:
            out[-1] += f", change from the baseline {change(block, baseline[('total', 'block')]).strip()} mW"

    cells, slvt = sums[("total", "standard cells")], sums[("slvt", "SLVT cells")]
    out += ["", "Leakage of the standard cells",
            f"  typical corner, from the table  {cells[3]:7.3f} mW, {slvt[3]:.3f} mW of it in the "
            f"{slvt[0]:,} SLVT cells",
            f"  SS 0.63 V 100 C, from Liberty   {cells[5]:7.3f} mW, {slvt[5]:.3f} mW of it in the SLVT cells "
            f"({100 * slvt[5] / cells[5] if cells[5] else 0:.0f} %)"]

    # Rules
    out += ["", f"{'Cells caught by each rule, the first that holds':<72} {'cells':>8} {'total':>9}"]
    for label, *_ in RULES:
        entry = record("rule", label)
        out.append(f"  {label:<70} {entry[0]:>8,} {entry[4]:9.3f}")
    clock_buffers, classes, names = facts["clock_buffers"], facts["classes"], facts["cells"]
    named = {name for name in names if re.match(r"(clkbuf_|eco_skew_)", name)}
    by_net = Counter(names[name] for name in clock_buffers if classes[name][1] == CLOCK_RULE)
    unreached = sorted(named - clock_buffers)
    out += [f"  Clock pins reach {len(clock_buffers):,} buffers and inverters: {len(clock_buffers & named):,} named "
            f"clkbuf_ or eco_skew_, {sum(by_net.values()):,} caught by the clock pin rule"
            + "".join(f", {count} {master}" for master, count in sorted(by_net.items())),
            f"  {len(unreached)} cells named clkbuf_ or eco_skew_ reach no clock pin"
            + (f", first {unreached[0]}" if unreached else "")]

    out += ["", f"{'Cell types of each class but logic':<46} {columns}"]
    for cls in CLASSES:
        types = sorted((key for key in sums if key[0] == "cell_type" and key[1].startswith(cls + "/")),
                       key=lambda key: (-sums[key][0], key[1]))
        out += [row("cell_type", name, width=44) for _, name in types]

    # Units
    out += ["", f"{'Units':<26} {compared}"]
    out += [row("unit", unit) for unit in UNIT_NAMES if ("unit", unit) in sums]
    out.append("  Units hold the table's figures without fill, decap and taps and without the macros' counted power.")
    short = ["flops", "logic", "clock", "gates", "repair", "hold", "port", "spare", "macros"]
    out += ["", "Total of each unit by class", f"  {'':<24}" + "".join(f"{name:>8}" for name in short)]
    for unit in UNIT_NAMES:
        if ("unit", unit) in sums:
            keys = [f"{unit}/{cls}" for cls in CLASSES[:9]]
            out.append(f"  {unit:<24}" + "".join(f"{record('unit_class', key)[4]:8.3f}"
                                                 if ("unit_class", key) in sums else f"{'-':>8}" for key in keys))

    out += ["", "Instance prefixes of each unit"]
    for unit in UNIT_NAMES:
        if facts["prefixes"][unit]:
            out.append(f"  {unit:<24} " + ", ".join(f"{prefix} {count:,}"
                                                   for prefix, count in sorted(facts["prefixes"][unit].items())))
    out += ["", "Units of the flow's cells at the top"]
    out += [f"  {cls:<20} {source:<32} {count:>8,}" for (cls, source), count in sorted(facts["found_by"].items())]

    out += ["", "Classes by master and the names clkbuf_, hold, rebuffer, input and output alone",
            "  (spare cells fall to flops or logic by master, and the cells of the other rules to logic)",
            f"  {'':<24} {'cells':>8} {'total':>9}"]
    for cls in CLASSES:
        if ("narrow", cls) in sums:
            entry = record("narrow", cls)
            out.append(f"  {cls:<24} {entry[0]:>8,} {entry[4]:9.3f}")
    if baseline is not None:
        present = {(row[0], row[1]) for row in csv_rows}
        gone = [f"{kind} {name}" for kind, name in baseline if kind in COMPARED and (kind, name) not in present]
        out += ["", "Rows of the baseline with no row in this run: " + (", ".join(gone) if gone else "none")]
    return out, csv_rows


def main():
    parser = argparse.ArgumentParser(description="Power of the block by cell class and unit.")
    parser.add_argument("--table", default=os.path.join(ROOT, "build/signoff/biskra_cpe/power/instances.tsv"))
    parser.add_argument("--netlist", default=os.path.join(ROOT, "build/layout/finish.v"))
    parser.add_argument("--report", help="the sign-off's report.json, by default the one above the table's folder")
    parser.add_argument("--liberty-dir", default=os.path.join(PLATFORM_DIR, "lib/NLDM"))
    parser.add_argument("--csv", help="write every row to this CSV")
    parser.add_argument("--baseline", help="a CSV of an earlier run, to show the change of each row")
    parser.add_argument("--source", help="the build that the CSV's first line names, by default the table")
    args = parser.parse_args()
    if args.report is None:
        args.report = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(args.table))), "report.json")

    try:
        sums, facts = power_table(args)
        figures = read_report(args.report)
        baseline = read_baseline(args.baseline) if args.baseline else None
    except ValueError as error:
        print(f"power_report: FAIL {error}")
        return 2
    lines, csv_rows = text_report(args, sums, facts, figures, baseline)

    if args.csv:
        with open(args.csv, "w", newline="") as handle:
            handle.write(f"# Written by scripts/power_report.py from {args.source or args.table}\n")
            writer = csv.writer(handle)
            writer.writerow(CSV_FIELDS)
            writer.writerows(csv_rows)
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.setrecursionlimit(20000)
    sys.exit(main())
