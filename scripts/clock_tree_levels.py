#!/usr/bin/env python3
"""Clock drivers of biskra_cpe by tree level and kind, from the table of flow/clock_tree.tcl, and a picture of the tree."""

import argparse
import os
import subprocess
import sys
import tempfile
from collections import Counter, defaultdict

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

COLUMNS = ["name", "master", "port", "level", "parent", "x_um", "y_um", "registers", "macros", "tree_cells",
           "slew_worst_ps", "slew_mean_ps"]
HEADER_KEYS = ("database", "parasitics", "liberty", "die", "core", "sinks")

# Design review H1: leaf buffers and gates that drive flops directly aim at
# about 35 ps of clock-pin slew at the typical corner. Sign-off allows 60 ps.
SLEW_AIM = 35.0
SLEW_LIMIT = 60.0

# picture
FONT = "DejaVu-Sans"
BACKGROUND = "#ffffff"
INK = "#000000"
MACRO_FILL = "#dcdcdc"
# One colour a level, so that with white, black and the macro grey the
# picture holds 15 colours and the PNG8 reduction changes no pixel.
LEVEL_COLOURS = ["#d62728", "#ff7f0e", "#bcbd22", "#2ca02c", "#17becf", "#1f77b4",
                 "#9467bd", "#e377c2", "#8c564b", "#7f7f7f", "#141e78", "#006e5a"]
MARGIN = 20
LEGEND_HEIGHT = 58
FONT_SIZE = 13


class TableError(Exception):
    pass


def kind_of(master):
    if master == "port":
        return "port"
    if master.startswith("ICG"):
        return "gate"
    if master.startswith("BUF"):
        return "buffer"
    return None


def short_master(master):
    return master.split("_ASAP7")[0]


# Table

