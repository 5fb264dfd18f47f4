#!/usr/bin/env python3
"""Placed picture of biskra_cpe with the standard cells coloured by unit and the macros named."""

import argparse
import os
import re
import subprocess
import sys
import tempfile

import numpy

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PLATFORM_DIR = os.environ.get("PLATFORM_DIR",
                              os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
CELL_LEFS = ["lef/asap7sc7p5t_28_%s_1x_220121a.lef" % vt for vt in ("R", "L", "SL")]
MACRO_MASTERS = ("fakeram_256x64", "fakeregfile_64x64")
MACRO_LEFS = ["lef/%s.lef" % master for master in MACRO_MASTERS]
FONT = "DejaVu-Sans"

# Units in data-flow order, keyed by the first level of the instance name
UNITS = [
    ("u_axi_read", "AXI read", (140, 86, 75)),
    ("u_unpacker", "unpacker", (31, 119, 180)),
    ("u_partition", "partition", (255, 127, 14)),
    ("u_scatter", "scatter", (44, 160, 44)),
    ("u_crossbar", "crossbar", (214, 39, 40)),
    ("u_emitter", "emitter", (148, 103, 189)),
    ("u_descriptor", "descriptor unit", (227, 119, 194)),
    ("u_descriptor_queue", "descriptor queue", (23, 190, 207)),
    ("u_completion_queue", "completion queue", (20, 30, 120)),
    ("u_apb", "APB registers", (188, 189, 34)),
]
OTHER = ("clock tree, buffers, taps, resets", (200, 200, 200))
BACKGROUND = (255, 255, 255)
MACRO_FILL = (242, 242, 242)
INK = (0, 0, 0)
# Two greys for the edges of the text, so that the 16 colours are exactly
# these and no unit is merged with its neighbour in the reduction
TEXT_EDGES = [(96, 96, 96), (150, 150, 150)]

MARGIN = 20
SUPERSAMPLE = 4
# Each pixel takes the unit with the most cell area within this radius, so
# that the unit regions read as areas rather than as single cells
SMOOTH_RADIUS = 2
MIN_COVER = 0.15


class PictureError(Exception):
    pass


# LEF sizes

def read_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
    return sizes


# DEF components

def read_def(path):
    with open(path) as handle:
        text = handle.read()
    scale = float(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    die = [int(value) / scale for value in
           re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M).groups()]
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise PictureError("%s has no COMPONENTS section" % path)

    components = []
    for entry in section.group(1).split(";"):
        fields = entry.split()
        if len(fields) < 3 or fields[0] != "-":
            continue
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        if not place:
            continue
        components.append((fields[1], fields[2], int(place.group(1)) / scale,
                           int(place.group(2)) / scale, place.group(3)))
    return die, components


def unit_index(name):
    top = name.split(".")[0]
    for index, (prefix, _, _) in enumerate(UNITS):
        if top == prefix:
            return index
    return len(UNITS)


# Raster of the cells

def paint_cells(components, sizes, die, scale, width, height):
    fine = numpy.full((height * SUPERSAMPLE, width * SUPERSAMPLE), -1, dtype=numpy.int8)
    fine_scale = scale * SUPERSAMPLE
    macros = []
    missing = set()
    for name, master, x, y, orient in components:
        if master not in sizes:
            missing.add(master)
            continue
        cell_w, cell_h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            cell_w, cell_h = cell_h, cell_w
        if master in MACRO_MASTERS:
            macros.append((name, x, y, cell_w, cell_h))
            continue
        left = int(round((x - die[0]) * fine_scale))
        right = max(left + 1, int(round((x + cell_w - die[0]) * fine_scale)))
        top = int(round((die[3] - y - cell_h) * fine_scale))
        bottom = max(top + 1, int(round((die[3] - y) * fine_scale)))
        fine[max(top, 0):bottom, max(left, 0):right] = unit_index(name)
    if missing:
        raise PictureError("no LEF size for " + ", ".join(sorted(missing)))

    classes = len(UNITS) + 1
    cover = numpy.zeros((classes, height, width), dtype=numpy.float32)
    blocks = fine.reshape(height, SUPERSAMPLE, width, SUPERSAMPLE)
    for index in range(classes):
        cover[index] = (blocks == index).sum(axis=(1, 3))
    cover /= SUPERSAMPLE * SUPERSAMPLE

    side = 2 * SMOOTH_RADIUS + 1
    padded = numpy.pad(cover, ((0, 0), (SMOOTH_RADIUS, SMOOTH_RADIUS), (SMOOTH_RADIUS, SMOOTH_RADIUS)))
    smooth = numpy.zeros_like(cover)
    for dy in range(side):
        for dx in range(side):
            smooth += padded[:, dy:dy + height, dx:dx + width]
    smooth /= side * side

    palette = numpy.array([colour for _, _, colour in UNITS] + [OTHER[1], BACKGROUND], dtype=numpy.uint8)
    choice = smooth.argmax(axis=0)
    choice[smooth.sum(axis=0) < MIN_COVER] = classes
    return palette[choice], macros


def outline(image, left, top, right, bottom, colour, thickness=1):
    image[top:top + thickness, left:right] = colour
    image[bottom - thickness:bottom, left:right] = colour
    image[top:bottom, left:left + thickness] = colour
    image[top:bottom, right - thickness:right] = colour


def text_size(text, size):
    result = subprocess.run(["convert", "-font", FONT, "-pointsize", str(size), "label:" + text,
                             "-format", "%w %h", "info:"], check=True, capture_output=True, text=True)
    return [int(value) for value in result.stdout.split()]


def write_ppm(path, image):
    with open(path, "wb") as handle:
        handle.write(b"P6 %d %d 255\n" % (image.shape[1], image.shape[0]))
        handle.write(image.tobytes())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", nargs="?", default=os.path.join(ROOT, "build/layout/place.def"))
    parser.add_argument("-o", "--output", default=os.path.join(ROOT, "doc/layout_units.png"))
    parser.add_argument("--width", type=int, default=1200, help="picture width in pixels")
    args = parser.parse_args()

    sizes = read_sizes([os.path.join(PLATFORM_DIR, path) for path in CELL_LEFS + MACRO_LEFS])
    die, components = read_def(args.def_file)
    die_w, die_h = die[2] - die[0], die[3] - die[1]
    scale = (args.width - 2 * MARGIN) / die_w
    plot_w = args.width - 2 * MARGIN
    plot_h = int(round(die_h * scale))

    cells, macros = paint_cells(components, sizes, die, scale, plot_w, plot_h)

    # Canvas with the die, the south edge caption and the legend below it
    legend_columns = 4
    legend_rows = (len(UNITS) + 2 + legend_columns - 1) // legend_columns
    caption_top = MARGIN + plot_h + 6
    legend_top = caption_top + 30
    row_pitch = 24
    height = legend_top + legend_rows * row_pitch + MARGIN - 6
    image = numpy.full((height, args.width, 3), BACKGROUND, dtype=numpy.uint8)
    image[MARGIN:MARGIN + plot_h, MARGIN:MARGIN + plot_w] = cells
    outline(image, MARGIN - 1, MARGIN - 1, MARGIN + plot_w + 1, MARGIN + plot_h + 1, INK)

    # Macros and their names
    labels = []
    for name, x, y, macro_w, macro_h in sorted(macros):
        left = MARGIN + int(round((x - die[0]) * scale))
        right = MARGIN + int(round((x + macro_w - die[0]) * scale))
        top = MARGIN + int(round((die[3] - y - macro_h) * scale))
        bottom = MARGIN + int(round((die[3] - y) * scale))
        image[top:bottom, left:right] = MACRO_FILL
        outline(image, left, top, right, bottom, INK, 2)
        instance = re.sub(r"\.u_macro$", "", name)
        labels.append((instance, (left + right) / 2, (top + bottom) / 2))

    # Legend swatches
    entries = [(label, colour) for _, label, colour in UNITS]
    entries += [(OTHER[0], OTHER[1]), ("SRAM macro", MACRO_FILL)]
    column_pitch = plot_w // legend_columns
    texts = []
    for index, (label, colour) in enumerate(entries):
        left = MARGIN + (index % legend_columns) * column_pitch
        top = legend_top + (index // legend_columns) * row_pitch
        image[top:top + 14, left:left + 28] = colour
        outline(image, left, top, left + 28, top + 14, INK)
        texts.append((left + 36, top + 12, label))

    with tempfile.TemporaryDirectory() as work:
        raw = os.path.join(work, "units.ppm")
        write_ppm(raw, image)
        command = ["convert", raw, "-font", FONT, "-fill", "black"]

        # Macro names read upward, since the banks are narrow and tall
        command += ["-pointsize", "15"]
        for instance, centre_x, centre_y in labels:
            text_w, text_h = text_size(instance, 15)
            base_x = centre_x + text_h / 2 - 4
            base_y = centre_y + text_w / 2
            command += ["-annotate", "270x270+%d+%d" % (base_x, base_y), instance]

        command += ["-pointsize", "14"]
        for base_x, base_y, label in texts:
            command += ["-annotate", "+%d+%d" % (base_x, base_y), label]
        command += ["-annotate", "+%d+%d" % (MARGIN, caption_top + 14),
                    "South edge, with the AXI pins in the west half and the line-stream and credit pins "
                    "in the east half (%s, north up)" % os.path.basename(args.def_file)]

        palette = os.path.join(work, "palette.ppm")
        colours = [colour for _, _, colour in UNITS] + [OTHER[1], BACKGROUND, MACRO_FILL, INK] + TEXT_EDGES
        write_ppm(palette, numpy.array([colours], dtype=numpy.uint8))
        command += ["-dither", "None", "-remap", palette, "-colors", "16", "-strip", "PNG8:" + args.output]
        subprocess.run(command, check=True)
    print("%s: %d x %d px, %d bytes" % (args.output, args.width, height, os.path.getsize(args.output)))


if __name__ == "__main__":
    try:
        main()
    except (PictureError, OSError, subprocess.CalledProcessError) as error:
        sys.exit("unit_picture: %s" % error)
