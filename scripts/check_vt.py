#!/usr/bin/env python3
"""SLVT share and count of the standard cells in the final netlist of biskra_cpe."""

import argparse
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

CELL = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)_ASAP7_75t_(R|L|SL)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
MODULE = re.compile(r"^\s*module\s+\w+", re.M)

# Fillers, taps and decaps carry no logic and take the Vt of their row, so
# they are left out of both counts.
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def count_cells(path):
    with open(path, errors="replace") as handle:
        text = handle.read()
    if not MODULE.search(text) or not re.search(r"^\s*endmodule\b", text, re.M):
        raise ValueError(f"{path} holds no complete Verilog module")

    counts = {"R": 0, "L": 0, "SL": 0}
    physical = 0
    for match in CELL.finditer(text):
        base, vt = match.group(1), match.group(2)
        if PHYSICAL.match(base):
            physical += 1
            continue
        counts[vt] += 1
    return counts, physical


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the final netlist's standard cells.")
    parser.add_argument("netlist", nargs="?", default=os.path.join(ROOT, "build/layout/finish.v"))
    parser.add_argument("--limit", type=float, default=28.0, help="largest SLVT share in percent of the cells")
    parser.add_argument("--max-slvt", type=int, help="largest count of SLVT cells")
    args = parser.parse_args()

    try:
        counts, physical = count_cells(args.netlist)
    except (OSError, ValueError) as error:
        print(f"check_vt: FAIL cannot read the netlist: {error}")
        return 2

    total = sum(counts.values())
    if total == 0:
        print(f"check_vt: FAIL no standard cells found in {args.netlist}")
        return 2

    share = 100.0 * counts["SL"] / total
    verdict = "PASS" if share <= args.limit else "FAIL"
    print(f"check_vt: {args.netlist}")
    print(f"check_vt: {total} standard cells (RVT {counts['R']}, LVT {counts['L']}, SLVT {counts['SL']}), "
          f"{physical} fillers, taps and decaps left out")
    print(f"check_vt: {verdict} SLVT share {share:.2f} % of cells, limit {args.limit:g} %")
    passed = verdict == "PASS"
    if args.max_slvt is not None:
        verdict = "PASS" if counts["SL"] <= args.max_slvt else "FAIL"
        print(f"check_vt: {verdict} {counts['SL']} SLVT cells, limit {args.max_slvt}")
        passed = passed and verdict == "PASS"
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
