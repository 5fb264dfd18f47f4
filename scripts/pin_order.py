#!/usr/bin/env python3
"""Writes the pin order of biskra_cpe from a layout DEF, edge by edge from west to east."""

import argparse
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", nargs="?", default=os.path.join(ROOT, "build/layout/floorplan.def"))
    parser.add_argument("-o", "--output", default=os.path.join(ROOT, "doc/pin_order.csv"))
    args = parser.parse_args()

    with open(args.def_file) as handle:
        text = handle.read()
    scale = float(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    die = [int(value) / scale for value in
           re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M).groups()]
    body = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)

    pins = []
    for entry in re.split(r";\s*\n", body):
        entry = entry.strip()
        if not entry.startswith("-") or re.search(r"\+ USE (POWER|GROUND)", entry):
            continue
        name = entry.split()[1]
        direction = re.search(r"\+ DIRECTION (\w+)", entry).group(1).lower()
        layer = re.search(r"\+ LAYER (\S+)", entry).group(1)
        x, y = (int(value) / scale for value in re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry).groups())
        edge = "south" if abs(y - die[1]) < 1.0 else "north" if abs(y - die[3]) < 1.0 else \
            "west" if abs(x - die[0]) < 1.0 else "east"
        pins.append((edge, x, y, name, direction, layer))
    if not pins:
        sys.exit(f"no signal pins in {args.def_file}")

    order = {"south": 0, "north": 1, "west": 2, "east": 3}
    pins.sort(key=lambda pin: (order[pin[0]], pin[1] if pin[0] in ("south", "north") else pin[2]))
    with open(args.output, "w") as out:
        out.write("# Pin order of biskra_cpe, written by scripts/pin_order.py from the floorplan DEF; do not edit\n")
        out.write("edge,position,port,direction,layer,x_um,y_um\n")
        position = {}
        for edge, x, y, name, direction, layer in pins:
            position[edge] = position.get(edge, 0) + 1
            out.write(f"{edge},{position[edge]},{name},{direction},{layer},{x:.3f},{y:.3f}\n")
    print(f"{len(pins)} pins written to {args.output}")


if __name__ == "__main__":
    main()
