#!/usr/bin/env python3
"""Write the LEF abstract of biskra_cpe from the final DEF."""

import argparse
import csv
import re
import sys

TOP = "biskra_cpe"
BLOCKED_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SUPPLY_LAYER = "M9"


def fail(message):
    sys.exit(f"write_lef: {message}")


def read_def(path):
    """Die, signal pins and the supply wires on the supply layer, in DEF units."""
    units = die = None
    pins = {}
    straps = {"VDD": [], "VSS": []}
    section = None
    pin = net = None
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if section is None:
                if text.startswith("UNITS DISTANCE MICRONS"):
                    units = int(text.split()[3])
                elif text.startswith("DIEAREA"):
                    die = [int(value) for value in re.findall(r"-?\d+", text)]
                elif text.startswith("PINS "):
                    section = "pins"
                elif text.startswith("SPECIALNETS "):
                    section = "special"
                continue
            if section == "pins":
                if text.startswith("END PINS"):
                    section = None
                    continue
                match = re.match(r"- (\S+) \+ NET (\S+)", text)
                if match:
                    pin = {"name": match.group(1), "shapes": [], "special": "+ SPECIAL" in text}
                    pins[pin["name"]] = pin
                for key, pattern in (("direction", r"\+ DIRECTION (\w+)"), ("use", r"\+ USE (\w+)")):
                    found = re.search(pattern, text)
                    if found:
                        pin[key] = found.group(1)
                found = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
                if found:
                    pin["shapes"].append((found.group(1), *[int(value) for value in found.groups()[1:]]))
                found = re.search(r"\+ (FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", text)
                if found:
                    pin["origin"] = (int(found.group(2)), int(found.group(3)))
                    pin["orient"] = found.group(4)
            elif section == "special":
                if text.startswith("END SPECIALNETS"):
                    break
                match = re.match(r"- (\S+)", text)
                if match:
                    net = match.group(1)
                    continue
                found = re.match(r"(?:\+ ROUTED|NEW) (\S+) (\d+) .*?\( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", text)
                if found and found.group(1) == SUPPLY_LAYER and net in straps:
                    width = int(found.group(2))
                    x0, y0 = int(found.group(3)), int(found.group(4))
                    x1 = x0 if found.group(5) == "*" else int(found.group(5))
                    y1 = y0 if found.group(6) == "*" else int(found.group(6))
                    if x0 != x1:
                        fail(f"{net} has a wire on {SUPPLY_LAYER} that is not vertical")
                    straps[net].append((x0 - width // 2, min(y0, y1), x0 + width // 2, max(y0, y1)))
    if units is None or die is None or len(die) != 4:
        fail(f"no units or die area in {path}")
    if not pins:
        fail(f"no pins in {path}")
    for net, wires in straps.items():
        if not wires:
            fail(f"no {net} wires on {SUPPLY_LAYER} in {path}")
    return units, die, pins, straps


def read_pin_order(path):
    order = []
    with open(path) as handle:
        rows = csv.DictReader(line for line in handle if not line.startswith("#"))
        for row in rows:
            order.append(row)
    return order


def read_bumps(path):
    """Bump centres (um) and the landing square's side from the floorplan's IR source file."""
    landing = None
    bumps = []
    with open(path) as handle:
        for line in handle:
            found = re.search(r"([0-9.]+) um landing squares on (\S+)", line)
            if found:
                landing = float(found.group(1))
                if found.group(2) != SUPPLY_LAYER:
                    fail(f"landing squares on {found.group(2)}, not {SUPPLY_LAYER}")
            found = re.search(r"(VDD|VSS) bump at ([0-9.]+) ([0-9.]+)", line)
            if found:
                bumps.append((found.group(1), float(found.group(2)), float(found.group(3))))
    if landing is None or not bumps:
        fail(f"no bumps or landing size in {path}")
    return landing, bumps


def layer_pitches(path):
    pitches = {}
    layer = None
    with open(path) as handle:
        for line in handle:
            found = re.match(r"\s*LAYER (\S+)\s*$", line)
            if found:
                layer = found.group(1)
                continue
            found = re.match(r"\s*PITCH ([0-9.]+)", line)
            if found and layer and layer not in pitches:
                pitches[layer] = float(found.group(1))
    return pitches


def micron(value, units):
    return f"{value / units:.3f}"


def rect(box, units):
    return "RECT " + " ".join(micron(value, units) for value in box) + " ;"


def subtract(span, holes):
    """Pieces of the interval span left after removing the holes."""
    pieces = []
    start, end = span
    for low, high in sorted(holes):
        if low > start:
            pieces.append((start, min(low, end)))
        start = max(start, high)
    if start < end:
        pieces.append((start, end))
    return [piece for piece in pieces if piece[1] > piece[0]]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--pin-order", required=True)
    parser.add_argument("--bumps", required=True, help="IR source file of the floorplan, with the bump centres")
    parser.add_argument("--tech-lef", required=True, help="for the pitch of each pin layer")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    units, die, pins, straps = read_def(args.def_file)
    x_low, y_low, x_high, y_high = die
    if (x_low, y_low) != (0, 0):
        fail("the die does not start at the origin")
    order = read_pin_order(args.pin_order)
    pitches = layer_pitches(args.tech_lef)

    # signal pins in the order of the edges
    signal = {name: pin for name, pin in pins.items() if not pin["special"]}
    listed = [row["port"] for row in order]
    if sorted(listed) != sorted(signal):
        missing = sorted(set(signal) - set(listed))
        extra = sorted(set(listed) - set(signal))
        fail(f"pin order and DEF differ: not listed {missing[:5]}, not in the DEF {extra[:5]}")
    ordered = [row for row in order if row["edge"] == "south"] + [row for row in order if row["edge"] == "north"]
    if len(ordered) != len(order):
        fail("pins listed on an edge other than south or north")
    shapes = {}
    for row in ordered:
        pin = signal[row["port"]]
        if pin.get("orient") != "N" or len(pin["shapes"]) != 1:
            fail(f"{row['port']} is not one shape placed N")
        layer, *box = pin["shapes"][0]
        ox, oy = pin["origin"]
        box = (ox + box[0], oy + box[1], ox + box[2], oy + box[3])
        if layer != row["layer"]:
            fail(f"{row['port']} is on {layer}, the pin order says {row['layer']}")
        centre_x = (box[0] + box[2]) / 2 / units
        if abs(centre_x - float(row["x_um"])) > 0.0015:
            fail(f"{row['port']} lies at x {centre_x:.3f} um, the pin order says {row['x_um']}")
        on_edge = box[1] == y_low if row["edge"] == "south" else box[3] == y_high
        if not on_edge:
            fail(f"{row['port']} does not touch the {row['edge']} edge")
        shapes[row["port"]] = (layer, box)

    lines = [
        f"# LEF abstract of {TOP}, written by scripts/write_lef.py (make views) from the final DEF",
        "VERSION 5.8 ;",
        'BUSBITCHARS "[]" ;',
        'DIVIDERCHAR "/" ;',
        "",
        f"MACRO {TOP}",
        "  CLASS BLOCK ;",
        "  ORIGIN 0 0 ;",
        f"  FOREIGN {TOP} 0 0 ;",
        f"  SIZE {micron(x_high, units)} BY {micron(y_high, units)} ;",
    ]
    for row in ordered:
        name = row["port"]
        pin = signal[name]
        layer, box = shapes[name]
        lines += [
            f"  PIN {name}",
            f"    DIRECTION {pin.get('direction', 'INPUT')} ;",
            f"    USE {pin.get('use', 'SIGNAL')} ;",
            "    PORT",
            f"      LAYER {layer} ;",
            f"        {rect(box, units)}",
            "    END",
            f"  END {name}",
        ]

    # supply pins: the bump net's straps under each landing square, as pdn.tcl picks them
    landing, bumps = read_bumps(args.bumps)
    half = round(landing / 2 * units)
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        lines += [f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {use} ;"]
        count = 0
        for bump_net, bump_x, bump_y in sorted(bumps, key=lambda bump: (bump[2], bump[1])):
            if bump_net != net:
                continue
            centre_x, centre_y = round(bump_x * units), round(bump_y * units)
            pieces = []
            for x0, y0, x1, y1 in sorted(straps[net]):
                if abs((x0 + x1) / 2 - centre_x) > half:
                    continue
                box = (max(x0, centre_x - half), max(y0, centre_y - half),
                       min(x1, centre_x + half), min(y1, centre_y + half))
                if box[0] < box[2] and box[1] < box[3]:
                    pieces.append(box)
            if not pieces:
                fail(f"no {net} strap under the bump at {bump_x} {bump_y}")
            lines += ["    PORT", f"      LAYER {SUPPLY_LAYER} ;"]
            lines += [f"        {rect(box, units)}" for box in pieces]
            lines.append("    END")
            count += 1
        if count == 0:
            fail(f"no {net} bumps")
        lines.append(f"  END {net}")

    # Obstructions cover the die on M1 to M7, since the router also uses the
    # margin outside the core. On a pin layer each pin gets a notch of one
    # pitch around it, so that the top's wire can reach it.
    lines.append("  OBS")
    for layer in BLOCKED_LAYERS:
        lines.append(f"    LAYER {layer} ;")
        on_layer = [box for name, (pin_layer, box) in shapes.items() if pin_layer == layer]
        if not on_layer:
            lines.append(f"      {rect((x_low, y_low, x_high, y_high), units)}")
            continue
        if layer not in pitches:
            fail(f"no pitch for {layer} in {args.tech_lef}")
        keep = round(pitches[layer] * units)
        south = [box for box in on_layer if box[1] == y_low]
        north = [box for box in on_layer if box[3] == y_high]
        south_top = max([box[3] for box in south], default=y_low - keep) + keep
        north_bottom = min([box[1] for box in north], default=y_high + keep) - keep
        boxes = [(x_low, south_top, x_high, north_bottom)]
        for low, high in subtract((x_low, x_high), [(box[0] - keep, box[2] + keep) for box in south]):
            boxes.append((low, y_low, high, south_top))
        for low, high in subtract((x_low, x_high), [(box[0] - keep, box[2] + keep) for box in north]):
            boxes.append((low, north_bottom, high, y_high))
        for box in boxes:
            lines.append(f"      {rect(box, units)}")
    lines += ["  END", f"END {TOP}", "", "END LIBRARY", ""]

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))
    print(f"write_lef: {len(ordered)} signal pins, "
          f"{sum(1 for bump in bumps if bump[0] == 'VDD')} VDD and {sum(1 for bump in bumps if bump[0] == 'VSS')} VSS "
          f"landing squares on {SUPPLY_LAYER}, obstructions on {BLOCKED_LAYERS[0]} to {BLOCKED_LAYERS[-1]}")


if __name__ == "__main__":
    main()
