#!/usr/bin/env python3
"""Setup endpoints of an endpoint report, by unit and cause."""

import argparse
import math
import re
import sys
from collections import Counter, defaultdict

UNITS = [
    "u_axi_read", "u_unpacker", "u_partition", "u_scatter", "u_scatter.u_window", "u_scatter.u_alloc",
    "u_crossbar", "u_emitter.u_line_table", "u_emitter.u_credits", "u_emitter.u_output", "u_emitter",
    "u_descriptor", "u_descriptor_queue", "u_completion_queue", "u_apb", "ports", "other",
]
HIERARCHY_UNITS = set(UNITS) - {"ports", "other"}
CAUSES = ["port", "gating", "skew", "wire", "logic"]
WIRE_SHARE = 0.40
BIN_PS = 10
RULES = [
    "unit: the longest listed prefix of the endpoint instance's name, ports for an output port, other for the rest",
    "port: the path starts at an input port or ends at an output port",
    "gating: the path ends at the enable pin of a clock gate (ICG cell)",
    "skew: the launch clock arrives later than the capture clock by more than the path misses the margin by "
    "(the report's latencies, late at launch and early at capture, derates included)",
    f"wire: net delays are more than {WIRE_SHARE:.0%} of the data path delay",
    "logic: every other path",
    "the first cause that holds is taken, in the order above",
]

HEADER_KEYS = {"database", "corner", "clocks", "parasitics", "margin", "worst_slack", "endpoints"}
NUMBER = r"-?\d+\.\d+"
PIN_ROW = re.compile(
    rf"^\s*(?:(\d+)\s+({NUMBER})\s+)?({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+([\^v])\s+(\S+)\s+\((\S+)\)$")
TIME_PIN_ROW = re.compile(rf"^\s*({NUMBER})\s+([\^v])\s+(\S+)\s+\((\S+)\)$")
NET_ROW = re.compile(r"^\s+(\S+) \(net\)$")
LABEL_ROW = re.compile(rf"^\s*((?:{NUMBER}\s+){{0,2}}{NUMBER})\s+(?:([\^v])\s+)?([a-z].*)$")
COLUMNS = re.compile(r"^Fanout\s+Cap\s+Slew\s+Delay\s+Time\s+Description$")
DASHES = re.compile(r"^-{20,}$")
CLOCK_EDGE = re.compile(r"^clock (\S+) \((rise|fall) edge\)$")
# rows of the clock networks and of the check, each with a delay and a time
CLOCK_LABELS = {"clock source latency", "clock network delay (ideal)", "clock network delay (propagated)"}
CHECK_LABELS = {"clock uncertainty", "clock reconvergence pessimism", "library setup time", "library recovery time",
                "clock gating setup time", "output external delay", "max_delay"}
# A time is held to the time before it plus its delay, three values that
# the report rounds to 0.01 ps each.
ROUNDING = 0.0151


class ReportError(Exception):
    pass


class Path:
    def __init__(self, line_number):
        self.line_number = line_number
        self.start = self.start_kind = self.end = self.end_kind = None
        self.group = self.path_type = self.corner = None
        self.launch_edge = self.capture_edge = None
        self.launch_latency = self.capture_latency = None
        self.pessimism = 0.0
        self.data_start = self.arrival = self.required = self.slack = None
        self.status = None
        # data path rows (kind, pin, cell, delay, net of a load or fanout of a driver)
        self.stages = []
        self.end_pin = self.end_cell = None

    def fail(self, message):
        raise ReportError(f"path at line {self.line_number}: {message}")

    @property
    def data_delay(self):
        return self.arrival - self.data_start

    @property
    def cell_delay(self):
        return sum(stage[3] for stage in self.stages if stage[0] == "driver")

    @property
    def wire_delay(self):
        return sum(stage[3] for stage in self.stages if stage[0] == "load")

    @property
    def wire_share(self):
        return self.wire_delay / self.data_delay if self.data_delay > 0 else 0.0

    @property
    def levels(self):
        # the start's clock to output, or the driving cell of an input port, is no level
        cells = [stage[2] for stage in self.stages if stage[0] == "driver"]
        return cells[1:]

    @property
    def start_instance(self):
        if self.start_kind.startswith("input port"):
            return None
        return instance_of(self.start)

    @property
    def end_instance(self):
        if self.end_kind.startswith("output port"):
            return None
        return instance_of(self.end)

    @property
    def skew(self):
        if self.launch_latency is None or self.capture_latency is None:
            return None
        return self.launch_latency - self.capture_latency


