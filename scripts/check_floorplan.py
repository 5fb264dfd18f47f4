#!/usr/bin/env python3
"""Floorplan and placement check of a layout of biskra_cpe."""

import argparse
import csv
import fnmatch
import math
import os
import re
import sys
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TOP = "biskra_cpe"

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
REGION_SHARES = {"fence": 0.90, "guide": 0.60}
PIN_TOLERANCE = 0.001
EDGES = ("south", "north", "west", "east")
BUMP_NETS = ("VDD", "VSS")
BUMP_LINE = re.compile(r"^#\s+(\S+) bump at (-?\d+\.\d+) (-?\d+\.\d+)\s*$")
BUMP_HEADING = re.compile(r"^# bumps at (\d+\.\d+) um, (\d+\.\d+) um landing squares on (M\d)\s*$")
BUFFER_PREFIXES = ("BUF", "INV", "HB", "CKINVDC")
# a layout whose limits set no aspect goal is held to 0.1 % of its die_aspect
ASPECT_TOLERANCE = 0.001
# x' = a x + b y, y' = c x + d y for (a, b, c, d), as the DEF orientations turn a shape
ORIENT_MATRIX = {"N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "W": (0, -1, 1, 0), "E": (0, 1, -1, 0),
                 "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FW": (0, 1, 1, 0), "FE": (0, -1, -1, 0)}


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
    design = {"rows": [], "components": {}, "pins": {}, "pin_shapes": {}, "nets": {}}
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

        # centre of the first shape, turned by the pin's orientation
        shape = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        orient = re.search(r"\+ (?:PLACED|FIXED) \( -?\d+ -?\d+ \) (\w+)", entry)
        if not shape or not orient or orient.group(1) not in ORIENT_MATRIX:
            raise CheckError(f"{path}: cannot read the shape or orientation of pin {name}")
        x0, y0, x1, y1 = (int(value) for value in shape.groups()[1:])
        a, b, c, d = ORIENT_MATRIX[orient.group(1)]
        middle_x, middle_y = (x0 + x1) / 2, (y0 + y1) / 2
        centre_x = int(place.group(1)) + a * middle_x + b * middle_y
        centre_y = int(place.group(2)) + c * middle_x + d * middle_y
        count = len(re.findall(r"\+ (?:LAYER|POLYGON) ", entry))
        design["pin_shapes"][name] = (shape.group(1), centre_x / scale, centre_y / scale, count)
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


def read_tcl_settings(path):
    """Plain `set name value` lines, and `set name {a b}` pairs as tuples."""
    if not os.path.exists(path):
        raise CheckError(f"missing settings {path}")
    settings = {}
    with open(path) as handle:
        for line in handle:
            found = re.match(r"^set (\w+) (\S+)\s*$", line)
            if found:
                settings[found.group(1)] = found.group(2)
            pair = re.match(r"^set (\w+) \{([^\s{}]+) ([^\s{}]+)\}\s*$", line)
            if pair:
                settings[pair.group(1)] = (pair.group(2), pair.group(3))
    return settings


# The layout's file comes second, as flow/settings.tcl sources it last.
def read_settings(path, layout_path):
    settings = read_tcl_settings(path)
    settings.update(read_tcl_settings(layout_path))
    for key in ("target_utilization", "die_aspect", "macro_halo", "min_row_beside_macro",
                "signal_layers", "clock_layers", "scan_chains", "scan_chain_limit",
                "scan_balance_limit", "scan_end_reach", "site_width", "row_height"):
        if key not in settings:
            raise CheckError(f"no setting {key} in {path} or {layout_path}")
    return settings


def cell_sizes(platform_dir, masters):
    """Width and height of each master from the kit's LEFs."""
    sizes = {}
    lefs = [os.path.join(platform_dir, "lef", name) for name in os.listdir(os.path.join(platform_dir, "lef"))]
    for path in lefs:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            if match.group(1) in masters:
                size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    missing = masters - set(sizes)
    if missing:
        raise CheckError(f"no LEF size for {sorted(missing)[:5]}")
    return sizes


def cell_areas(platform_dir, masters):
    return {master: width * height for master, (width, height) in cell_sizes(platform_dir, masters).items()}


