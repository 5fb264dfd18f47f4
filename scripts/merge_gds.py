"""Stream a routed DEF to GDS with the cells' own layouts, in KLayout."""

import argparse
import re
import sys

import klayout.db as db

# V2 to V7 in the layer map of the technology file; the cells hold V1 too
VIA_LAYERS = {(25, 0), (35, 0), (45, 0), (55, 0), (65, 0), (75, 0)}


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then cells")
    parser.add_argument("--gds", action="append", default=[], help="cell layouts")
    parser.add_argument("--allow-empty", default="", help="regular expression of cells without a layout")
    parser.add_argument("--pin-datatype", type=int, default=251)
    parser.add_argument("--drawn-datatype", type=int, default=0)
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def main():
    args = parse_args()

    # The .lyt names its LEFs relative to the DEF, so they are given here
    # with full paths, or the vias would be lost with only a warning.
    tech = db.Technology()
    tech.load(args.tech)
    options = tech.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # cell layouts
    library = db.Layout()
    for path in args.gds:
        library.read(path)
    allow_empty = re.compile(args.allow_empty) if args.allow_empty else None
    macros = set()
    for path in args.lef:
        with open(path) as lef:
            macros.update(re.findall(r"^\s*MACRO\s+(\S+)", lef.read(), re.MULTILINE))
    missing = []
    replaced = 0
    for cell in list(layout.each_cell()):
        if cell.name not in macros:
            continue
        source = library.cell(cell.name)
        cell.clear_shapes()
        if source is not None:
            cell.copy_tree(source)
            replaced += 1
        elif allow_empty is None or not allow_empty.fullmatch(cell.name):
            missing.append(cell.name)
    if missing:
        sys.exit(f"merge_gds: no layout for {len(missing)} cells: {' '.join(sorted(missing)[:20])}")

    # The block's pins are pin shapes only. Draw them in metal too, because
    # the DRC deck and the trace of the wires read the drawn datatype alone.
    copied = 0
    for info in list(layout.layer_infos()):
        if info.datatype != args.pin_datatype:
            continue
        source = layout.layer(info)
        target = layout.layer(info.layer, args.drawn_datatype)
        shapes = top.shapes(source)
        copied += shapes.size()
        top.shapes(target).insert(shapes)

    vias = 0
    for info in layout.layer_infos():
        if (info.layer, info.datatype) in VIA_LAYERS:
            iterator = top.begin_shapes_rec(layout.layer(info))
            while not iterator.at_end() and vias < 1000:
                vias += 1
                iterator.next()
    if vias == 0:
        sys.exit("merge_gds: no via shapes in the block, so the LEF vias were not found")

    # The header's times are written as zero rather than the write time, so the
    # GDS of one database has one checksum from build to build.
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(args.out, options)
    print(f"merge_gds: {replaced} cells from their layouts, {copied} pin shapes drawn, "
          f"vias found, written to {args.out}")


if __name__ == "__main__":
    main()
