#!/usr/bin/env python3
"""Floorplan and placement check of biskra_cpe: reads the placed DEF, the floorplan DEF,
the macro LEFs, flow/settings.tcl and the scan chain report."""

import argparse
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

SOUTH_GROUPS = {
    "axi": ["m_axi_arvalid", "m_axi_arready", "m_axi_araddr", "m_axi_arlen", "m_axi_arsize",
            "m_axi_arburst", "m_axi_arid", "m_axi_arcache", "m_axi_arprot", "m_axi_rvalid",
            "m_axi_rready", "m_axi_rdata", "m_axi_rresp", "m_axi_rlast", "m_axi_rid"],
    "line": ["line_valid", "line_ready", "line_data", "line_words", "line_core", "line_column",
             "line_tag", "credit_valid", "credit_core", "credit_column", "credit_ready"],
}
SOUTH_COUNTS = {"m_axi_": 331, "line_": 277, "credit_": 9}
NORTH_PREFIXES = ("apb_", "scan_", "clk", "pclk", "rst_n", "presetn", "test_mode")
MACROS = {"fakeram_256x64": 2, "fakeregfile_64x64": 8}
ORIENTATIONS = {"N", "FN"}
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
TOP_SIGNAL_LAYER = "M7"


class CheckError(Exception):
    pass


def statements(path):
    """DEF statements of one section, split at ';' outside parentheses."""
    with open(path) as handle:
        text = handle.read()
    return text


