#!/usr/bin/env python3
"""IR map of both rails of biskra_cpe from a sign-off run, and the worst 5 um region of each."""

import argparse
import csv
import os
import struct
import sys
import zlib

import numpy

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

RAILS = ("VDD", "VSS")
SUPPLY_V = 0.70
# 3 % of the supply at 1.25 times the virus power, that is 2.4 % of 0.7 V at
# the virus power of the sign-off run, since a static drop is linear in current.
LIMIT_MV = 16.8
TILE_UM = 5.0
PIXELS_PER_UM = 2


class MapError(Exception):
    pass


# Die outline

def read_die(path):
    with open(path) as handle:
        scale = None
        for line in handle:
            fields = line.split()
            if fields[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                scale = float(fields[3])
            elif fields[:1] == ["DIEAREA"]:
                if scale is None or len(fields) < 10:
                    raise MapError(f"{path}: DIEAREA before UNITS or not a rectangle")
                x0, y0, x1, y1 = (float(fields[index]) / scale for index in (2, 3, 6, 7))
                return x0, y0, x1, y1
            elif fields[:1] == ["COMPONENTS"]:
                break
    raise MapError(f"{path}: no DIEAREA")


# Node voltages

def read_drops(path, rail):
    """Drop in mV at each instance pin of one rail's voltage file, with its place in um."""
    with open(path, newline="") as handle:
        rows = csv.DictReader(handle)
        columns = rows.fieldnames or []
        for needed in ("X location", "Y location", "Voltage"):
            if needed not in columns:
                raise MapError(f"{path}: no column {needed!r} (columns {', '.join(columns)})")
        points = []
        for number, row in enumerate(rows, 2):
            try:
                points.append((float(row["X location"]), float(row["Y location"]), float(row["Voltage"])))
            except (TypeError, ValueError):
                raise MapError(f"{path}:{number}: unreadable row {row}")
    if not points:
        raise MapError(f"{path}: no nodes")
    data = numpy.array(points)
    if not numpy.all(numpy.isfinite(data)):
        raise MapError(f"{path}: a place or voltage that is not a number")
    drop = (SUPPLY_V - data[:, 2]) if rail == "VDD" else data[:, 2]
    return data[:, 0], data[:, 1], drop * 1000.0


def worst_per_cell(x, y, drop, die, size):
    """Worst drop in each square of the given size over the die, NaN where a square has no node."""
    x0, y0, x1, y1 = die
    columns = int(numpy.ceil((x1 - x0) / size - 1e-9))
    rows = int(numpy.ceil((y1 - y0) / size - 1e-9))
    column = numpy.clip(((x - x0) / size).astype(int), 0, columns - 1)
    row = numpy.clip(((y - y0) / size).astype(int), 0, rows - 1)
    worst = numpy.full(rows * columns, -numpy.inf)
    numpy.maximum.at(worst, row * columns + column, drop)
    worst[numpy.isinf(worst)] = numpy.nan
    return worst.reshape(rows, columns)


# Picture

GLYPHS = {
    "0": ["01110", "10001", "10011", "10101", "11001", "10001", "01110"],
    "1": ["00100", "01100", "00100", "00100", "00100", "00100", "01110"],
    "2": ["01110", "10001", "00001", "00110", "01000", "10000", "11111"],
    "3": ["11110", "00001", "00001", "01110", "00001", "00001", "11110"],
    "4": ["00010", "00110", "01010", "10010", "11111", "00010", "00010"],
    "5": ["11111", "10000", "11110", "00001", "00001", "10001", "01110"],
    "6": ["00110", "01000", "10000", "11110", "10001", "10001", "01110"],
    "7": ["11111", "00001", "00010", "00100", "01000", "01000", "01000"],
    "8": ["01110", "10001", "10001", "01110", "10001", "10001", "01110"],
    "9": ["01110", "10001", "10001", "01111", "00001", "00010", "01100"],
    ".": ["00000", "00000", "00000", "00000", "00000", "01100", "01100"],
    "-": ["00000", "00000", "00000", "01110", "00000", "00000", "00000"],
    " ": ["00000"] * 7,
    "V": ["10001", "10001", "10001", "10001", "10001", "01010", "00100"],
    "D": ["11110", "10001", "10001", "10001", "10001", "10001", "11110"],
    "S": ["01111", "10000", "10000", "01110", "00001", "00001", "11110"],
    "m": ["00000", "00000", "11010", "10101", "10101", "10001", "10001"],
    "a": ["00000", "00000", "01110", "00001", "01111", "10001", "01111"],
    "x": ["00000", "00000", "10001", "01010", "00100", "01010", "10001"],
    "l": ["01100", "00100", "00100", "00100", "00100", "00100", "01110"],
    "i": ["00100", "00000", "01100", "00100", "00100", "00100", "01110"],
    "t": ["01000", "01000", "11100", "01000", "01000", "01001", "00110"],
}

WHITE, BLACK, GREY, EMPTY = 0, 1, 2, 3
FIRST_COLOUR = 4
COLOURS = 240


def palette():
    entries = [(255, 255, 255), (0, 0, 0), (150, 150, 150), (225, 225, 225)]
    # blue through cyan, green and yellow to red
    stops = numpy.array([[0, 40, 140], [0, 160, 220], [40, 190, 80], [250, 220, 0], [220, 30, 20]], float)
    for index in range(COLOURS):
        position = index / (COLOURS - 1) * (len(stops) - 1)
        low = min(int(position), len(stops) - 2)
        blend = stops[low] + (stops[low + 1] - stops[low]) * (position - low)
        entries.append(tuple(int(round(value)) for value in blend))
    return entries


def colour_index(drop_mv, full_scale_mv):
    level = numpy.clip(numpy.nan_to_num(drop_mv / full_scale_mv), 0.0, 1.0)
    index = FIRST_COLOUR + numpy.round(level * (COLOURS - 1)).astype(int)
    return numpy.where(numpy.isnan(drop_mv), EMPTY, index)


def draw_text(canvas, x, y, text, scale=2, colour=BLACK):
    for character in text:
        glyph = GLYPHS.get(character)
        if glyph is None:
            raise MapError(f"no glyph for {character!r}")
        for row, bits in enumerate(glyph):
            for column, bit in enumerate(bits):
                if bit == "1":
                    top, left = y + row * scale, x + column * scale
                    canvas[top:top + scale, left:left + scale] = colour
        x += 6 * scale
    return x


def text_width(text, scale=2):
    return len(text) * 6 * scale


def draw_box(canvas, left, top, right, bottom, colour, width=1):
    canvas[top:top + width, left:right + 1] = colour
    canvas[bottom - width + 1:bottom + 1, left:right + 1] = colour
    canvas[top:bottom + 1, left:left + width] = colour
    canvas[top:bottom + 1, right - width + 1:right + 1] = colour


def write_png(path, canvas, colours, notes):
    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body) & 0xFFFFFFFF)

    height, width = canvas.shape
    rows = numpy.zeros((height, width + 1), numpy.uint8)
    rows[:, 1:] = canvas
    header = struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)
    body = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
    body += chunk(b"PLTE", b"".join(bytes(entry) for entry in colours))
    for key, value in notes.items():
        body += chunk(b"tEXt", key.encode("latin-1") + b"\0" + value.encode("latin-1"))
    body += chunk(b"IDAT", zlib.compress(rows.tobytes(), 9))
    body += chunk(b"IEND", b"")
    with open(path, "wb") as handle:
        handle.write(body)


