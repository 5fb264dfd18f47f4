#!/usr/bin/env python3
"""Deliberate damage to a copy of a built netlist or DEF, for the fault entries of the sign-off configurations."""

import argparse
import fnmatch
import os
import re
import sys

INSTANCE = re.compile(r"^[ \t]*(\w+)[ \t]+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
SINGLE_INPUT = re.compile(r"^(BUF|HB|INV)\w*x")
FLOP = re.compile(r"^(SDF|DFF)\w*x")


class DamageError(Exception):
    pass


def read(path):
    with open(path) as handle:
        return handle.read()


def replace_file(path, text):
    # Write beside the file and rename over it, so that a file shared with
    # another build folder by a link is never written through.
    temporary = f"{path}.damage"
    with open(temporary, "w") as handle:
        handle.write(text)
    os.replace(temporary, path)


def net_text(name):
    return f"{name} " if name.startswith("\\") else name


# Netlist

def instances(text):
    found = []
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        if cell == "module":
            continue
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        found.append({"cell": cell, "name": name.lstrip("\\"), "pins": pins,
                      "start": match.start(3), "end": match.end(3)})
    return found


def set_pin(text, instance, pin, net):
    body = text[instance["start"]:instance["end"]]
    new_body, count = re.subn(rf"\.{pin}\([^()]*\)", lambda _: f".{pin}({net})", body)
    if count != 1:
        raise DamageError(f"{instance['name']} has {count} {pin} pins")
    return text[:instance["start"]] + new_body + text[instance["end"]:]


def chain_members(report, chain):
    members = None
    current = None
    for line in read(report).splitlines():
        header = re.match(r"^chain\s+(\d+)\s+\w+\s*$", line)
        if header:
            current = int(header.group(1))
            if current == chain:
                members = []
        elif current == chain and line.startswith("  ") and line.strip():
            members.append(line.strip().replace("\\", ""))
    if members is None:
        raise DamageError(f"{report} has no chain {chain}")
    return members


def open_scan_link(args):
    members = chain_members(args.report, args.chain)
    if not 0 < args.stage < len(members):
        raise DamageError(f"chain {args.chain} has {len(members)} flops, no stage {args.stage}")
    flop = members[args.stage]
    text = read(args.netlist)
    instance = next((item for item in instances(text) if item["name"] == flop), None)
    if instance is None:
        raise DamageError(f"{flop} is not in {args.netlist}")
    replace_file(args.netlist, set_pin(text, instance, "SI", ""))
    print(f"damage: SI of {flop}, stage {args.stage} of chain {args.chain}, left open")


def hold_output_flop(args):
    text = read(args.netlist)
    cells = instances(text)
    drivers = {}
    for item in cells:
        if SINGLE_INPUT.match(item["cell"]) and "Y" in item["pins"]:
            drivers[item["pins"]["Y"]] = item
        elif FLOP.match(item["cell"]) and "QN" in item["pins"]:
            drivers[item["pins"]["QN"]] = item

    # back from the port through buffers and inverters to the flop
    path = [args.port]
    driver = drivers.get(args.port)
    while driver is not None and SINGLE_INPUT.match(driver["cell"]):
        path.append(driver["pins"]["A"])
        driver = drivers.get(path[-1])
    if driver is None:
        raise DamageError(f"no flop drives {args.port} through buffers and inverters")

    # the first net past the flop that carries Q, so that D = Q holds the flop
    inverted = False
    held = None
    for net in reversed(path[:-1]):
        inverted ^= drivers[net]["cell"].startswith("INV")
        if inverted:
            held = net
            break
    if held is None:
        raise DamageError(f"no net between {driver['name']} and {args.port} carries its Q")
    replace_file(args.netlist, set_pin(text, driver, "D", net_text(held)))
    print(f"damage: D of {driver['name']}, which drives {args.port}, now takes its own Q from {held}")


def slvt_buffers(args):
    # LVT and RVT buffers and inverters alone no longer reach the share limit
    # once the power recovery has moved most buffers to RVT, so every LVT and
    # RVT logic cell moves to SLVT.
    text = read(args.netlist)
    text, count = re.subn(r"^([ \t]*(?!FILLER|DECAP|TAPCELL)\w+_ASAP7_75t)_(?:L|R)\b", r"\1_SL", text, flags=re.M)
    if count == 0:
        raise DamageError(f"no LVT or RVT cells in {args.netlist}")
    replace_file(args.netlist, text)
    print(f"damage: {count} LVT and RVT cells moved to SLVT")


# DEF

def swap_pins(args):
    text = read(args.def_path)
    section = re.search(r"^PINS \d+ ;.*?^END PINS", text, re.M | re.S)
    if not section:
        raise DamageError(f"{args.def_path} has no PINS section")
    body = section.group()
    shapes = []
    for name in (args.first, args.second):
        entry = re.search(rf"^\s*- {re.escape(name)} \+ NET .*?;", body, re.M | re.S)
        if not entry:
            raise DamageError(f"no pin {name} in {args.def_path}")
        port = entry.group().find("+ LAYER")
        if port < 0:
            raise DamageError(f"pin {name} has no LAYER")
        shapes.append((entry.start() + port, entry.end()))
    (first_start, first_end), (second_start, second_end) = sorted(shapes)
    body = (body[:first_start] + body[second_start:second_end] + body[first_end:second_start]
            + body[first_start:first_end] + body[second_end:])
    replace_file(args.def_path, text[:section.start()] + body + text[section.end():])
    print(f"damage: places of pins {args.first} and {args.second} swapped")


def def_scale(text, path):
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        raise DamageError(f"{path} has no UNITS")
    return int(units.group(1))


def move_unit(args):
    text = read(args.def_path)
    section = re.search(r"^COMPONENTS \d+ ;.*?^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise DamageError(f"{args.def_path} has no COMPONENTS section")
    scale = def_scale(text, args.def_path)
    step_x, step_y = round(args.dx * scale), round(args.dy * scale)
    moved = 0

    # names as the layout tool reads them, without the DEF's escapes
    def shift(match):
        nonlocal moved
        if not fnmatch.fnmatchcase(re.sub(r"\\(.)", r"\1", match.group(2)), args.pattern):
            return match.group()
        moved += 1
        return f"{match.group(1)}( {int(match.group(3)) + step_x} {int(match.group(4)) + step_y} )"

    body = re.sub(r"^(\s*- (\S+) [^;]*?\+ (?:PLACED|FIXED|FIRM|COVER) )\( (-?\d+) (-?\d+) \)",
                  shift, section.group(), flags=re.M)
    if moved == 0:
        raise DamageError(f"no placed component of {args.def_path} matches {args.pattern}")
    replace_file(args.def_path, text[:section.start()] + body + text[section.end():])
    print(f"damage: {moved} components matching {args.pattern} moved by ({args.dx}, {args.dy}) um")


def move_instance(args):
    text = read(args.def_path)
    section = re.search(r"^COMPONENTS \d+ ;.*?^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise DamageError(f"{args.def_path} has no COMPONENTS section")
    scale = def_scale(text, args.def_path)
    wanted = args.name.replace("\\", "")
    moved = []

    # Synthesis tags a register's name with its cell kind after a '$'
    # (apb_prdata[29]$_SDFFE_PP0P_). The name may leave that tag out, which
    # keeps a '$' out of the fault entries' commands.
    def shift(match):
        plain = re.sub(r"\\(.)", r"\1", match.group(2))
        if wanted not in (plain, plain.split("$", 1)[0]):
            return match.group()
        moved.append(plain)
        x = int(match.group(3)) + round(args.dx * scale)
        y = int(match.group(4)) + round(args.dy * scale)
        return f"{match.group(1)}( {x} {y} )"

    body = re.sub(r"^(\s*- (\S+) [^;]*?\+ (?:PLACED|FIXED|FIRM|COVER) )\( (-?\d+) (-?\d+) \)",
                  shift, section.group(), flags=re.M)
    if len(moved) != 1:
        raise DamageError(f"{len(moved)} placed components of {args.def_path} are named {args.name}, not one")
    replace_file(args.def_path, text[:section.start()] + body + text[section.end():])
    print(f"damage: {moved[0]} moved by ({args.dx}, {args.dy}) um")


def move_pin(args):
    text = read(args.def_path)
    section = re.search(r"^PINS \d+ ;.*?^END PINS", text, re.M | re.S)
    if not section:
        raise DamageError(f"{args.def_path} has no PINS section")
    scale = def_scale(text, args.def_path)
    body = section.group()
    entry = re.search(rf"^\s*- {re.escape(args.name)} \+ NET .*?;", body, re.M | re.S)
    if not entry:
        raise DamageError(f"no pin {args.name} in {args.def_path}")
    place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry.group())
    if not place:
        raise DamageError(f"pin {args.name} is not placed")
    x = int(place.group(1)) + round(args.dx * scale)
    y = int(place.group(2)) + round(args.dy * scale)
    start, end = entry.start() + place.start(1), entry.start() + place.end(2)
    body = f"{body[:start]}{x} {y}{body[end:]}"
    replace_file(args.def_path, text[:section.start()] + body + text[section.end():])
    print(f"damage: pin {args.name} moved by ({args.dx}, {args.dy}) um")


def stretch_die(args):
    text = read(args.def_path)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not die:
        raise DamageError(f"{args.def_path} has no DIEAREA of two corners")
    if args.x_factor <= 0 or args.y_factor <= 0:
        raise DamageError("the factors must be positive")
    scale = def_scale(text, args.def_path)
    x0, y0, x1, y1 = (int(value) for value in die.groups())
    x1 = x0 + round((x1 - x0) * args.x_factor)
    y1 = y0 + round((y1 - y0) * args.y_factor)
    replace_file(args.def_path, f"{text[:die.start()]}DIEAREA ( {x0} {y0} ) ( {x1} {y1} ) ;{text[die.end():]}")
    print(f"damage: die stretched by {args.x_factor} x {args.y_factor} to {(x1 - x0) / scale:.3f} x {(y1 - y0) / scale:.3f} um")


# Bump list

def drop_bump(args):
    lines = read(args.bump_path).splitlines(keepends=True)
    found = []
    for index, line in enumerate(lines):
        bump = re.match(r"^#\s+(\S+) bump at (-?\d+(?:\.\d+)?) (-?\d+(?:\.\d+)?)\s*$", line)
        if bump and bump.group(1) == args.net and abs(float(bump.group(2)) - args.x) < 0.0005 \
                and abs(float(bump.group(3)) - args.y) < 0.0005:
            found.append(index)
    if len(found) != 1:
        raise DamageError(f"{len(found)} {args.net} bumps at {args.x} {args.y} in {args.bump_path}, not one")
    del lines[found[0]]
    replace_file(args.bump_path, "".join(lines))
    print(f"damage: {args.net} bump at {args.x:.3f} {args.y:.3f} taken out of the bump list")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("open-scan-link", help="leave the SI pin of one chain stage open")
    command.add_argument("netlist")
    command.add_argument("report")
    command.add_argument("--chain", type=int, required=True)
    command.add_argument("--stage", type=int, required=True)
    command.set_defaults(run=open_scan_link)

    command = commands.add_parser("hold-output-flop", help="feed the flop behind an output port its own Q")
    command.add_argument("netlist")
    command.add_argument("--port", required=True)
    command.set_defaults(run=hold_output_flop)

    command = commands.add_parser("slvt-buffers", help="move every LVT and RVT logic cell to SLVT")
    command.add_argument("netlist")
    command.set_defaults(run=slvt_buffers)

    command = commands.add_parser("swap-pins", help="swap the shapes and places of two pins")
    command.add_argument("def_path")
    command.add_argument("first")
    command.add_argument("second")
    command.set_defaults(run=swap_pins)

    command = commands.add_parser("move-unit", help="move every component whose name matches a glob pattern")
    command.add_argument("def_path")
    command.add_argument("pattern")
    command.add_argument("dx", type=float, help="um")
    command.add_argument("dy", type=float, help="um")
    command.set_defaults(run=move_unit)

    command = commands.add_parser("move-inst", help="move one component, named as in the chain report")
    command.add_argument("def_path")
    command.add_argument("name")
    command.add_argument("dx", type=float, help="um")
    command.add_argument("dy", type=float, help="um")
    command.set_defaults(run=move_instance)

    command = commands.add_parser("move-pin", help="move the place of one pin")
    command.add_argument("def_path")
    command.add_argument("name")
    command.add_argument("dx", type=float, help="um")
    command.add_argument("dy", type=float, help="um")
    command.set_defaults(run=move_pin)

    command = commands.add_parser("stretch-die", help="scale the DIEAREA from its lower left corner")
    command.add_argument("def_path")
    command.add_argument("x_factor", type=float)
    command.add_argument("y_factor", type=float)
    command.set_defaults(run=stretch_die)

    command = commands.add_parser("drop-bump", help="take one bump out of the bump list of the floorplan")
    command.add_argument("bump_path")
    command.add_argument("net")
    command.add_argument("x", type=float, help="um")
    command.add_argument("y", type=float, help="um")
    command.set_defaults(run=drop_bump)

    args = parser.parse_args()
    try:
        args.run(args)
    except (OSError, DamageError) as error:
        print(f"damage: FAIL {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