def core_box(design):
    if not design["rows"]:
        raise CheckError("no rows")
    x0 = min(row[0] for row in design["rows"])
    y0 = min(row[1] for row in design["rows"])
    x1 = max(row[2] for row in design["rows"])
    row_height = 0.27
    y1 = max(row[1] for row in design["rows"]) + row_height
    return x0, y0, x1, y1


# The floorplan takes the layout's die_size rather than sizing the die, so
# this measures the start utilization that the die gives.
def check_utilization(floorplan, settings, platform_dir):
    masters = {master for master, _ in floorplan["components"].values()}
    areas = cell_areas(platform_dir, masters)
    used = sum(areas[master] for master, _ in floorplan["components"].values())
    x0, y0, x1, y1 = core_box(floorplan)
    utilization = used / ((x1 - x0) * (y1 - y0))
    target = float(settings["target_utilization"])
    ok = abs(utilization - target) <= 0.01
    return ok, f"{100 * utilization:.2f} % of the core at the floorplan, target {100 * target:.0f} +- 1"


def read_limits(path):
    if not os.path.exists(path):
        raise CheckError(f"missing limits {path}")
    with open(path, "rb") as handle:
        try:
            return tomllib.load(handle)
        except tomllib.TOMLDecodeError as error:
            raise CheckError(f"{path}: {error}")


def aspect_bounds(limits_path, aspect):
    limits = read_limits(limits_path)
    goals = [goal for goal in limits.get("goal", []) if goal.get("figure") == "die_aspect"]
    if not goals:
        return aspect - ASPECT_TOLERANCE * aspect, aspect + ASPECT_TOLERANCE * aspect
    if len(goals) > 1 or not isinstance(goals[0].get("min"), (int, float)) \
            or not isinstance(goals[0].get("max"), (int, float)):
        raise CheckError(f"{limits_path}: the die_aspect goal needs exactly one min and max")
    low, high = goals[0]["min"], goals[0]["max"]
    if not low <= aspect <= high:
        raise CheckError(f"die_aspect {aspect} lies outside the goal of {limits_path}, {low} to {high}")
    return low, high


def check_outline(design, bounds):
    x0, y0, x1, y1 = design["die"]
    ratio = (x1 - x0) / (y1 - y0)
    low, high = bounds
    ok = low - 1e-12 <= ratio <= high + 1e-12
    detail = f"die {x1 - x0:.3f} x {y1 - y0:.3f} um, ratio {ratio:.4f}"
    return ok, detail if ok else f"{detail}, outside {low:.4g} to {high:.4g}"


# Every layout's limits hold a die_area_um2 goal, so one that is missing is
# an error here and never a pass.
def area_bounds(limits_path):
    goals = [goal for goal in read_limits(limits_path).get("goal", []) if goal.get("figure") == "die_area_um2"]
    if not goals:
        raise CheckError(f"{limits_path}: no die_area_um2 goal")
    low, high = goals[0].get("min"), goals[0].get("max")
    numbers = all(isinstance(value, (int, float)) and not isinstance(value, bool) for value in (low, high))
    if len(goals) > 1 or not numbers or not 0 < low <= high:
        raise CheckError(f"{limits_path}: the die_area_um2 goal needs exactly one min and max, 0 < min <= max")
    return low, high


def check_area(design, bounds):
    x0, y0, x1, y1 = design["die"]
    area = (x1 - x0) * (y1 - y0)
    low, high = bounds
    ok = low <= area <= high
    verdict = "goal" if ok else "outside the goal of"
    return ok, f"die {area:.1f} um2, {verdict} {low:g} to {high:g} um2"


def read_bumps(path):
    """Landing size and (net, x, y) of every bump, from the comment lines of the bump list."""
    if not os.path.exists(path):
        raise CheckError(f"missing bump list {path}")
    with open(path) as handle:
        text = handle.read()
    try:
        tomllib.loads(text)
    except tomllib.TOMLDecodeError as error:
        raise CheckError(f"{path}: {error}")
    landing = None
    bumps = []
    for number, line in enumerate(text.splitlines(), 1):
        if not line.startswith("#") or "bump" not in line:
            continue
        bump = BUMP_LINE.match(line)
        heading = BUMP_HEADING.match(line)
        if bump and bump.group(1) in BUMP_NETS:
            bumps.append((bump.group(1), float(bump.group(2)), float(bump.group(3))))
        elif heading and landing is None:
            landing = float(heading.group(2))
        else:
            raise CheckError(f"{path}: cannot read line {number}: {line.strip()}")
    if landing is None or not bumps:
        raise CheckError(f"{path}: no line of bump pitch and landing, or no bumps")
    return landing, bumps


