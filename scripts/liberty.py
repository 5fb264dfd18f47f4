"""Small Liberty reader for the block's timing models."""

import bisect
import gzip
import re

TOKEN = re.compile(r'''
    (?P<space>\s+|/\*.*?\*/|\\\n)
  | (?P<string>"(?:[^"\\]|\\.)*")
  | (?P<punct>[{}():;,])
  | (?P<word>[^\s{}():;,"]+)
''', re.S | re.X)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def name(self):
        return self.args[0] if self.args else ""

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def __repr__(self):
        return f"{self.kind}({', '.join(self.args)})"


def tokens(text):
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise ValueError(f"unreadable Liberty text at offset {position}: {text[position:position + 40]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind == "space":
            continue
        value = match.group(kind)
        if kind == "string":
            value = value[1:-1]
        yield kind, value
    if position != len(text):
        raise ValueError(f"unreadable Liberty text at offset {position}")


def parse(text):
    stream = list(tokens(text))
    index = 0

    def take():
        nonlocal index
        if index >= len(stream):
            raise ValueError("Liberty text ends inside a group")
        token = stream[index]
        index += 1
        return token

    def peek():
        return stream[index] if index < len(stream) else (None, None)

    def arguments():
        values = []
        while True:
            kind, value = take()
            if value == ")" and kind == "punct":
                return values
            if value == "," and kind == "punct":
                continue
            values.append(value)

    def body(group):
        while True:
            kind, value = take()
            if kind == "punct" and value == "}":
                return
            if kind == "punct" and value == ";":
                continue
            name = value
            kind, value = take()
            if kind == "punct" and value == ":":
                parts = []
                while True:
                    kind, value = take()
                    if kind == "punct" and value == ";":
                        break
                    if kind == "punct" and value == "}":
                        index_back()
                        break
                    parts.append(value)
                group.attributes[name] = " ".join(parts)
            elif kind == "punct" and value == "(":
                args = arguments()
                kind, value = peek()
                if kind == "punct" and value == "{":
                    take()
                    child = Group(name, args)
                    body(child)
                    group.groups.append(child)
                else:
                    group.complex.setdefault(name, []).append(args)
            else:
                raise ValueError(f"unexpected {value!r} after {name!r}")

    def index_back():
        nonlocal index
        index -= 1

    kind, name = take()
    if take() != ("punct", "("):
        raise ValueError("Liberty text does not start with a group")
    args = arguments()
    if take() != ("punct", "{"):
        raise ValueError("Liberty text does not start with a group")
    top = Group(name, args)
    body(top)
    return top


def read(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    return parse(text)


def numbers(text):
    return [float(item) for item in re.split(r"[,\s]+", text.strip()) if item]


class Table:
    """A lookup table with its template's axes, interpolated bilinearly and
    extrapolated from the last two points, as timers do."""

    def __init__(self, group, templates):
        template = templates.get(group.args[0]) if group.args else None
        self.axes = []
        self.variables = []
        for axis in (1, 2, 3):
            key = f"index_{axis}"
            if key in group.complex:
                self.axes.append(numbers(group.complex[key][0][0]))
            elif template is not None and key in template.complex:
                self.axes.append(numbers(template.complex[key][0][0]))
            else:
                break
            variable = template.attributes.get(f"variable_{axis}") if template is not None else None
            self.variables.append(variable)
        rows = [numbers(row) for row in group.complex["values"][0]]
        if not self.axes:
            self.values = rows[0]
        elif len(self.axes) == 1:
            self.values = [value for row in rows for value in row]
        else:
            self.values = rows
        self.shape_check()

    def shape_check(self):
        if len(self.axes) == 1 and len(self.values) != len(self.axes[0]):
            raise ValueError("table size differs from its index")
        if len(self.axes) == 2:
            if len(self.values) != len(self.axes[0]) or any(len(row) != len(self.axes[1]) for row in self.values):
                raise ValueError("table size differs from its indices")
        if len(self.axes) > 2:
            raise ValueError("tables of three axes are not read")

    @staticmethod
    def segment(axis, value):
        if len(axis) == 1:
            return 0, 0, 0.0
        upper = min(max(bisect.bisect_right(axis, value), 1), len(axis) - 1)
        lower = upper - 1
        return lower, upper, (value - axis[lower]) / (axis[upper] - axis[lower])

    def at(self, **by_variable):
        if not self.axes:
            return self.values[0]
        points = []
        for axis, variable in zip(self.axes, self.variables):
            if variable not in by_variable:
                raise KeyError(f"table needs {variable}")
            points.append(by_variable[variable])
        if len(self.axes) == 1:
            lower, upper, share = self.segment(self.axes[0], points[0])
            return self.values[lower] + share * (self.values[upper] - self.values[lower])
        row_low, row_high, row_share = self.segment(self.axes[0], points[0])
        column_low, column_high, column_share = self.segment(self.axes[1], points[1])

        def along_row(row):
            values = self.values[row]
            return values[column_low] + column_share * (values[column_high] - values[column_low])

        low = along_row(row_low)
        high = along_row(row_high)
        return low + row_share * (high - low)


def templates(library):
    return {group.name(): group for group in library.groups if group.kind.endswith("_template")}


def cell_pins(cell):
    """Every pin of a cell, bus members included, as {name: group}."""
    pins = {}
    for group in cell.groups:
        if group.kind == "pin":
            pins[group.name()] = group
        elif group.kind == "bus":
            for member in group.find("pin"):
                pins[member.name()] = member
    return pins