def parse_def(path):
    if not os.path.exists(path):
        raise CheckError(f"missing DEF {path}")
    text = statements(path)
    design = {"rows": [], "components": {}, "pins": {}, "nets": {}}
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        raise CheckError(f"{path}: no UNITS or DIEAREA")
    scale = float(units.group(1))
    design["scale"] = scale
    design["die"] = tuple(int(value) / scale for value in die.groups())
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, _, count_x, count_y, step_x, step_y = match.groups()
        design["rows"].append((int(x) / scale, int(y) / scale,
                               (int(x) + int(count_x) * int(step_x)) / scale))

    def section(name):
        found = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
        if not found:
            raise CheckError(f"{path}: no {name} section")
        body = found.group(1)
        return [entry.strip() for entry in re.split(r";\s*\n", body) if entry.strip().startswith("-")]

    design["tracks"] = {}
    for match in re.finditer(r"^TRACKS ([XY]) (-?\d+) DO \d+ STEP (\d+) LAYER (\S+)", text, re.M):
        axis, start, step, layer = match.groups()
        design["tracks"].setdefault((axis, layer), (int(start) / scale, int(step) / scale))

    for entry in section("COMPONENTS"):
        fields = entry.split()
        name, master = fields[1], fields[2]
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        location = None
        if place:
            location = (int(place.group(1)) / scale, int(place.group(2)) / scale, place.group(3))
        design["components"][name] = (master, location)
    for entry in section("PINS"):
        name = entry.split()[1]
        if re.search(r"\+ USE (POWER|GROUND)", entry):
            continue
        layer = re.search(r"\+ LAYER (\S+)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        if not layer or not place:
            raise CheckError(f"{path}: pin {name} has no layer or place")
        design["pins"][name] = (layer.group(1), int(place.group(1)) / scale, int(place.group(2)) / scale)
    for entry in section("NETS"):
        name = entry.split()[1]
        design["nets"][name] = re.findall(r"\( (\S+) (\S+) \)", entry)
    return design


def macro_sizes(platform_dir):
    sizes = {}
    for master in MACROS:
        path = os.path.join(platform_dir, "lef", f"{master}.lef")
        if not os.path.exists(path):
            raise CheckError(f"missing LEF {path}")
        with open(path) as handle:
            found = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", handle.read())
        if not found:
            raise CheckError(f"{path}: no SIZE")
        sizes[master] = (float(found.group(1)), float(found.group(2)))
    return sizes


def macro_pin_rows(platform_dir):
    """Layer and centre height of every signal pin of each macro, in the macro's own frame."""
    pins = {}
    for master in MACROS:
        with open(os.path.join(platform_dir, "lef", f"{master}.lef")) as handle:
            text = handle.read()
        found = []
        for body in re.findall(r"^\s*PIN \S+(.*?)^\s*END \S+", text, re.M | re.S):
            if re.search(r"USE (POWER|GROUND)", body):
                continue
            shape = re.search(r"LAYER (\S+) ;\s*RECT [-\d.]+ ([-\d.]+) [-\d.]+ ([-\d.]+) ;", body)
            if shape:
                found.append((shape.group(1), (float(shape.group(2)) + float(shape.group(3))) / 2))
        pins[master] = found
    return pins


def read_settings(path):
    if not os.path.exists(path):
        raise CheckError(f"missing settings {path}")
    settings = {}
    with open(path) as handle:
        for line in handle:
            found = re.match(r"^set (\w+) (\S+)\s*$", line)
            if found:
                settings[found.group(1)] = found.group(2)
    for key in ("target_utilization", "die_aspect", "macro_halo", "min_row_beside_macro",
                "signal_layers", "clock_layers", "scan_chains", "scan_chain_limit",
                "scan_balance_limit", "site_width", "row_height"):
        if key not in settings:
            raise CheckError(f"{path}: no setting {key}")
    return settings


def cell_areas(platform_dir, masters):
    """Area of each master from the kit's LEFs."""
    areas = {}
    lefs = [os.path.join(platform_dir, "lef", name) for name in os.listdir(os.path.join(platform_dir, "lef"))]
    for path in lefs:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            if match.group(1) in masters:
                size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
                areas[match.group(1)] = float(size.group(1)) * float(size.group(2))
    missing = masters - set(areas)
    if missing:
        raise CheckError(f"no LEF size for {sorted(missing)[:5]}")
    return areas


def core_box(design):
    if not design["rows"]:
        raise CheckError("no rows")
    x0 = min(row[0] for row in design["rows"])
    y0 = min(row[1] for row in design["rows"])
    x1 = max(row[2] for row in design["rows"])
    row_height = 0.27
    y1 = max(row[1] for row in design["rows"]) + row_height
    return x0, y0, x1, y1


def check_utilization(floorplan, settings, platform_dir):
    masters = {master for master, _ in floorplan["components"].values()}
    areas = cell_areas(platform_dir, masters)
    used = sum(areas[master] for master, _ in floorplan["components"].values())
    x0, y0, x1, y1 = core_box(floorplan)
    utilization = used / ((x1 - x0) * (y1 - y0))
    target = float(settings["target_utilization"])
    ok = abs(utilization - target) <= 0.01
    return ok, f"{100 * utilization:.2f} % of the core at the floorplan, target {100 * target:.0f} +- 1"


def check_outline(design, settings):
    x0, y0, x1, y1 = design["die"]
    ratio = (x1 - x0) / (y1 - y0)
    aspect = float(settings["die_aspect"])
    return abs(ratio - aspect) <= 0.001 * aspect, f"die {x1 - x0:.3f} x {y1 - y0:.3f} um, ratio {ratio:.4f}"


def bus_key(name):
    found = re.match(r"^(.*)\[(\d+)\]$", name)
    return (found.group(1), int(found.group(2))) if found else (name, 0)


def check_pins(design):
    x0, y0, x1, y1 = design["die"]
    middle = (x0 + x1) / 2
    problems = []
    south = {name: pin for name, pin in design["pins"].items() if name.startswith(("m_axi_", "line_", "credit_"))}
    for prefix, count in SOUTH_COUNTS.items():
        have = sum(1 for name in south if name.startswith(prefix))
        if have != count:
            problems.append(f"{have} {prefix}* pins, expected {count}")
    for name, (layer, x, y) in design["pins"].items():
        on_south = abs(y - y0) < 1.0
        on_north = abs(y - y1) < 1.0
        if name in south:
            if not on_south:
                problems.append(f"{name} not on the south edge")
            elif name.startswith("m_axi_") and x > middle:
                problems.append(f"{name} in the east half")
            elif not name.startswith("m_axi_") and x < middle:
                problems.append(f"{name} in the west half")
        elif name.startswith(NORTH_PREFIXES):
            if not on_north:
                problems.append(f"{name} not on the north edge")
        else:
            problems.append(f"{name} belongs to no pin group")
        if LAYER_ORDER.index(layer) > LAYER_ORDER.index(TOP_SIGNAL_LAYER):
            problems.append(f"{name} on {layer}")
    for group, buses in SOUTH_GROUPS.items():
        previous = None
        for bus in buses:
            bits = sorted((bus_key(name)[1], pin[1], name) for name, pin in south.items() if bus_key(name)[0] == bus)
            if not bits:
                problems.append(f"bus {bus} missing")
                continue
            for bit, x, name in bits:
                if previous is not None and x <= previous[0]:
                    problems.append(f"{name} lies west of {previous[1]}")
                previous = (x, name)
    detail = f"{len(south)} pins south in bus and bit order, {len(design['pins']) - len(south)} north"
    return not problems, detail if not problems else "; ".join(problems[:6])


def check_macros(design, settings, platform_dir):
    sizes = macro_sizes(platform_dir)
    pin_rows = macro_pin_rows(platform_dir)
    halo = float(settings["macro_halo"])
    min_row = float(settings["min_row_beside_macro"])
    site = float(settings["site_width"])
    row_height = float(settings["row_height"])
    cx0, cy0, cx1, cy1 = core_box(design)
    problems = []
    boxes = []
    counts = {master: 0 for master in MACROS}
    for name, (master, location) in design["components"].items():
        if master not in MACROS:
            continue
        counts[master] += 1
        if location is None:
            problems.append(f"{name} unplaced")
            continue
        x, y, orient = location
        if orient not in ORIENTATIONS:
            problems.append(f"{name} in {orient}, only N (R0) or FN (MY)")
        width, height = sizes[master]
        if abs((x - cx0) / site - round((x - cx0) / site)) > 1e-3:
            problems.append(f"{name} off the site grid in x")
        # the pin layers are horizontal, so the pins' height decides the track
        off_track = 0
        for layer, centre in pin_rows[master]:
            if ("Y", layer) not in design["tracks"]:
                problems.append(f"no {layer} tracks in the DEF")
                break
            origin, step = design["tracks"][("Y", layer)]
            value = (y + centre - origin) / step
            if abs(value - round(value)) > 1e-3:
                off_track += 1
        if off_track:
            problems.append(f"{name} has {off_track} pins off their tracks")
        pin_x = x if orient == "N" else x + width
        boxes.append((name, x, y, x + width, y + height, pin_x, orient))
    for master, count in counts.items():
        if count != MACROS[master]:
            problems.append(f"{count} {master}, expected {MACROS[master]}")

    # rows keep the halo clear of every macro
    for name, mx0, my0, mx1, my1, _, _ in boxes:
        for rx0, ry, rx1 in design["rows"]:
            if ry < my1 + halo - 1e-3 and ry + row_height > my0 - halo + 1e-3 and \
                    rx0 < mx1 + halo - 1e-3 and rx1 > mx0 - halo + 1e-3:
                problems.append(f"row at ({rx0:.2f}, {ry:.2f}) inside the keep-out of {name}")
                break

    # every row piece is long enough to get taps
    short = [row for row in design["rows"] if row[2] - row[0] < min_row - 1e-3]
    if short:
        problems.append(f"{len(short)} row pieces under {min_row} um, first at ({short[0][0]:.2f}, {short[0][1]:.2f})")

    # each pin edge faces the pin edge of its partner across a channel
    for name, mx0, my0, mx1, my1, pin_x, orient in boxes:
        partners = [other for other in boxes if other[0] != name and other[6] != orient
                    and other[2] < my1 and other[4] > my0]
        if orient == "FN":
            facing = [other for other in partners if other[1] >= mx1 and other[6] == "N"]
            gap = min((other[1] - mx1 for other in facing), default=None)
        else:
            facing = [other for other in partners if other[3] <= mx0 and other[6] == "FN"]
            gap = min((mx0 - other[3] for other in facing), default=None)
        if gap is None:
            problems.append(f"pin edge of {name} faces no partner")
        elif gap < min_row + 2 * halo - 1e-3:
            problems.append(f"pin channel of {name} is {gap:.2f} um")
    detail = f"{len(boxes)} macros, pins on track, halo {halo} um, row pieces >= {min_row} um, pin edges paired"
    return not problems, detail if not problems else "; ".join(problems[:6])


def check_layers(settings):
    problems = []
    for key in ("signal_layers", "clock_layers"):
        found = re.match(r"^(M\d)-(M\d)$", settings[key])
        if not found:
            problems.append(f"{key} = {settings[key]} is no layer range")
            continue
        low, high = found.groups()
        if LAYER_ORDER.index(high) > LAYER_ORDER.index(TOP_SIGNAL_LAYER) or LAYER_ORDER.index(low) > LAYER_ORDER.index(high):
            problems.append(f"{key} = {settings[key]} leaves M1 to {TOP_SIGNAL_LAYER}")
    detail = f"signal {settings['signal_layers']}, clock {settings['clock_layers']}"
    return not problems, detail if not problems else "; ".join(problems)


def read_chain_report(path):
    if not os.path.exists(path):
        raise CheckError(f"missing chain report {path}")
    chains = {}
    current = None
    with open(path) as handle:
        for line in handle:
            found = re.match(r"^chain (\d+) (\w+)$", line)
            if found:
                current = int(found.group(1))
                chains[current] = (found.group(2), [])
            elif line.startswith("  ") and current is not None:
                chains[current][1].append(line.strip())
    if not chains:
        raise CheckError(f"{path}: no chains")
    return chains


def trace_chains(design, count):
    """Follow scan_in[i] through SI and QN to scan_out[i] in the DEF's nets."""
    pins_on_net = {}
    for net, connections in design["nets"].items():
        for owner, pin in connections:
            pins_on_net.setdefault((owner, pin), net)
    net_by_port = {pin: net for net, connections in design["nets"].items()
                   for owner, pin in connections if owner == "PIN"}
    loads = {}
    for net, connections in design["nets"].items():
        loads[net] = connections
    def through_buffers(net):
        """The net and every net that buffers or inverters drive from it (repair adds inverter pairs)."""
        found = [net]
        for current in found:
            if len(found) > 64:
                break
            for owner, pin in loads[current]:
                if owner != "PIN" and pin == "A" and design["components"][owner][0].startswith(("BUF", "INV", "HB")) \
                        and (owner, "Y") in pins_on_net:
                    found.append(pins_on_net[(owner, "Y")])
        return found

    chains = {}
    for index in range(count):
        net = net_by_port.get(f"scan_in[{index}]")
        if net is None:
            raise CheckError(f"scan_in[{index}] has no net")
        flops = []
        seen = set()
        while True:
            next_flop = [owner for reached in through_buffers(net) for owner, pin in loads[reached] if pin == "SI"]
            if len(next_flop) > 1:
                raise CheckError(f"net {net} feeds {len(next_flop)} scan inputs")
            if not next_flop:
                break
            flop = next_flop[0]
            if flop in seen:
                raise CheckError(f"chain {index} loops at {flop}")
            seen.add(flop)
            flops.append(flop)
            net = pins_on_net.get((flop, "QN"))
            if net is None:
                raise CheckError(f"{flop} has no QN net")
        reached = any(owner == "PIN" and pin == f"scan_out[{index}]"
                      for reached in through_buffers(net) for owner, pin in loads[reached])
        if not reached:
            raise CheckError(f"chain {index} stops after {len(flops)} flops at net {net}, short of scan_out[{index}]")
        chains[index] = flops
    return chains


def check_chains(design, settings, report_path):
    count = int(settings["scan_chains"])
    limit = int(settings["scan_chain_limit"])
    balance = float(settings["scan_balance_limit"])
    traced = trace_chains(design, count)
    reported = read_chain_report(report_path)
    problems = []
    # Spare flops wait unconnected for a metal-only change, so they stay off the chains.
    scan_flops = {name for name, (master, _) in design["components"].items()
                  if master.startswith("SDFH") and not name.startswith("spare_")}
    plain_flops = [name for name, (master, _) in design["components"].items()
                   if master.startswith("DFF") and not master.startswith("DFFASRHQN")]
    if plain_flops:
        problems.append(f"{len(plain_flops)} flops without scan, first {plain_flops[0]}")
    on_chains = set()
    for flops in traced.values():
        on_chains.update(flops)
    if on_chains != scan_flops:
        problems.append(f"{len(scan_flops - on_chains)} scan flops off the chains")
    lengths = [len(flops) for flops in traced.values()]
    longest, shortest = max(lengths), min(lengths)
    if longest > limit:
        problems.append(f"longest chain {longest} flops")
    if (longest - shortest) / longest > balance:
        problems.append(f"lengths {shortest} to {longest} differ by more than {100 * balance:.0f} %")
    domains = {}
    for index, flops in traced.items():
        if index not in reported:
            problems.append(f"chain {index} missing from the report")
            continue
        domain, listed = reported[index]
        domains[domain] = domains.get(domain, 0) + 1
        if listed != flops:
            problems.append(f"chain {index} differs from the report")
        elif flops and "meta" in flops[-1]:
            problems.append(f"chain {index} ends on synchronizer stage {flops[-1]}")
    detail = (f"{len(traced)} chains, {shortest} to {longest} flops, "
              + ", ".join(f"{number} {domain}" for domain, number in sorted(domains.items())))
    return not problems, detail if not problems else "; ".join(problems[:6])


def main():
    parser = argparse.ArgumentParser(description="Checks the floorplan and placement of biskra_cpe.")
    parser.add_argument("placed", nargs="?", default=os.path.join(ROOT, "build/layout/place.def"))
    parser.add_argument("--floorplan", help="floorplan DEF, default floorplan.def beside the placed DEF")
    parser.add_argument("--chains", help="chain report, default scan_chains.rpt beside the placed DEF")
    parser.add_argument("--settings", default=os.path.join(ROOT, "flow/settings.tcl"))
    parser.add_argument("--platform", default=os.environ.get(
        "PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")))
    args = parser.parse_args()
    folder = os.path.dirname(os.path.abspath(args.placed))
    floorplan_path = args.floorplan or os.path.join(folder, "floorplan.def")
    chains_path = args.chains or os.path.join(folder, "scan_chains.rpt")

    failed = 0
    cache = {}

    def run(name, check):
        nonlocal failed
        try:
            ok, detail = check()
        except CheckError as error:
            ok, detail = False, f"cannot check: {error}"
        except Exception as error:  # a crash is a failure, never a pass
            ok, detail = False, f"crashed: {type(error).__name__}: {error}"
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        failed += not ok

    def placed():
        if "placed" not in cache:
            cache["placed"] = parse_def(args.placed)
        return cache["placed"]

    def settings():
        if "settings" not in cache:
            cache["settings"] = read_settings(args.settings)
        return cache["settings"]

    run("utilization", lambda: check_utilization(parse_def(floorplan_path), settings(), args.platform))
    run("outline", lambda: check_outline(placed(), settings()))
    run("pins", lambda: check_pins(placed()))
    run("macros", lambda: check_macros(placed(), settings(), args.platform))
    run("layers", lambda: check_layers(settings()))
    run("scan chains", lambda: check_chains(placed(), settings(), chains_path))
    print(f"{6 - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
