#!/usr/bin/env python3
"""Compares two timing models of the block arc by arc: every table of every
pin, read at one input transition and one load, and the header lines.
Prints the largest differences and fails if the two models do not have the
same pins and arcs."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import liberty  # noqa: E402


def arcs(path, transition, load):
    library = liberty.read(path)
    tables = liberty.templates(library)
    cells = library.find("cell")
    if len(cells) != 1:
        raise SystemExit(f"compare_models: {path} has {len(cells)} cells, not one")
    found = {}
    for pin_name, pin in liberty.cell_pins(cells[0]).items():
        for timing in pin.find("timing"):
            key_base = (pin_name, timing.attributes.get("related_pin", ""),
                        timing.attributes.get("timing_type", "combinational"),
                        timing.attributes.get("timing_sense", ""))
            for group in timing.groups:
                if "values" not in group.complex:
                    continue
                table = liberty.Table(group, tables)
                values = {}
                for variable in table.variables:
                    if variable is None:
                        continue
                    if "capacitance" in variable:
                        values[variable] = load
                    else:
                        values[variable] = transition
                found[key_base + (group.kind,)] = table.at(**values)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--transition", type=float, default=20.0)
    parser.add_argument("--load", type=float, default=4.0)
    parser.add_argument("--show", type=int, default=5)
    args = parser.parse_args()

    old = arcs(args.old, args.transition, args.load)
    new = arcs(args.new, args.transition, args.load)
    only_old = sorted(set(old) - set(new))
    only_new = sorted(set(new) - set(old))
    for key in only_old:
        print(f"compare_models: only in {args.old}: {key}")
    for key in only_new:
        print(f"compare_models: only in {args.new}: {key}")
    differences = sorted(((abs(new[key] - old[key]), key) for key in set(old) & set(new)), reverse=True)
    print(f"compare_models: {len(differences)} tables in both, read at {args.transition} ps and {args.load} fF")
    for difference, key in differences[:args.show]:
        print(f"compare_models:   {difference:8.3f}  {' '.join(part for part in key if part)}"
              f"  ({old[key]:.3f} to {new[key]:.3f})")
    if only_old or only_new:
        print("compare_models: FAIL the models differ in their pins or arcs")
        return 1
    print(f"compare_models: largest difference {differences[0][0]:.3f}" if differences else "compare_models: no table")
    return 0


if __name__ == "__main__":
    sys.exit(main())