def bump_grid(settings):
    """bump_columns and bump_rows of the settings, or None when neither is set."""
    wanted = [settings.get(key) for key in ("bump_columns", "bump_rows")]
    if wanted == [None, None]:
        return None
    try:
        columns, rows = (int(value) for value in wanted)
    except (TypeError, ValueError):
        columns, rows = ("unset" if value is None else value for value in wanted)
        raise CheckError(f"bump_columns and bump_rows are {columns} and {rows}, not two counts")
    if columns < 1 or rows < 1:
        raise CheckError(f"bump_columns and bump_rows are {columns} and {rows}")
    return columns, rows


def check_bumps(design, settings, bump_list):
    listed_landing, bumps = bump_list
    try:
        landing = float(settings["bump_landing"])
    except KeyError:
        raise CheckError("no setting bump_landing")
    except (TypeError, ValueError):
        raise CheckError(f"bump_landing is {settings['bump_landing']}, not a length in um")
    grid = bump_grid(settings)
    x0, y0, x1, y1 = design["die"]
    half = landing / 2
    problems = []

    # The list rounds to 1 nm and its heading to 0.1 um.
    if abs(listed_landing - landing) > 0.05:
        problems.append(f"the bump list has {listed_landing:g} um landings, bump_landing is {landing:g} um")

    # landing squares inside the die
    def inside(x, y):
        return (x0 - 0.0005 <= x - half and x + half <= x1 + 0.0005
                and y0 - 0.0005 <= y - half and y + half <= y1 + 0.0005)

    outside = [bump for bump in bumps if not inside(bump[1], bump[2])]
    if outside:
        net, x, y = outside[0]
        problems.append(f"{len(outside)} of {len(bumps)} landings leave the die, first {net} at ({x:.3f}, {y:.3f}) "
                        f"covering ({x - half:.3f}, {y - half:.3f}) to ({x + half:.3f}, {y + half:.3f}) um")
    places = {}
    repeated = []
    for net, x, y in bumps:
        place = (round(x, 3), round(y, 3))
        if place in places:
            repeated.append(place)
        places[place] = net
    if repeated:
        problems.append(f"{len(repeated)} landings repeat a place, first ({repeated[0][0]:.3f}, {repeated[0][1]:.3f})")

    # columns and rows of the landings that fit
    landed = {place: net for place, net in places.items() if inside(*place)}
    columns = sorted({x for x, _ in landed})
    rows = sorted({y for _, y in landed})
    for net in BUMP_NETS:
        if net not in landed.values():
            problems.append(f"no {net} landing inside the die")
    if grid:
        if len(columns) < grid[0] or len(rows) < grid[1]:
            problems.append(f"{len(columns)} columns and {len(rows)} rows inside the die, "
                            f"bump_columns {grid[0]} and bump_rows {grid[1]}")
        missing = [(x, y) for y in rows for x in columns if (x, y) not in landed]
        if missing:
            problems.append(f"{len(missing)} of {len(columns) * len(rows)} places of the grid have no landing, "
                            f"first ({missing[0][0]:.3f}, {missing[0][1]:.3f})")

        # either net may take the south-west corner
        def misplaced(corner_net):
            return [(net, x, y) for (x, y), net in sorted(landed.items(), key=lambda item: (item[0][1], item[0][0]))
                    if (net == corner_net) != ((columns.index(x) + rows.index(y)) % 2 == 0)]

        broken = min((misplaced(net) for net in BUMP_NETS), key=len)
        if broken:
            net, x, y = broken[0]
            problems.append(f"{len(broken)} of {len(landed)} landings break the checkerboard, "
                            f"first {net} at ({x:.3f}, {y:.3f})")
    detail = f"{len(bumps)} landings in {len(columns)} columns and {len(rows)} rows, inside the die, "
    if grid:
        detail += "checkerboard"
    else:
        detail += " and ".join(f"{sum(1 for net in landed.values() if net == name)} {name}" for name in BUMP_NETS)
    return not problems, detail if not problems else "; ".join(problems)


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


