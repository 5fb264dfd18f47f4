#!/usr/bin/env python3
"""Placed density of the core and of each unit region of a layout of biskra_cpe."""

import argparse
import csv
import fnmatch
import os
import re
import sys

from check_floorplan import MACROS, CheckError, cell_sizes, parse_def, read_regions

# added by the finish stage, so they stay out of the cell area
PHYSICAL = ("FILLER", "DECAP")
COLUMNS = [("region", "region", 14, "s"), ("hold", "hold", 6, "s"), ("free_um2", "free um2", 11, ".1f"),
           ("cell_um2", "cells um2", 12, ".1f"), ("density_pct", "density %", 12, ".1f"),
           ("fill_um2", "fill um2", 11, ".1f"), ("unit_um2", "unit um2", 11, ".1f"),
           ("unit_inside_pct", "unit inside %", 15, ".1f")]


def read_rows(path):
    """Every ROW of the DEF as a box in um."""
    with open(path) as handle:
        text = handle.read()
    scale = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not scale:
        raise CheckError(f"{path}: no UNITS")
    scale = float(scale.group(1))
    rows = []
    for line in re.findall(r"^ROW .*$", text, re.M):
        found = re.match(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)\s*;", line)
        if not found:
            raise CheckError(f"{path}: cannot read {line}")
        site, x, y, count_x, count_y, step_x, _ = found.groups()
        if count_y != "1":
            raise CheckError(f"{path}: {line} is more than one row high")
        rows.append((site, int(x) / scale, int(y) / scale, int(count_x), int(step_x) / scale))
    if not rows:
        raise CheckError(f"{path}: no ROW")
    return rows


def site_sizes(platform_dir, names):
    sizes = {}
    folder = os.path.join(platform_dir, "lef")
    for name in sorted(os.listdir(folder)):
        with open(os.path.join(folder, name)) as handle:
            text = handle.read()
        for match in re.finditer(r"^SITE (\S+)(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
            if match.group(1) in names and size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    missing = names - set(sizes)
    if missing:
        raise CheckError(f"no LEF size for the sites {sorted(missing)}")
    return sizes


# Rows are placed site after site, so a step wider than the site would leave
# gaps that this area counts as free.
def row_boxes(rows, platform_dir):
    sizes = site_sizes(platform_dir, {site for site, _, _, _, _ in rows})
    boxes = []
    for site, x, y, count, step in rows:
        width, height = sizes[site]
        if count > 1 and abs(step - width) > 1e-6:
            raise CheckError(f"row at ({x:.3f}, {y:.3f}) steps {step} um over sites {width} um wide")
        boxes.append((x, y, x + (count - 1) * step + width, y + height))
    return boxes


def covered_area(rect, boxes):
    """Area of the rectangle that the union of the boxes covers."""
    x0, y0, x1, y1 = rect
    clipped = [(max(x0, bx0), max(y0, by0), min(x1, bx1), min(y1, by1)) for bx0, by0, bx1, by1 in boxes]
    clipped = [box for box in clipped if box[0] < box[2] and box[1] < box[3]]
    edges = sorted({x for box in clipped for x in (box[0], box[2])})
    area = 0.0
    for left, right in zip(edges, edges[1:]):
        spans = sorted((by0, by1) for bx0, by0, bx1, by1 in clipped if bx0 <= left and bx1 >= right)
        covered = 0.0
        top = None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def inside(boxes, x, y):
    return any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in boxes)


def placed_cells(design, platform_dir, regions):
    """Centre, area, unit and kind of every placed standard cell."""
    matchers = [(name, [re.compile(fnmatch.translate(pattern)) for pattern in patterns])
                for name, _, patterns, _ in regions]
    masters = {master for master, _ in design["components"].values() if master not in MACROS}
    sizes = cell_sizes(platform_dir, masters)
    cells = []
    unplaced = []
    for instance, (master, location) in design["components"].items():
        if master in MACROS:
            continue
        if location is None:
            unplaced.append(instance)
            continue
        x, y, orient = location
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        physical = master.startswith(PHYSICAL)

        # first matching row takes the cell, on the name without the DEF's escapes
        plain = re.sub(r"\\(.)", r"\1", instance)
        unit = None
        if not physical:
            unit = next((name for name, patterns in matchers if any(pattern.match(plain) for pattern in patterns)),
                        None)
        cells.append((x + width / 2, y + height / 2, width * height, unit, physical))
    if unplaced:
        raise CheckError(f"{len(unplaced)} standard cells unplaced, first {unplaced[0]}")
    return cells