def instance_of(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else pin


def parse_report(lines):
    header = {}
    position = 0
    while position < len(lines):
        line = lines[position].rstrip("\n")
        position += 1
        if line.startswith("#") or not line.strip():
            continue
        if line == "paths":
            break
        key, _, value = line.partition(" ")
        if key not in HEADER_KEYS or not value:
            raise ReportError(f"line {position}: not a header line, and no paths line came before it: {line!r}")
        header[key] = value
    else:
        raise ReportError("the report has no paths section")
    missing = HEADER_KEYS - header.keys()
    if missing:
        raise ReportError(f"the report header lacks {', '.join(sorted(missing))}")
    try:
        header["margin"] = float(header["margin"])
        header["worst_slack"] = float(header["worst_slack"])
        header["endpoints"] = int(header["endpoints"])
    except ValueError as error:
        raise ReportError(f"a header value is not a number: {error}") from None

    paths = []
    ended = False
    path = None
    while position < len(lines):
        line = lines[position].rstrip("\n")
        position += 1
        if ended:
            if line.strip():
                raise ReportError(f"line {position}: text after the end line: {line!r}")
            continue
        if path is None:
            if not line.strip():
                continue
            if line == "end":
                ended = True
                continue
            path = Path(position)
            state = PathState(path)
        if state.feed(line, position):
            paths.append(path)
            path = None
    if path is not None:
        raise ReportError(f"the report ends inside the path at line {path.line_number}")
    if not ended:
        raise ReportError("the report has no end line, so it may be cut short")
    if len(paths) != header["endpoints"]:
        raise ReportError(f"the report holds {len(paths)} paths, its header {header['endpoints']}")
    for path in paths:
        if path.corner != header["corner"]:
            path.fail(f"corner {path.corner}, the report's is {header['corner']}")
        if path.slack > header["margin"] + ROUNDING:
            path.fail(f"slack {path.slack} is above the margin of {header['margin']} ps")
    return header, paths


class PathState:
    """Walks the lines of one path: head, launch clock, data, capture clock, check."""

    def __init__(self, path):
        self.path = path
        self.phase = "head"
        self.time = None
        self.last_net = None
        self.summary = 0
        self.clock_time = None

    def fail(self, position, line, why="not understood"):
        raise ReportError(f"line {position}: {why}: {line!r}")

    def step(self, position, line, delay, time):
        if self.time is not None and abs(self.time + delay - time) > ROUNDING:
            self.fail(position, line, f"time {time} is not {self.time} + {delay}")
        self.time = time

    def feed(self, line, position):
        path = self.path
        if self.phase == "head":
            return self.feed_head(line, position)
        if self.phase == "columns":
            if not COLUMNS.match(line):
                self.fail(position, line)
            self.phase = "rule"
            return False
        if self.phase == "rule":
            if not DASHES.match(line):
                self.fail(position, line)
            self.phase = "launch"
            return False
        # a blank line parts the data from the capture clock, and dashes
        # stand above and below the sum of the check
        if not line.strip() and self.phase == "capture" and self.time is None:
            return False
        if DASHES.match(line) and self.phase == "check" and self.summary in (0, 2):
            return False

        net = NET_ROW.match(line)
        if net:
            if self.phase not in ("launch", "data", "capture"):
                self.fail(position, line)
            self.last_net = net.group(1)
            return False

        pin = PIN_ROW.match(line)
        if pin:
            fanout, _cap, _slew, delay, time, _edge, name, cell = pin.groups()
            delay, time = float(delay), float(time)
            kind = "driver" if fanout is not None else "load"
            if self.phase == "launch":
                self.step(position, line, delay, time)
                start = path.start_instance
                if start is not None and (name == path.start or instance_of(name) == start):
                    self.begin_data(time)
                return False
            if self.phase == "data":
                self.step(position, line, delay, time)
                path.stages.append((kind, name, cell, delay, self.last_net if kind == "load" else int(fanout)))
                path.end_pin, path.end_cell = name, cell
                return False
            if self.phase == "capture" and self.clock_time is None:
                self.step(position, line, delay, time)
                return False
            self.fail(position, line)

        time_pin = TIME_PIN_ROW.match(line)
        if time_pin:
            # ideal clocks: the capture pin comes after uncertainty and pessimism
            if self.phase != "capture":
                self.fail(position, line)
            self.step(position, line, 0.0, float(time_pin.group(1)))
            return False

        label = LABEL_ROW.match(line)
        if not label:
            self.fail(position, line)
        values = [float(value) for value in label.group(1).split()]
        text = label.group(3)
        return self.feed_label(text, values, line, position)

    def feed_head(self, line, position):
        path = self.path
        match = re.match(r"^Startpoint: (\S+) \((.+)\)$", line)
        if match and path.start is None:
            path.start, path.start_kind = match.groups()
            return False
        match = re.match(r"^Endpoint: (\S+) \((.+)\)$", line)
        if match and path.start is not None and path.end is None:
            path.end, path.end_kind = match.groups()
            return False
        for key, attribute in (("Path Group", "group"), ("Path Type", "path_type"), ("Corner", "corner")):
            if line.startswith(key + ": ") and path.end is not None and getattr(path, attribute) is None:
                setattr(path, attribute, line[len(key) + 2:])
                return False
        if not line.strip() and path.corner is not None:
            if path.path_type != "max":
                path.fail(f"path type {path.path_type}, not max")
            self.phase = "columns"
            return False
        self.fail(position, line)

    def begin_data(self, time):
        path = self.path
        path.data_start = time
        if path.launch_edge is not None:
            path.launch_latency = time - path.launch_edge
        self.phase = "data"

    def feed_label(self, text, values, line, position):
        path = self.path
        edge = CLOCK_EDGE.match(text)
        if edge:
            if self.phase not in ("launch", "capture") or len(values) not in (2, 3):
                self.fail(position, line)
            delay, time = values[-2:]
            if abs(delay - time) > ROUNDING:
                self.fail(position, line, "a clock edge that does not start the path's time")
            self.time = time
            if self.phase == "launch":
                path.launch_edge = time
            else:
                path.capture_edge = time
            return False

        if text in CLOCK_LABELS and self.phase in ("launch", "capture") and self.clock_time is None:
            if len(values) != 2:
                self.fail(position, line)
            self.step(position, line, *values)
            return False

        if text == "input external delay" and self.phase == "launch":
            if len(values) != 2:
                self.fail(position, line)
            if path.launch_edge is not None:
                path.launch_latency = self.time - path.launch_edge
            self.step(position, line, *values)
            path.data_start = self.time
            self.phase = "data"
            return False

        if text == "data arrival time" and self.phase == "data":
            if len(values) != 1 or not path.stages:
                self.fail(position, line)
            if abs(values[0] - self.time) > ROUNDING:
                self.fail(position, line, "arrival is not the time of the last pin")
            path.arrival = values[0]
            self.phase = "capture"
            self.time = None
            return False

        if text in CHECK_LABELS and self.phase == "capture":
            if len(values) != 2:
                self.fail(position, line)
            if text == "clock reconvergence pessimism":
                path.pessimism = values[0]
            if self.clock_time is None:
                self.clock_time = self.time
            self.step(position, line, *values)
            return False

        if text == "data required time" and self.phase == "capture":
            if len(values) != 1 or abs(values[0] - self.time) > ROUNDING:
                self.fail(position, line, "required time is not the time of the last step")
            path.required = values[0]
            if self.clock_time is None:
                self.clock_time = self.time
            if path.capture_edge is not None:
                path.capture_latency = self.clock_time - path.capture_edge
            self.phase = "check"
            return False

        # the sum under the dashes: required, less the arrival, gives the slack
        if self.phase == "check" and len(values) == 1:
            if text == "data required time" and self.summary == 0 and abs(values[0] - path.required) <= ROUNDING:
                self.summary = 1
                return False
            if text == "data arrival time" and self.summary == 1 and abs(values[0] + path.arrival) <= ROUNDING:
                self.summary = 2
                return False
            match = re.match(r"^slack \((MET|VIOLATED)\)$", text)
            if match and self.summary == 2:
                return self.finish(values[0], match.group(1), line, position)
        self.fail(position, line)

    def finish(self, slack, status, line, position):
        path = self.path
        path.slack, path.status = slack, status
        if abs(path.required - path.arrival - slack) > ROUNDING:
            self.fail(position, line, "slack is not required - arrival")
        if (status == "VIOLATED") != (slack < 0):
            self.fail(position, line, "status does not match the sign of the slack")
        tolerance = ROUNDING * (len(path.stages) + 1)
        if abs(path.cell_delay + path.wire_delay - path.data_delay) > tolerance:
            self.fail(position, line, "cell and wire delays do not add up to the data path delay")
        return True


def unit_of(path):
    instance = path.end_instance
    if instance is None:
        return "ports"
    parts = instance.split(".")
    for depth in (2, 1):
        name = ".".join(parts[:depth])
        if len(parts) > depth and name in HIERARCHY_UNITS:
            return name
    return "other"


def cause_of(path, margin):
    if path.start_kind.startswith("input port") or path.end_kind.startswith("output port"):
        return "port"
    pin = path.end_pin.rsplit("/", 1)[-1]
    if path.end_cell.startswith("ICG") and pin != "CLK":
        return "gating"
    skew = path.skew
    if skew is not None and skew > margin - path.slack:
        return "skew"
    if path.wire_share > WIRE_SHARE:
        return "wire"
    return "logic"


def read_locations(def_path):
    """Cell and port locations of a DEF, in um."""
    units = None
    locations = {}
    section = None
    entry = []
    placed = re.compile(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)")
    try:
        handle = open(def_path)
    except OSError as error:
        raise ReportError(f"cannot read the DEF: {error}") from None
    with handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    units = float(words[3])
                elif words[0] in ("COMPONENTS", "PINS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            entry.append(line)
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(entry)
            entry = []
            name = text.split()[1].replace("\\", "")
            match = placed.search(text)
            if match:
                locations[name] = (int(match.group(1)), int(match.group(2)))
    if units is None or not locations:
        raise ReportError(f"{def_path} has no units or no placed cells")
    return {name: (x / units, y / units) for name, (x, y) in locations.items()}


def location_of(locations, pin):
    name = pin if "/" not in pin else instance_of(pin)
    if name not in locations:
        raise ReportError(f"the DEF has no cell or port {name}, so it is not the database of the report")
    return locations[name]


def signed(value):
    return f"{value:+.2f}"


def latency_text(value):
    return "-" if value is None else f"{value:.1f}"


def describe(path, locations):
    lines = [f"  {signed(path.slack)} ps  {path.start} -> {path.end_pin}"]
    levels = path.levels
    buffers = sum(1 for cell in levels if re.match(r"^(BUF|INV|HB)", cell))
    share = path.wire_share
    lines.append(f"    data path {path.data_delay:.1f} ps: cells {path.cell_delay:.1f} ps ({1 - share:.0%}), "
                 f"wires {path.wire_delay:.1f} ps ({share:.0%}), {len(levels)} levels "
                 f"({buffers} of them buffers or inverters)")
    skew = path.skew
    skew_text = "" if skew is None else f", launch later by {skew:.1f} ps" if skew >= 0 else \
        f", launch earlier by {-skew:.1f} ps"
    lines.append(f"    clock latency: launch {latency_text(path.launch_latency)} ps, capture "
                 f"{latency_text(path.capture_latency)} ps{skew_text}, pessimism removed {path.pessimism:.1f} ps")
    loads = [(index, stage) for index, stage in enumerate(path.stages) if stage[0] == "load"]
    if loads:
        index, (_, pin, _, delay, net) = max(loads, key=lambda item: item[1][3])
        drivers = [stage for stage in path.stages[:index] if stage[0] == "driver"]
        driver, fanout = (drivers[-1][1], drivers[-1][4]) if drivers else (None, 0)
        text = f"    longest wire: {net}, {delay:.1f} ps, fanout {fanout}, {driver} -> {pin}"
        if locations is not None and driver is not None:
            (x0, y0), (x1, y1) = location_of(locations, driver), location_of(locations, pin)
            text += f", ({x0:.1f}, {y0:.1f}) to ({x1:.1f}, {y1:.1f}) um, {abs(x1 - x0) + abs(y1 - y0):.1f} um apart"
        lines.append(text)
    if locations is not None:
        points = [location_of(locations, stage[1]) for stage in path.stages]
        length = sum(abs(b[0] - a[0]) + abs(b[1] - a[1]) for a, b in zip(points, points[1:]))
        xs, ys = [p[0] for p in points], [p[1] for p in points]
        lines.append(f"    cells span x {min(xs):.1f} to {max(xs):.1f} um, y {min(ys):.1f} to {max(ys):.1f} um, "
                     f"{length:.1f} um from cell to cell")
    return lines


def histogram(slacks):
    low = math.floor(min(slacks) / BIN_PS) * BIN_PS
    high = math.floor(max(slacks) / BIN_PS) * BIN_PS
    counts = Counter(math.floor(slack / BIN_PS) * BIN_PS for slack in slacks)
    scale = max(1.0, max(counts.values()) / 50)
    rows = []
    for start in range(int(low), int(high) + 1, BIN_PS):
        count = counts.get(start, 0)
        rows.append(f"  [{start:+5d}, {start + BIN_PS:+5d}) ps {count:6d} {'#' * math.ceil(count / scale)}")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="report of flow/endpoint_report.tcl")
    parser.add_argument("--def", dest="def_path", help="DEF of the same database, for cell locations")
    parser.add_argument("--worst", type=int, default=5, help="worst paths shown of each cause")
    args = parser.parse_args()

    try:
        with open(args.report) as handle:
            lines = handle.readlines()
        header, paths = parse_report(lines)
        locations = read_locations(args.def_path) if args.def_path else None
    except (OSError, ReportError) as error:
        print(f"endpoint_classes: {args.report}: {error}", file=sys.stderr)
        return 2

    margin = header["margin"]
    print(f"Setup endpoints below {margin:+g} ps at the {header['corner']} corner, one worst path each")
    print(f"database {header['database']}, {header['clocks']} clocks, {header['parasitics']} parasitics")
    print(f"worst slack {signed(header['worst_slack'])} ps, {len(paths)} endpoints below the margin")
    for rule in RULES:
        print(f"rule {rule}")
    print()

    rows = []
    for path in paths:
        rows.append((path, unit_of(path), cause_of(path, margin)))

    print("Paths")
    if not rows:
        print(f"  no endpoint is below the margin of {margin:+g} ps")
    else:
        print(f"  {'slack':>8} {'unit':24} {'cause':7} {'levels':>6} {'wire':>5} {'launch':>7} {'capture':>7}  "
              "start -> end")
    for path, unit, cause in rows:
        print(f"  {signed(path.slack):>8} {unit:24} {cause:7} {len(path.levels):6d} {path.wire_share:5.0%} "
              f"{latency_text(path.launch_latency):>7} {latency_text(path.capture_latency):>7}  "
              f"{path.start} -> {path.end_pin}")
    print()

    print("Endpoints by unit and cause")
    counts = Counter((unit, cause) for _, unit, cause in rows)
    print(f"  {'unit':24}" + "".join(f"{cause:>8}" for cause in CAUSES) + f"{'all':>8}")
    for unit in UNITS:
        print(f"  {unit:24}" + "".join(f"{counts[unit, cause]:8d}" for cause in CAUSES)
              + f"{sum(counts[unit, cause] for cause in CAUSES):8d}")
    print(f"  {'all':24}" + "".join(f"{sum(counts[unit, cause] for unit in UNITS):8d}" for cause in CAUSES)
          + f"{len(rows):8d}")
    print()

    print(f"Slack by unit, {BIN_PS} ps bins")
    by_unit = defaultdict(list)
    for path, unit, _ in rows:
        by_unit[unit].append(path.slack)
    if not by_unit:
        print("  none")
    for unit in UNITS:
        if unit in by_unit:
            print(f"  {unit} ({len(by_unit[unit])} endpoints, worst {signed(min(by_unit[unit]))} ps)")
            for row in histogram(by_unit[unit]):
                print("  " + row)
    print()

    print(f"Worst paths of each cause, {args.worst} at most")
    try:
        for cause in CAUSES:
            members = sorted((path for path, _, kind in rows if kind == cause), key=lambda path: path.slack)
            print(f"{cause}: {len(members)} endpoints")
            if members:
                for side, names in (("starts", [path.start for path in members]),
                                    ("ends", [path.end_pin for path in members])):
                    common = Counter(re.sub(r"\[\d+\]", "[*]", name) for name in names).most_common(3)
                    print(f"  {side}: " + ", ".join(f"{name} ({count})" for name, count in common))
            for path in members[:args.worst]:
                for line in describe(path, locations):
                    print(line)
    except ReportError as error:
        print(f"endpoint_classes: {args.report}: {error}", file=sys.stderr)
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