def read_pin_order(path):
    if not os.path.exists(path):
        raise CheckError(f"missing pin order {path}")
    with open(path) as handle:
        lines = [line for line in handle if not line.startswith("#")]
    reader = csv.DictReader(lines)
    if not reader.fieldnames or not {"port", "layer", "x_um", "y_um"} <= set(reader.fieldnames):
        raise CheckError(f"{path}: no port, layer, x_um and y_um columns")
    order = {}
    for row in reader:
        try:
            place = (row["layer"], float(row["x_um"]), float(row["y_um"]))
        except (TypeError, ValueError):
            raise CheckError(f"{path}: cannot read row {row}")
        if not row["port"] or not row["layer"] or row["port"] in order:
            raise CheckError(f"{path}: empty or repeated port in row {row}")
        order[row["port"]] = place
    if not order:
        raise CheckError(f"{path}: no pins")
    return order


def check_pin_places(design, order):
    shapes = design["pin_shapes"]
    results = []
    for name in order:
        if name not in shapes:
            results.append((False, f"{name} missing from the DEF"))
    for name in sorted(set(shapes) - set(order)):
        results.append((False, f"{name} is not in the pin order"))
    for name, (want_layer, want_x, want_y) in order.items():
        if name not in shapes:
            continue
        layer, x, y, count = shapes[name]
        if count != 1:
            results.append((False, f"{name} has {count} shapes, the pin order one"))
        elif layer != want_layer or abs(x - want_x) > PIN_TOLERANCE + 1e-9 or abs(y - want_y) > PIN_TOLERANCE + 1e-9:
            results.append((False, f"{name} at ({x:.3f}, {y:.3f}) on {layer}, "
                                   f"the pin order puts it at ({want_x:.3f}, {want_y:.3f}) on {want_layer}"))
    if not results:
        results.append((True, f"{len(order)} pins where the pin order puts them, within 1 nm and on its layers"))
    return results


def read_reference_order(path):
    if not os.path.exists(path):
        raise CheckError(f"missing reference order {path}")
    with open(path) as handle:
        lines = [line for line in handle if not line.startswith("#")]
    reader = csv.DictReader(lines)
    if not reader.fieldnames or not {"edge", "position", "port", "layer"} <= set(reader.fieldnames):
        raise CheckError(f"{path}: no edge, position, port and layer columns")
    order = {}
    for row in reader:
        if row["edge"] not in EDGES or not row["port"] or not row["layer"] or row["port"] in order:
            raise CheckError(f"{path}: bad edge, or empty or repeated port, in row {row}")
        try:
            order[row["port"]] = (row["edge"], int(row["position"]), row["layer"])
        except (TypeError, ValueError):
            raise CheckError(f"{path}: cannot read row {row}")
    if not order:
        raise CheckError(f"{path}: no pins")
    for edge in EDGES:
        positions = sorted(position for side, position, _ in order.values() if side == edge)
        if positions != list(range(1, len(positions) + 1)):
            raise CheckError(f"{path}: the {edge} edge is not numbered 1 to {len(positions)}")
    return order


def pin_edge(die, x, y):
    x0, y0, x1, y1 = die
    for edge, distance in zip(EDGES, (y - y0, y1 - y, x - x0, x1 - x)):
        if abs(distance) < 1.0:
            return edge
    return None


def out_of_order(sequence):
    """Indices outside one longest increasing run of the sequence, which are the fewest to take out."""
    tails = []
    parents = [None] * len(sequence)
    for index, value in enumerate(sequence):
        low, high = 0, len(tails)
        while low < high:
            middle = (low + high) // 2
            if sequence[tails[middle]] < value:
                low = middle + 1
            else:
                high = middle
        parents[index] = tails[low - 1] if low else None
        if low == len(tails):
            tails.append(index)
        else:
            tails[low] = index
    kept = set()
    index = tails[-1] if tails else None
    while index is not None:
        kept.add(index)
        index = parents[index]
    return [index for index in range(len(sequence)) if index not in kept]


