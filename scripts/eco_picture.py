#!/usr/bin/env python3
"""Picture of an ECO layout: the cells in grey, the macros outlined, the used
spare cells in red and the wires of the nets routed again in blue."""

import argparse
import os
import re
import subprocess
import sys
import tempfile

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import unit_picture  # noqa: E402

CELL = (205, 205, 205)
MACRO = (90, 90, 90)
WIRE = (20, 70, 220)
SPARE = (220, 20, 20)
BACKGROUND = (255, 255, 255)


def read_marks(path):
    lists = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"set (eco_instances|eco_nets) \{(.*)\}\s*$", line)
            if match:
                lists[match.group(1)] = [a or b for a, b in re.findall(r"\{([^}]*)\}|(\S+)", match.group(2))]
    if "eco_instances" not in lists or "eco_nets" not in lists:
        raise SystemExit(f"eco_picture: {path} names no instances or nets")
    return lists["eco_instances"], lists["eco_nets"]


def net_segments(def_path, names, scale):
    wanted = {name.replace("\\", "") for name in names}
    segments = []
    found = set()
    with open(def_path) as handle:
        text = handle.read()
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not section:
        raise SystemExit(f"eco_picture: {def_path} has no NETS section")
    for entry in section.group(1).split(";"):
        fields = entry.split()
        if len(fields) < 2 or fields[0] != "-":
            continue
        name = fields[1].replace("\\", "")
        if name not in wanted:
            continue
        found.add(name)
        for route in re.split(r"\+ ROUTED|\bNEW\b", entry)[1:]:
            points = []
            last = None
            for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", route):
                px = float(x) / scale if x != "*" else last[0]
                py = float(y) / scale if y != "*" else last[1]
                last = (px, py)
                points.append(last)
            segments.extend(zip(points, points[1:]))
    missing = wanted - found
    if missing:
        raise SystemExit(f"eco_picture: no wires in the DEF for {', '.join(sorted(missing))}")
    return segments


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_path")
    parser.add_argument("--marks", required=True)
    parser.add_argument("--nets", help="report of the changed nets; its new and rerouted nets are drawn")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--width", type=int, default=1000)
    args = parser.parse_args()

    sizes = unit_picture.read_sizes([os.path.join(unit_picture.PLATFORM_DIR, path)
                                     for path in unit_picture.CELL_LEFS + unit_picture.MACRO_LEFS])
    die, components = unit_picture.read_def(args.def_path)
    with open(args.def_path) as handle:
        units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", handle.read(4096), re.M).group(1))
    instances, nets = read_marks(args.marks)
    if args.nets:
        with open(args.nets) as handle:
            nets = [line.split()[0] for line in handle
                    if not line.startswith("#") and line.split()[1] != "removed"]

    margin = unit_picture.MARGIN
    scale = (args.width - 2 * margin) / (die[2] - die[0])
    height = int(round((die[3] - die[1]) * scale)) + 2 * margin
    image = numpy.full((height, args.width, 3), BACKGROUND, dtype=numpy.uint8)

    def box(x, y, w, h, colour, grow=0):
        left = int(round((x - die[0]) * scale)) + margin - grow
        right = max(left + 1, int(round((x + w - die[0]) * scale)) + margin + grow)
        top = int(round((die[3] - y - h) * scale)) + margin - grow
        bottom = max(top + 1, int(round((die[3] - y) * scale)) + margin + grow)
        return left, top, right, bottom

    marked = []
    for name, master, x, y, orient in components:
        width, depth = sizes.get(master, (0.0, 0.0))
        if orient in ("E", "W", "FE", "FW"):
            width, depth = depth, width
        if master in unit_picture.MACRO_MASTERS:
            left, top, right, bottom = box(x, y, width, depth, MACRO)
            unit_picture.outline(image, left, top, right, bottom, MACRO, 2)
            continue
        left, top, right, bottom = box(x, y, width, depth, CELL)
        image[top:bottom, left:right] = CELL
        if name.replace("\\", "") in instances:
            marked.append((x, y, width, depth))
    if len(marked) != len(instances):
        raise SystemExit(f"eco_picture: {len(instances) - len(marked)} marked instances are not in the DEF")

    for (x0, y0), (x1, y1) in net_segments(args.def_path, nets, units):
        steps = int(max(abs(x1 - x0), abs(y1 - y0)) * scale) + 1
        for t in numpy.linspace(0.0, 1.0, steps + 1):
            px = int(round((x0 + t * (x1 - x0) - die[0]) * scale)) + margin
            py = int(round((die[3] - (y0 + t * (y1 - y0))) * scale)) + margin
            image[max(py - 1, 0):py + 1, max(px - 1, 0):px + 1] = WIRE

    for x, y, width, depth in marked:
        left, top, right, bottom = box(x, y, width, depth, SPARE, grow=3)
        image[top:bottom, left:right] = SPARE

    with tempfile.TemporaryDirectory() as work:
        raw = os.path.join(work, "eco.ppm")
        unit_picture.write_ppm(raw, image)
        subprocess.run(["convert", raw, "-colors", "16", "PNG8:" + args.output], check=True)
    print(f"eco_picture: {len(marked)} spare cells and {len(nets)} nets marked in {args.output}")


if __name__ == "__main__":
    main()
