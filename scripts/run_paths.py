#!/usr/bin/env python3
"""Worst paths and pins of a sign-off run, as lines for its run record."""

import argparse
import pathlib
import re
import sys


def paths(report):
    """Start, end, group and slack (ns) of every path in a timing report."""
    found = []
    start = end = group = None
    for line in report.read_text().splitlines():
        if line.startswith("Startpoint:"):
            start = line.split(":", 1)[1].split("(")[0].strip()
        elif line.startswith("Endpoint:"):
            end = line.split(":", 1)[1].split("(")[0].strip()
        elif line.startswith("Path Group:"):
            group = line.split(":", 1)[1].strip()
        else:
            match = re.match(r"\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)", line)
            if match:
                if start is None or end is None:
                    raise ValueError(f"{report}: slack without its start and end")
                found.append((float(match.group(1)), start, end, group))
                start = end = group = None
    return found


def worst_pin(report):
    """The first pin of a limit report (its worst), or None where it lists none."""
    for line in report.read_text().splitlines():
        match = re.match(r"(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\((MET|VIOLATED)\)", line)
        if match:
            return match.groups()
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="sign-off output folder, such as build/signoff/biskra_cpe")
    args = parser.parse_args()
    timing = pathlib.Path(args.run) / "timing"
    if not timing.is_dir():
        print(f"run_paths: no timing folder in {args.run}")
        return 1
    status = 0
    for mode in sorted(path.name for path in timing.iterdir() if path.is_dir()):
        for corner in ("SS", "FF"):
            folder = timing / mode / corner
            for kind in ("setup", "hold"):
                report = folder / f"{kind}.rpt"
                if not report.exists():
                    print(f"run_paths: missing {report}")
                    status = 1
                    continue
                found = paths(report)
                if not found:
                    print(f"run_paths: no path in {report}")
                    status = 1
                    continue
                slack, start, end, group = min(found)
                print(f"{mode} {corner} {kind:5s} {1000 * slack:+8.1f} ps  {group}: {start} -> {end}")
            for limit in ("max_slew", "max_capacitance", "max_fanout"):
                report = folder / f"{limit}.rpt"
                if not report.exists():
                    continue
                pin = worst_pin(report)
                if pin:
                    name, bound, value, slack = pin[:4]
                    print(f"{mode} {corner} {limit:15s} {name}: {value} against {bound} ({pin[4]})")
    return status


if __name__ == "__main__":
    sys.exit(main())