# Only the edge, the sequence along it and the layer are compared, never the
# place, since the reference may come from a die of another size.
def check_reference_order(design, reference, label):
    placed = {}
    for name, (layer, x, y) in design["pins"].items():
        edge = pin_edge(design["die"], x, y)
        placed[name] = (edge, x if edge in ("south", "north") else y, layer)
    results = []
    loose = sorted(name for name, (side, _, _) in placed.items() if side is None and name not in reference)
    if loose:
        results.append((False, f"{loose[0]} on no edge and not in {label} ({len(loose)} such pins)"))
    for edge in EDGES:
        here = sorted((along, name) for name, (side, along, _) in placed.items() if side == edge)
        wanted = {name for name, (side, _, _) in reference.items() if side == edge}
        moved = [name for _, name in here if name not in wanted]
        moved += sorted(wanted - {name for _, name in here}, key=lambda name: reference[name][1])
        if moved:
            name = moved[0]
            have = placed[name][0] if name in placed else None
            want = reference[name][0] if name in reference else None
            results.append((False, f"{edge} edge: {name} {'on the ' + have + ' edge' if have else 'on no edge'} "
                                   f"where {label} has it {'on the ' + want + ' edge' if want else 'nowhere'} "
                                   f"(pins that differ here: {len(moved)})"))
        common = [name for _, name in here if name in wanted]
        ranks = {name: rank for rank, name in enumerate(sorted(common, key=lambda name: reference[name][1]), 1)}
        stray = out_of_order([ranks[name] for name in common])
        if stray:
            name = common[stray[0]]
            start = "west" if edge in ("south", "north") else "south"
            position = [name for _, name in here].index(name) + 1
            results.append((False, f"{edge} edge: {name} out of the order of {label}, at {position} from the "
                                   f"{start} where {label} has it at {reference[name][1]} "
                                   f"({len(stray)} of {len(common)} pins out of order)"))
        relayered = [name for name in common if placed[name][2] != reference[name][2]]
        if relayered:
            name = relayered[0]
            results.append((False, f"{edge} edge: {name} on {placed[name][2]} where {label} has {reference[name][2]} "
                                   f"({len(relayered)} of {len(common)} pins off its layers)"))
    if not results:
        counts = ", ".join(f"{sum(1 for side, _, _ in placed.values() if side == edge)} {edge}"
                           for edge in EDGES if any(side == edge for side, _, _ in placed.values()))
        results.append((True, f"{len(placed)} pins in the order of {label} edge by edge ({counts}), on its layers"))
    return results


def abstract_size(path):
    if not os.path.exists(path):
        raise CheckError(f"missing abstract {path}")
    with open(path) as handle:
        found = re.search(r"^MACRO \S+.*?^\s*SIZE ([\d.]+) BY ([\d.]+) ;", handle.read(), re.M | re.S)
    if not found:
        raise CheckError(f"{path}: no MACRO SIZE")
    return float(found.group(1)), float(found.group(2))


def layout_die_size(settings, layout):
    size = settings.get("die_size")
    if not isinstance(size, tuple):
        raise CheckError(f"no die_size pair in the settings of {layout}")
    try:
        return float(size[0]), float(size[1])
    except ValueError:
        raise CheckError(f"die_size of {layout} is {size}")


def check_die(design, size, source):
    x0, y0, x1, y1 = design["die"]
    width, height = size
    ok = all(abs(have - want) < 0.0005 for have, want in zip((x0, y0, x1, y1), (0.0, 0.0, width, height)))
    detail = f"({x0:.3f}, {y0:.3f}) to ({x1:.3f}, {y1:.3f}) um, "
    detail += f"the size of {source}" if ok else f"{source} is {width:.3f} x {height:.3f} um"
    return ok, detail


def braced_end(text, start, path):
    """Index just past the brace that closes the one at start."""
    depth = 0
    for index in range(start, len(text)):
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        if depth == 0:
            return index + 1
    raise CheckError(f"{path}: unbalanced braces in {text[start:start + 40]!r}")


