#!/usr/bin/env python3
"""Coverage of the lines that eco/eco1/rtl.patch adds or changes, from a merged Verilator coverage file.

A statement is hit when its block ran, a condition when both its arms ran, and a declaration,
assignment or port connection when each net on it rose and fell (vectors summed over their bits).
"""
import argparse
import os
import re
import sys
from collections import defaultdict

SKIP = re.compile(r"^\s*(//.*)?$|^\s*(end|begin|\);|end else begin)\s*$|^\s*\w+\s+u_\w+\s*\($")
CONNECTION = re.compile(r"^\s*\.\w+\s*\((.*)\)\s*,?\s*$")
ASSIGN = re.compile(r"^\s*assign\s+(\w+)\s*=")
DECLARATION = re.compile(r"^\s*(?:input|output)?\s*logic\s+(?:\[[^]]*\]\s*)?(\w+)\s*[,;]?\s*$")
IDENTIFIER = re.compile(r"(?<!')\b[A-Za-z_]\w*\b")


def added_lines(patch_path):
    """(file, line number, text) of every line the patch adds, numbered in the patched file."""
    lines = []
    name = None
    number = 0
    with open(patch_path) as handle:
        for text in handle:
            if text.startswith("+++ "):
                name = os.path.basename(text[4:].split()[0])
            elif text.startswith("@@"):
                number = int(re.match(r"@@ -\d+(?:,\d+)? \+(\d+)", text).group(1))
            elif name and text.startswith("+"):
                lines.append((name, number, text[1:].rstrip("\n")))
                number += 1
            elif name and text.startswith(" "):
                number += 1
    return lines


def read_points(path):
    points = []
    with open(path, encoding="latin-1") as handle:
        for text in handle:
            if not text.startswith("C '"):
                continue
            body, count = text.rstrip("\n").rsplit("' ", 1)
            fields = dict(item.split("\x02", 1) for item in body[3:].split("\x01") if item)
            fields["file"] = os.path.basename(fields["f"])
            fields["count"] = int(count)
            points.append(fields)
    return points


def span(point):
    """Lines of a point's statements, from its S field (such as 93-94,96), else its own line."""
    lines = {int(point["l"])}
    for part in point.get("S", point["l"]).split(","):
        first, _, last = part.partition("-")
        lines.update(range(int(first), int(last or first) + 1))
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("coverage", help="merged coverage file of every run")
    parser.add_argument("--patch", default="eco/eco1/rtl.patch")
    args = parser.parse_args()

    points = read_points(args.coverage)
    if not points:
        sys.exit(f"new_line_coverage: no coverage points in {args.coverage}")

    # statements by file, toggles by (file, net) summed over bits
    blocks = defaultdict(list)
    toggles = defaultdict(lambda: [0, 0])
    for point in points:
        if point.get("t") in ("line", "branch"):
            blocks[point["file"]].append(point)
        elif point.get("t") == "toggle":
            signal, _, direction = point["o"].rpartition(":")
            net = signal.split("[")[0]
            toggles[(point["file"], net)][0 if direction == "0->1" else 1] += point["count"]

    missed = 0
    for file_name, number, text in added_lines(args.patch):
        if SKIP.match(text):
            continue
        results = []

        for point in blocks[file_name]:
            if number in span(point):
                where = point.get("S", point["l"])
                results.append((f"{point['t']} {point['o']} at {where}", point["count"] > 0,
                                str(point["count"])))

        nets = []
        connection = CONNECTION.match(text)
        assigned = ASSIGN.match(text)
        declared = DECLARATION.match(text)
        if connection:
            nets = IDENTIFIER.findall(connection.group(1))
        elif assigned:
            nets = [assigned.group(1)]
        elif declared:
            nets = [declared.group(1)]
        for net in nets:
            rise, fall = toggles.get((file_name, net), (0, 0))
            results.append((f"net {net}", rise > 0 and fall > 0, f"{rise} rises, {fall} falls"))

        if not results:
            print(f"MISS {file_name}:{number}: no coverage point  | {text.strip()}")
            missed += 1
            continue
        for label, hit, detail in results:
            print(f"{'hit ' if hit else 'MISS'} {file_name}:{number}: {label} ({detail})  | {text.strip()}")
            if not hit:
                missed += 1

    if missed:
        print(f"{missed} points of the new lines not covered")
    else:
        print("every new line, both arms of each new condition and every new net covered")
    sys.exit(1 if missed else 0)


if __name__ == "__main__":
    main()