def draw_map(path, die, maps, worst_tiles, full_scale_mv, notes):
    x0, y0, x1, y1 = die
    panel_width = int(round((x1 - x0) * PIXELS_PER_UM))
    panel_height = int(round((y1 - y0) * PIXELS_PER_UM))
    margin, title_height, gap = 20, 40, 40
    bar_height, bar_text = 16, 40
    width = 2 * panel_width + gap + 2 * margin
    height = margin + title_height + panel_height + 30 + bar_height + bar_text
    canvas = numpy.full((height, width), WHITE, numpy.uint8)

    for number, rail in enumerate(RAILS):
        left = margin + number * (panel_width + gap)
        top = margin + title_height
        fine = maps[rail]
        # 1 um squares, with the map's row 0 at the south edge of the die
        pixels = colour_index(fine, full_scale_mv)[::-1]
        pixels = numpy.kron(pixels, numpy.ones((PIXELS_PER_UM, PIXELS_PER_UM), int))
        pixels = pixels[-panel_height:, :panel_width]
        canvas[top + panel_height - pixels.shape[0]:top + panel_height, left:left + pixels.shape[1]] = pixels
        draw_box(canvas, left - 1, top - 1, left + panel_width, top + panel_height, BLACK, 1)

        drop, column, row = worst_tiles[rail]
        tile = int(TILE_UM * PIXELS_PER_UM)
        tile_left = left + column * tile
        tile_bottom = top + panel_height - row * tile
        draw_box(canvas, tile_left, max(top, tile_bottom - tile), min(left + panel_width - 1, tile_left + tile),
                 tile_bottom - 1, BLACK, 2)
        draw_text(canvas, left, margin + 8, f"{rail}   max {drop:.1f} mV")

    # colour scale
    bar_left, bar_right = margin, width - margin
    bar_top = margin + title_height + panel_height + 30
    steps = numpy.linspace(0.0, full_scale_mv, bar_right - bar_left)
    canvas[bar_top:bar_top + bar_height, bar_left:bar_right] = colour_index(steps, full_scale_mv)[None, :]
    draw_box(canvas, bar_left - 1, bar_top - 1, bar_right, bar_top + bar_height, BLACK, 1)
    ticks = [value for value in numpy.arange(0.0, full_scale_mv + 1e-9, 2.0)]
    for value in ticks:
        x = bar_left + int(round(value / full_scale_mv * (bar_right - bar_left - 1)))
        canvas[bar_top + bar_height:bar_top + bar_height + 5, x] = BLACK
        label = f"{value:g}"
        left = min(max(bar_left, x - text_width(label) // 2), bar_right - text_width(label))
        draw_text(canvas, left, bar_top + bar_height + 8, label)
    limit_x = bar_left + int(round(LIMIT_MV / full_scale_mv * (bar_right - bar_left - 1)))
    if limit_x < bar_right:
        canvas[bar_top - 6:bar_top + bar_height + 6, limit_x - 1:limit_x + 2] = BLACK
    label = f"mV   limit {LIMIT_MV:g}"
    draw_text(canvas, bar_right - text_width(label), bar_top + bar_height + 24, label)

    write_png(path, canvas, palette(), notes)


# Check

def main():
    parser = argparse.ArgumentParser(description="IR map of both rails and the worst 5 um region of each.")
    parser.add_argument("--run", default=os.path.join(ROOT, "build/signoff/biskra_cpe"),
                        help="sign-off run folder holding ir/VDD.voltage.csv and ir/VSS.voltage.csv")
    parser.add_argument("--def", dest="def_path", default=os.path.join(ROOT, "build/layout/finish.def"),
                        help="DEF that gives the die outline")
    parser.add_argument("--png", default=os.path.join(ROOT, "doc/ir_map.png"))
    args = parser.parse_args()

    try:
        die = read_die(args.def_path)
        drops = {rail: read_drops(os.path.join(args.run, "ir", f"{rail}.voltage.csv"), rail) for rail in RAILS}
    except (OSError, MapError) as error:
        print(f"ir_map: FAIL cannot read the input: {error}")
        return 2

    x0, y0, x1, y1 = die
    print(f"ir_map: run {args.run}, die {x1 - x0:.2f} x {y1 - y0:.2f} um, "
          f"limit {LIMIT_MV:g} mV per rail over {TILE_UM:g} um regions")
    maps, worst_tiles, misses = {}, {}, []
    for rail in RAILS:
        x, y, drop = drops[rail]
        outside = numpy.count_nonzero((x < x0 - 1e-3) | (x > x1 + 1e-3) | (y < y0 - 1e-3) | (y > y1 + 1e-3))
        if outside:
            print(f"ir_map: FAIL {rail}: {outside} nodes lie outside the die, so the DEF is not this run's")
            return 2
        tiles = worst_per_cell(x, y, drop, die, TILE_UM)
        row, column = numpy.unravel_index(numpy.nanargmax(tiles), tiles.shape)
        worst = float(tiles[row, column])
        over = int(numpy.count_nonzero(tiles > LIMIT_MV))
        worst_tiles[rail] = (worst, column, row)
        maps[rail] = worst_per_cell(x, y, drop, die, 1.0)
        print(f"ir_map: {rail}: {len(drop)} nodes, {numpy.count_nonzero(~numpy.isnan(tiles))} of {tiles.size} "
              f"regions hold nodes, worst region {worst:.2f} mV ({100 * worst / 1000 / SUPPLY_V:.2f} %) at "
              f"x {x0 + column * TILE_UM:.0f} to {min(x1, x0 + (column + 1) * TILE_UM):.0f} um, "
              f"y {y0 + row * TILE_UM:.0f} to {min(y1, y0 + (row + 1) * TILE_UM):.0f} um, "
              f"regions over the limit: {over}")
        if over:
            misses.append(f"{rail} regions over {LIMIT_MV:g} mV: {over}")

    full_scale = max(LIMIT_MV, max(value[0] for value in worst_tiles.values()))
    full_scale = float(numpy.ceil(full_scale / 2.0) * 2.0)
    notes = {"Title": "IR drop of biskra_cpe, VDD and VSS",
             "Software": "scripts/ir_map.py",
             "Source": os.path.relpath(os.path.abspath(args.run), ROOT)}
    try:
        draw_map(args.png, die, maps, worst_tiles, full_scale, notes)
    except (OSError, MapError) as error:
        print(f"ir_map: FAIL cannot write the map: {error}")
        return 2
    print(f"ir_map: map {args.png}, {os.path.getsize(args.png)} bytes")

    if misses:
        print(f"ir_map: FAIL {', '.join(misses)}")
        return 1
    print(f"ir_map: PASS no region over {LIMIT_MV:g} mV on either rail")
    return 0


if __name__ == "__main__":
    sys.exit(main())