def tcl_words(text, path):
    """Elements of a Tcl list of braced and bare words; quotes and backslashes are refused."""
    if '"' in text or "\\" in text:
        raise CheckError(f"{path}: quotes or backslashes in a list")
    words = []
    index = 0
    while True:
        while index < len(text) and text[index].isspace():
            index += 1
        if index == len(text):
            return words
        start = index
        if text[index] == "{":
            index = braced_end(text, start, path)
            words.append(text[start + 1:index - 1])
        else:
            while index < len(text) and not text[index].isspace():
                if text[index] in "{}":
                    raise CheckError(f"{path}: brace inside the word {text[start:index + 1]!r}")
                index += 1
            words.append(text[start:index])
        if index < len(text) and not text[index].isspace():
            raise CheckError(f"{path}: no space after {text[start:index]!r}")


def read_regions(path):
    if not os.path.exists(path):
        raise CheckError(f"missing regions {path}")
    with open(path) as handle:
        text = handle.read()
    starts = list(re.finditer(r"^set unit_regions \{", text, re.M))
    if len(starts) != 1:
        raise CheckError(f"{path}: {len(starts)} braced settings of unit_regions, expected 1")
    start = starts[0].end() - 1
    end = braced_end(text, start, path)
    if text[end:].split("\n", 1)[0].strip():
        raise CheckError(f"{path}: text after the unit_regions list")
    regions = []
    for row in tcl_words(text[start + 1:end - 1], path):
        fields = tcl_words(row, path)
        if len(fields) != 4 or fields[1] not in REGION_SHARES:
            raise CheckError(f"{path}: row {{{row}}} is not {{name fence|guide patterns boxes}}")
        name, hold, patterns, boxes = fields[0], fields[1], tcl_words(fields[2], path), []
        for box in tcl_words(fields[3], path):
            try:
                x0, y0, x1, y1 = (float(value) for value in tcl_words(box, path))
            except ValueError:
                raise CheckError(f"{path}: box {{{box}}} of {name} is not x0 y0 x1 y1")
            if x0 >= x1 or y0 >= y1:
                raise CheckError(f"{path}: box {{{box}}} of {name} is empty")
            boxes.append((x0, y0, x1, y1))
        if not patterns or not boxes or name in (region[0] for region in regions):
            raise CheckError(f"{path}: row {name} has no patterns or boxes, or repeats a name")
        regions.append((name, hold, patterns, boxes))
    if not regions:
        raise CheckError(f"{path}: no regions")
    return regions


def check_regions(design, regions, platform_dir):
    matchers = [(name, [re.compile(fnmatch.translate(pattern)) for pattern in patterns])
                for name, _, patterns, _ in regions]
    members = {name: [] for name, _, _, _ in regions}
    unplaced = {name: 0 for name, _, _, _ in regions}
    found = {name: [0] * len(patterns) for name, _, patterns, _ in regions}

    # First matching row takes the cell. Names lose the DEF's escapes first,
    # because placement matches the patterns on the names that it reads.
    for instance, (master, location) in design["components"].items():
        if master in MACROS:
            continue
        plain = re.sub(r"\\(.)", r"\1", instance)
        for name, patterns in matchers:
            hits = [index for index, pattern in enumerate(patterns) if pattern.match(plain)]
            if hits:
                for index in hits:
                    found[name][index] += 1
                if location is None:
                    unplaced[name] += 1
                else:
                    members[name].append((master, location))
                break
    sizes = cell_sizes(platform_dir, {master for cells in members.values() for master, _ in cells})

    results = []
    for name, hold, patterns, boxes in regions:
        if not members[name]:
            results.append((False, f"{name} {hold}: no placed standard cell matches {' '.join(patterns)}"))
            continue
        cells = []
        for master, (x, y, orient) in members[name]:
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            cells.append((x + width / 2, y + height / 2, width * height))

        def inside(x, y):
            return any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in boxes)

        area = sum(cell_area for _, _, cell_area in cells)
        centre_x = sum(x * cell_area for x, _, cell_area in cells) / area
        centre_y = sum(y * cell_area for _, y, cell_area in cells) / area
        spread_x = math.sqrt(sum(cell_area * (x - centre_x) ** 2 for x, _, cell_area in cells) / area)
        spread_y = math.sqrt(sum(cell_area * (y - centre_y) ** 2 for _, y, cell_area in cells) / area)
        share = sum(cell_area for x, y, cell_area in cells if inside(x, y)) / area
        problems = [f"{pattern} finds no cell" for pattern, count in zip(patterns, found[name]) if not count]
        if unplaced[name]:
            problems.append(f"{unplaced[name]} cells unplaced")
        if not inside(centre_x, centre_y):
            problems.append("centroid outside the boxes")
        if share < REGION_SHARES[hold]:
            problems.append(f"under {100 * REGION_SHARES[hold]:.0f} % inside")
        detail = (f"{name} {hold}, {len(cells)} cells, {area:.1f} um2, centroid ({centre_x:.2f}, {centre_y:.2f}), "
                  f"rms {spread_x:.2f} x {spread_y:.2f} um, {100 * share:.1f} % inside")
        results.append((not problems, detail + "".join(f"; {problem}" for problem in problems)))
    return results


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
    # Repair may size a heavily loaded inverter on a scan link up to a
    # CKINVDC, as it did on the square die, so those count as inverters too.
    def through_buffers(net):
        """The net and every net that buffers or inverters drive from it (repair adds inverter pairs)."""
        found = [net]
        for current in found:
            if len(found) > 64:
                break
            for owner, pin in loads[current]:
                if owner != "PIN" and pin == "A" and design["components"][owner][0].startswith(BUFFER_PREFIXES) \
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