def density_table(def_path, regions_path, platform_dir):
    design = parse_def(def_path)
    rows = row_boxes(read_rows(def_path), platform_dir)
    regions = read_regions(regions_path)
    cells = placed_cells(design, platform_dir, regions)
    core = (min(box[0] for box in rows), min(box[1] for box in rows),
            max(box[2] for box in rows), max(box[3] for box in rows))

    stray = [cell for cell in cells if not inside([core], cell[0], cell[1])]
    if stray:
        raise CheckError(f"{len(stray)} standard cells with their centre outside the core, "
                         f"first at ({stray[0][0]:.3f}, {stray[0][1]:.3f})")
    logic = [cell for cell in cells if not cell[4]]
    free = sum((x1 - x0) * (y1 - y0) for x0, y0, x1, y1 in rows)
    used = sum(cell[2] for cell in logic)
    table = [{"region": "core", "hold": None, "free_um2": free, "cell_um2": used, "density_pct": 100 * used / free,
              "fill_um2": sum(cell[2] for cell in cells if cell[4]), "unit_um2": None, "unit_inside_pct": None}]

    for name, hold, _, boxes in regions:
        free = sum(covered_area(row, boxes) for row in rows)
        if free <= 0:
            raise CheckError(f"region {name} holds no free rows")
        used = sum(area for x, y, area, _, _ in logic if inside(boxes, x, y))
        unit = [(x, y, area) for x, y, area, owner, _ in logic if owner == name]
        unit_area = sum(area for _, _, area in unit)
        unit_inside = sum(area for x, y, area in unit if inside(boxes, x, y))
        table.append({"region": name, "hold": hold, "free_um2": free, "cell_um2": used,
                      "density_pct": 100 * used / free, "fill_um2": None, "unit_um2": unit_area,
                      "unit_inside_pct": 100 * unit_inside / unit_area if unit_area else None})
    return table


def shown(value, style):
    if value is None:
        return ""
    return value if style == "s" else format(value, style)


def text_line(fields):
    return "".join(field.ljust(width) if style == "s" else field.rjust(width)
                   for field, (_, _, width, style) in zip(fields, COLUMNS)).rstrip()


def main():
    parser = argparse.ArgumentParser(description="Placed density of the core and of each unit region.")
    parser.add_argument("def_path", help="DEF of any stage from place to finish")
    parser.add_argument("--regions", help="region table, default regions.tcl beside the DEF")
    parser.add_argument("--stage", help="label of the stage for the heading")
    parser.add_argument("--csv", help="also write the rows to this CSV file")
    parser.add_argument("--max-density", type=float,
                        help="largest density of the core and of each region, as a fraction (0.70)")
    parser.add_argument("--platform", default=os.environ.get(
        "PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")))
    args = parser.parse_args()

    if args.max_density is not None and not 0 < args.max_density <= 1:
        print(f"region_density: FAIL --max-density {args.max_density} is no fraction between 0 and 1")
        return 1
    regions_path = args.regions or os.path.join(os.path.dirname(os.path.abspath(args.def_path)), "regions.tcl")
    try:
        table = density_table(args.def_path, regions_path, args.platform)
    except (CheckError, OSError) as error:
        print(f"region_density: FAIL {error}")
        return 1

    print(f"Placed density of {args.def_path}" + (f", stage {args.stage}" if args.stage else ""))
    print(text_line([title for _, title, _, _ in COLUMNS]))
    for values in table:
        print(text_line([shown(values[key], style) or "-" for key, _, _, style in COLUMNS]))

    if args.csv:
        with open(args.csv, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["stage"] + [key for key, _, _, _ in COLUMNS])
            for values in table:
                writer.writerow([args.stage or ""] + [shown(values[key], style) for key, _, _, style in COLUMNS])

    if args.max_density is None:
        return 0
    limit = 100 * args.max_density
    over = [values for values in table if values["density_pct"] > limit]
    if over:
        print(f"region_density: FAIL density over {limit:g} % in "
              + ", ".join(f"{values['region']} ({values['density_pct']:.1f} %)" for values in over))
        return 1
    print(f"region_density: PASS density at most {limit:g} % in the core and every region")
    return 0


if __name__ == "__main__":
    sys.exit(main())