def read_table(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise TableError(f"cannot read the table: {error}")

    header = defaultdict(list)
    columns = None
    rows = []
    for number, line in enumerate(lines, 1):
        where = f"{path} line {number}"
        if line.startswith("#"):
            fields = line[1:].split(None, 1)
            if fields and fields[0] in HEADER_KEYS:
                header[fields[0]].append(fields[1] if len(fields) > 1 else "")
            elif fields and fields[0] == "macro":
                header["macro"].append(fields[1] if len(fields) > 1 else "")
            continue
        if not line.strip():
            raise TableError(f"{where}: empty line")
        fields = line.split("\t")
        if columns is None:
            missing = [column for column in COLUMNS if column not in fields]
            if missing:
                raise TableError(f"{where}: the header has no column {', '.join(missing)}")
            columns = fields
            continue
        if len(fields) != len(columns):
            raise TableError(f"{where}: {len(fields)} fields where {len(columns)} are expected")
        rows.append(read_row(dict(zip(columns, fields)), where))

    for key in HEADER_KEYS:
        if not header[key]:
            raise TableError(f"{path}: no '# {key}' line in the header")
    if columns is None or not rows:
        raise TableError(f"{path}: no driver rows")
    facts = {
        "database": header["database"][0],
        "parasitics": header["parasitics"][0],
        "die": read_box(header["die"][0], f"{path} die"),
        "core": read_box(header["core"][0], f"{path} core"),
        "macros": [],
    }
    for text in header["macro"]:
        name, _, box = text.partition(" ")
        facts["macros"].append((name, read_box(box, f"{path} macro {name}")))
    sinks = header["sinks"][0].split()
    if len(sinks) != 4 or sinks[0] != "registers" or sinks[2] != "macros" or not all(
            value.isdigit() for value in sinks[1::2]):
        raise TableError(f"{path}: unreadable sinks line '{header['sinks'][0]}'")
    facts["registers"], facts["macros_total"] = int(sinks[1]), int(sinks[3])
    check_tree(rows, facts, path)
    return rows, facts


def read_box(text, where):
    try:
        box = [float(value) for value in text.split()]
    except ValueError:
        raise TableError(f"{where}: '{text}' is not four numbers")
    if len(box) != 4 or box[2] <= box[0] or box[3] <= box[1]:
        raise TableError(f"{where}: '{text}' is not a box")
    return box


def read_row(row, where):
    kind = kind_of(row["master"])
    if kind is None:
        raise TableError(f"{where}: {row['name']} ({row['master']}) is neither a port, a buffer nor a clock gate")
    row["kind"] = kind
    row["where"] = where
    for column in ("level", "registers", "macros", "tree_cells"):
        if not row[column].isdigit():
            raise TableError(f"{where}: {column} '{row[column]}' is not a count")
        row[column] = int(row[column])
    for column in ("x_um", "y_um"):
        try:
            row[column] = float(row[column])
        except ValueError:
            raise TableError(f"{where}: {column} '{row[column]}' is not a number")
    row["sinks"] = row["registers"] + row["macros"]
    for column in ("slew_worst_ps", "slew_mean_ps"):
        text = row[column]
        if row["sinks"] == 0:
            if text != "-":
                raise TableError(f"{where}: {column} '{text}' on a driver with no register or macro load")
            row[column] = None
            continue
        try:
            row[column] = float(text)
        except ValueError:
            raise TableError(f"{where}: {column} '{text}' is not a number")
        if row[column] <= 0:
            raise TableError(f"{where}: {column} '{text}' is not a slew")
    if row["sinks"] and row["slew_mean_ps"] > row["slew_worst_ps"]:
        raise TableError(f"{where}: the mean slew is above the worst")
    if (row["kind"] == "port") != (row["level"] == 0):
        raise TableError(f"{where}: {row['name']} ({row['master']}) at level {row['level']}, "
                         "where ports and only ports are level 0")
    return row


def check_tree(rows, facts, path):
    by_name = {}
    for row in rows:
        if row["name"] in by_name:
            raise TableError(f"{row['where']}: {row['name']} is listed twice")
        by_name[row["name"]] = row
    children = Counter()
    for row in rows:
        if row["kind"] == "port":
            if row["parent"] != "-" or row["port"] != row["name"]:
                raise TableError(f"{row['where']}: port {row['name']} has a parent or another port")
            continue
        parent = by_name.get(row["parent"])
        if parent is None:
            raise TableError(f"{row['where']}: parent {row['parent']} of {row['name']} has no row")
        if parent["level"] != row["level"] - 1 or parent["port"] != row["port"]:
            raise TableError(f"{row['where']}: {row['name']} at level {row['level']} of {row['port']} under "
                             f"{parent['name']} at level {parent['level']} of {parent['port']}")
        children[row["parent"]] += 1
    for row in rows:
        if children[row["name"]] != row["tree_cells"]:
            raise TableError(f"{row['where']}: {row['name']} drives {row['tree_cells']} tree cells by its row "
                             f"and {children[row['name']]} by its children's rows")
    registers = sum(row["registers"] for row in rows)
    macros = sum(row["macros"] for row in rows)
    if (registers, macros) != (facts["registers"], facts["macros_total"]):
        raise TableError(f"{path}: the rows reach {registers} registers and {macros} macro pins, "
                         f"the header says {facts['registers']} and {facts['macros_total']}")


# Summary

def slew_summary(rows):
    pins = sum(row["sinks"] for row in rows)
    if pins == 0:
        return "-", "-"
    worst = max(row["slew_worst_ps"] for row in rows if row["sinks"])
    mean = sum(row["slew_mean_ps"] * row["sinks"] for row in rows if row["sinks"]) / pins
    return f"{worst:.1f}", f"{mean:.1f}"


def level_table(rows, facts):
    lines = [f"Clock tree of {os.path.basename(facts['database'])} at the typical corner, "
             f"parasitics {facts['parasitics']}",
             f"{facts['registers']} register and {facts['macros_total']} macro clock pins, {len(rows)} drivers",
             "",
             "Slews are the worst and the pin-weighted mean at the register and macro clock pins that a group "
             "drives directly, in ps.",
             "",
             f"{'level':>5}  {'kind':<6} {'drivers':>7} {'fanout':>7} {'registers':>9} {'macros':>6} "
             f"{'worst':>6} {'mean':>6}  masters"]
    groups = defaultdict(list)
    for row in rows:
        groups[(row["level"], row["kind"])].append(row)
    for (level, kind), members in sorted(groups.items(), key=lambda item: (item[0][0], item[0][1])):
        fanout = sum(row["sinks"] + row["tree_cells"] for row in members) / len(members)
        worst, mean = slew_summary(members)
        masters = Counter(short_master(row["master"]) for row in members)
        names = ", ".join(f"{master} {count}" for master, count in sorted(masters.items()))
        lines.append(f"{level:>5}  {kind:<6} {len(members):>7} {fanout:>7.1f} "
                     f"{sum(row['registers'] for row in members):>9} {sum(row['macros'] for row in members):>6} "
                     f"{worst:>6} {mean:>6}  {names}")

    lines += ["", f"Drivers of registers against the aim of {SLEW_AIM:g} ps and the sign-off limit of "
                  f"{SLEW_LIMIT:g} ps:"]
    classes = [
        ("leaf buffers", [row for row in rows if row["kind"] == "buffer" and row["registers"]]),
        ("gates driving registers", [row for row in rows if row["kind"] == "gate" and row["registers"]]),
        ("macro gates", [row for row in rows if row["kind"] == "gate" and row["macros"] and not row["registers"]]),
    ]
    for label, members in classes:
        if not members:
            lines.append(f"  {label}: none")
            continue
        worst, mean = slew_summary(members)
        over_aim = sum(1 for row in members if row["slew_worst_ps"] > SLEW_AIM)
        over_limit = sum(1 for row in members if row["slew_worst_ps"] > SLEW_LIMIT)
        lines.append(f"  {label}: {len(members)} drivers of {sum(row['sinks'] for row in members)} pins, "
                     f"worst {worst} ps, mean {mean} ps, {over_aim} over {SLEW_AIM:g} ps, "
                     f"{over_limit} over {SLEW_LIMIT:g} ps")
    worst_rows = sorted((row for row in rows if row["sinks"] and row["slew_worst_ps"] > SLEW_AIM),
                        key=lambda row: -row["slew_worst_ps"])
    if worst_rows:
        lines += ["", f"Drivers over {SLEW_AIM:g} ps, worst first (at most 10):"]
        for row in worst_rows[:10]:
            lines.append(f"  {row['slew_worst_ps']:6.1f} ps  {row['name']} ({short_master(row['master'])}, "
                         f"level {row['level']}, {row['registers']} registers, {row['macros']} macros) "
                         f"at {row['x_um']:.1f} {row['y_um']:.1f} um")
    return lines


# Picture

def quoted(text):
    return "'" + text.replace("\\", "\\\\").replace("'", "\\'") + "'"


def draw(rows, facts, path, width):
    levels = sorted({row["level"] for row in rows})
    if levels[-1] >= len(LEVEL_COLOURS):
        raise TableError(f"the picture has colours for levels 0 to {len(LEVEL_COLOURS) - 1}, "
                         f"the tree goes to level {levels[-1]}")
    die = facts["die"]
    scale = (width - 2 * MARGIN) / (die[2] - die[0])
    plot_height = int(round((die[3] - die[1]) * scale)) + 2 * MARGIN
    height = plot_height + LEGEND_HEIGHT

    def point(x, y):
        return MARGIN + (x - die[0]) * scale, MARGIN + (die[3] - y) * scale

    by_name = {row["name"]: row for row in rows}
    mvg = [f"viewbox 0 0 {width} {height}", "stroke-antialias 0", "text-antialias 0",
           f"fill '{BACKGROUND}'", "stroke none", f"rectangle 0,0 {width},{height}"]

    mvg.append(f"fill '{MACRO_FILL}'")
    for _, box in facts["macros"]:
        left, bottom = point(box[0], box[1])
        right, top = point(box[2], box[3])
        mvg.append(f"rectangle {left:.1f},{top:.1f} {right:.1f},{bottom:.1f}")
    left, bottom = point(facts["core"][0], facts["core"][1])
    right, top = point(facts["core"][2], facts["core"][3])
    mvg += ["fill none", f"stroke '{INK}'", "stroke-width 1",
            f"rectangle {left:.1f},{top:.1f} {right:.1f},{bottom:.1f}"]

    # The deepest levels go down first, so that the trunk stays on top.
    ordered = sorted(rows, key=lambda row: -row["level"])
    for row in ordered:
        if row["kind"] == "port":
            continue
        parent = by_name[row["parent"]]
        x0, y0 = point(row["x_um"], row["y_um"])
        x1, y1 = point(parent["x_um"], parent["y_um"])
        mvg += [f"stroke '{LEVEL_COLOURS[row['level']]}'", f"line {x0:.1f},{y0:.1f} {x1:.1f},{y1:.1f}"]
    mvg.append("stroke none")
    for row in ordered:
        x, y = point(row["x_um"], row["y_um"])
        radius = 5 if row["level"] <= 1 else 4 if row["level"] == 2 else 2.5
        mvg.append(f"fill '{LEVEL_COLOURS[row['level']]}'")
        if row["kind"] == "port":
            mvg.append(f"rectangle {x - radius:.1f},{y - radius:.1f} {x + radius:.1f},{y + radius:.1f}")
        else:
            mvg.append(f"circle {x:.1f},{y:.1f} {x + radius:.1f},{y:.1f}")

    # port names, legend and source
    mvg += [f"font {quoted(FONT)}", f"font-size {FONT_SIZE}", f"fill '{INK}'"]
    for row in rows:
        if row["kind"] == "port":
            x, y = point(row["x_um"], row["y_um"])
            mvg.append(f"text {min(x + 8, width - 40):.1f},{max(y - 4, 14):.1f} {quoted(row['name'])}")
    kinds = defaultdict(Counter)
    for row in rows:
        kinds[row["level"]][row["kind"]] += 1
    x = MARGIN
    y = plot_height + 8
    for level in levels:
        label = "level 0, ports" if level == 0 else f"level {level}"
        mvg += [f"fill '{LEVEL_COLOURS[level]}'", f"circle {x + 5},{y + 5} {x + 10},{y + 5}",
                f"fill '{INK}'", f"text {x + 14},{y + 10} {quoted(label)}"]
        x += 70 if level else 105
        if x > width - 80:
            x = MARGIN
            y += 18
    source = (f"Clock drivers of {os.path.basename(facts['database'])} by level, parasitics "
              f"{facts['parasitics'].split(',')[0]}, drawn from flow/clock_tree.tcl's table by "
              f"scripts/clock_tree_levels.py")
    mvg += [f"fill '{INK}'", f"text {MARGIN},{height - 10} {quoted(source)}"]

    with tempfile.TemporaryDirectory() as work:
        drawing = os.path.join(work, "clock_tree.mvg")
        with open(drawing, "w") as handle:
            handle.write("\n".join(mvg) + "\n")
        result = subprocess.run(["convert", "+antialias", "mvg:" + drawing, "-colors", "16", "PNG8:" + path],
                                capture_output=True, text=True)
        if result.returncode != 0:
            raise TableError(f"convert could not draw {path}: {result.stderr.strip()}")
    return width, height


def main():
    parser = argparse.ArgumentParser(description="Clock drivers by tree level and kind, and a picture of the tree.")
    parser.add_argument("table", nargs="?", default=os.path.join(ROOT, "build/layout/reports/clock_tree.tsv"))
    parser.add_argument("--png", help="draw the tree into this PNG")
    parser.add_argument("--width", type=int, default=1000, help="picture width in pixels")
    args = parser.parse_args()

    try:
        rows, facts = read_table(args.table)
        lines = level_table(rows, facts)
        if args.png:
            width, height = draw(rows, facts, args.png, args.width)
    except TableError as error:
        print(f"clock_tree_levels: FAIL {error}")
        return 2
    print("\n".join(lines))
    if args.png:
        print(f"\nclock_tree_levels: drew {len(rows)} drivers into {args.png} ({width} x {height} px, "
              f"{os.path.getsize(args.png) / 1024:.0f} KB)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