def check_chains(design, settings, traced, report_path):
    limit = int(settings["scan_chain_limit"])
    balance = float(settings["scan_balance_limit"])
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


# Centres as the stitching measures them, flop by its placed box and pin by
# its first shape, so a chain end that the stitching left in place passes here.
def check_chain_ends(design, settings, traced, platform_dir):
    try:
        reach = float(settings["scan_end_reach"])
    except ValueError:
        raise CheckError(f"scan_end_reach is {settings['scan_end_reach']}, not a length in um")
    results = []
    ends = {}
    for index, flops in sorted(traced.items()):
        port = f"scan_out[{index}]"
        if not flops:
            results.append((False, f"chain {index} has no flop before {port}"))
        elif port not in design["pin_shapes"]:
            results.append((False, f"{port} has no pin shape"))
        elif design["components"][flops[-1]][1] is None:
            results.append((False, f"chain {index} ends on {plain_name(flops[-1])}, which is unplaced"))
        else:
            ends[index] = flops[-1]
    sizes = cell_sizes(platform_dir, {design["components"][flop][0] for flop in ends.values()})

    distances = {}
    for index, flop in ends.items():
        master, (x, y, orient) = design["components"][flop]
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        port = f"scan_out[{index}]"
        _, pin_x, pin_y, _ = design["pin_shapes"][port]
        distance = abs(x + width / 2 - pin_x) + abs(y + height / 2 - pin_y)
        distances[index] = distance
        # 1 nm for the stitching's rounding of centres to database units
        if distance > reach + 0.001:
            results.append((False, f"chain {index} ends on {plain_name(flop)} {distance:.1f} um from {port}, "
                                   f"beyond the {reach:g} um of scan_end_reach"))
    if not distances and not results:
        raise CheckError("no chains to measure")
    if not results:
        worst = max(distances, key=distances.get)
        results.append((True, f"{len(distances)} chains end within {distances[worst]:.1f} um of their scan_out "
                              f"pins, worst chain {worst}, limit {reach:g} um"))
    return results


def plain_name(name):
    return re.sub(r"\\(.)", r"\1", name)


def main():
    parser = argparse.ArgumentParser(description="Checks the floorplan and placement of a layout of biskra_cpe.")
    parser.add_argument("placed", nargs="?", help="placed or finished DEF, default place.def of the layout's build")
    parser.add_argument("--layout", default="biskra_cpe", help="layout whose settings stand in flow/layout/LAYOUT.tcl")
    parser.add_argument("--floorplan", help="floorplan DEF, default floorplan.def beside the placed DEF")
    parser.add_argument("--chains", help="chain report, default scan_chains.rpt beside the placed DEF")
    parser.add_argument("--settings", default=os.path.join(ROOT, "flow/settings.tcl"))
    parser.add_argument("--limits",
                        help="sign-off limits with the aspect and area goals, default signoff/LAYOUT.limits.toml")
    parser.add_argument("--regions", help="region table of the placement, default regions.tcl beside the placed DEF")
    parser.add_argument("--bumps", help="bump list of the floorplan, default power_sources.toml beside the placed DEF")
    parser.add_argument("--pin-order", default=os.path.join(ROOT, "doc/pin_order.csv"),
                        help="the layout's own pin table, which holds every pin within 1 nm")
    parser.add_argument("--reference-order",
                        help="pin table of another layout, whose order and layers the pins keep edge by edge")
    parser.add_argument("--abstract", help="LEF abstract whose size the die keeps, "
                        "default release 1.0's for biskra_cpe and the layout's die_size for the others")
    parser.add_argument("--platform", default=os.environ.get(
        "PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")))
    args = parser.parse_args()

    # biskra_cpe_sq is built by make VARIANT=sq into build/sq
    variant = args.layout[len(TOP) + 1:] if args.layout.startswith(TOP + "_") else ""
    placed_path = args.placed or os.path.join(ROOT, "build", variant, "layout/place.def")
    folder = os.path.dirname(os.path.abspath(placed_path))
    floorplan_path = args.floorplan or os.path.join(folder, "floorplan.def")
    chains_path = args.chains or os.path.join(folder, "scan_chains.rpt")
    regions_path = args.regions or os.path.join(folder, "regions.tcl")
    bumps_path = args.bumps or os.path.join(folder, "power_sources.toml")
    layout_path = os.path.join(ROOT, "flow/layout", f"{args.layout}.tcl")
    limits_path = args.limits or os.path.join(ROOT, "signoff", f"{args.layout}.limits.toml")
    abstract_path = args.abstract
    if abstract_path is None and args.layout == TOP:
        abstract_path = os.path.join(ROOT, "views/biskra_cpe.lef")

    passed = 0
    failed = 0
    cache = {}

    # A check gives one (ok, detail) pair or a list of them, one line each.
    def run(name, check):
        nonlocal passed, failed
        try:
            results = check()
        except CheckError as error:
            results = False, f"cannot check: {error}"
        except Exception as error:  # a crash is a failure, never a pass
            results = False, f"crashed: {type(error).__name__}: {error}"
        for ok, detail in [results] if isinstance(results, tuple) else results:
            print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
            passed += bool(ok)
            failed += not ok

    def placed():
        if "placed" not in cache:
            cache["placed"] = parse_def(placed_path)
        return cache["placed"]

    def settings():
        if "settings" not in cache:
            cache["settings"] = read_settings(args.settings, layout_path)
        return cache["settings"]

    def traced():
        if "traced" not in cache:
            cache["traced"] = trace_chains(placed(), int(settings()["scan_chains"]))
        return cache["traced"]

    def die_size():
        if abstract_path:
            label = "the release 1.0 abstract" if args.layout == TOP else f"the abstract {abstract_path}"
            return abstract_size(abstract_path), label
        return layout_die_size(settings(), args.layout), f"the die in flow/layout/{args.layout}.tcl"

    def outline():
        bounds = aspect_bounds(limits_path, float(settings()["die_aspect"]))
        return check_outline(placed(), bounds)

    run("utilization", lambda: check_utilization(parse_def(floorplan_path), settings(), args.platform))
    run("outline", outline)
    run("area", lambda: check_area(placed(), area_bounds(limits_path)))
    run("die", lambda: check_die(placed(), *die_size()))
    run("bumps", lambda: check_bumps(placed(), settings(), read_bumps(bumps_path)))
    run("pins", lambda: check_pins(placed()))
    run("pins", lambda: check_pin_places(placed(), read_pin_order(args.pin_order)))
    if args.reference_order:
        run("pins", lambda: check_reference_order(placed(), read_reference_order(args.reference_order),
                                                  args.reference_order))
    run("region", lambda: check_regions(placed(), read_regions(regions_path), args.platform))
    run("macros", lambda: check_macros(placed(), settings(), args.platform))
    run("layers", lambda: check_layers(settings()))
    run("scan chains", lambda: check_chains(placed(), settings(), traced(), chains_path))
    run("chain ends", lambda: check_chain_ends(placed(), settings(), traced(), args.platform))
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
