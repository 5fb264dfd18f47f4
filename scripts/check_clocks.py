#!/usr/bin/env python3
"""Insertion delay and skew of each clock tree of biskra_cpe, from flow/clock_report.tcl."""

import argparse
import os
import statistics
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

CLOCKS = ("core_clk", "apb_clk")
CORNERS = ("slow", "fast")

# limits in ps
SKEW_LIMIT = 30.0
# The SDC derates every clock path by 5 % early and late, so a pin's late
# arrival trails its early one by a tenth of its insertion wherever no common
# path is credited. Holding the insertion to 300 ps at the slow corner keeps
# that spread at 30 ps, as the specification's Clock trees section derives.
INSERTION_LIMIT = 300.0
INSERTION_CORNER = "slow"


class ReportError(Exception):
    pass


def read_report(path):
    trees = {}
    finished = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if finished:
                raise ReportError(f"line {number}: text after the end line")
            where = f"{path}:{number}"

            if fields[0] == "clock" and len(fields) == 7 and fields[3] == "registers" and fields[5] == "macros":
                key = (fields[1], fields[2])
                if key in trees:
                    raise ReportError(f"{where}: {fields[1]} {fields[2]} given twice")
                trees[key] = {"registers": [], "macros": [], "expected": (int(fields[4]), int(fields[6]))}
            elif fields[0] == "arrival" and len(fields) == 7:
                key = (fields[1], fields[2])
                if key not in trees or fields[3] not in ("register", "macro"):
                    raise ReportError(f"{where}: arrival outside its clock section: {line.strip()}")
                try:
                    early, late = float(fields[5]), float(fields[6])
                except ValueError:
                    raise ReportError(f"{where}: unreadable arrival: {line.strip()}")
                # The middle of early and late is the arrival without the derates.
                trees[key][fields[3] + "s"].append((fields[4], (early + late) / 2.0))
            elif fields[0] == "missing":
                raise ReportError(f"{where}: no arrival for {' '.join(fields[1:])}")
            elif fields[0] == "end" and len(fields) == 1:
                finished = True
            else:
                raise ReportError(f"{where}: unparsed line: {line.strip()}")

    if not finished:
        raise ReportError(f"{path}: no end line, the report is cut short")
    for clock in CLOCKS:
        for corner in CORNERS:
            tree = trees.get((clock, corner))
            if tree is None:
                raise ReportError(f"{path}: no section for {clock} at the {corner} corner")
            found = (len(tree["registers"]), len(tree["macros"]))
            if found != tree["expected"]:
                raise ReportError(f"{path}: {clock} {corner} lists {found[0]} registers and {found[1]} macro pins, "
                                  f"the header says {tree['expected'][0]} and {tree['expected'][1]}")
            if not tree["registers"]:
                raise ReportError(f"{path}: {clock} {corner} has no registers")
    return trees


def main():
    parser = argparse.ArgumentParser(description="Insertion delay and skew of each clock tree.")
    parser.add_argument("report", nargs="?", default=os.path.join(ROOT, "build/layout/reports/clock_arrivals.rpt"))
    args = parser.parse_args()

    try:
        trees = read_report(args.report)
    except (OSError, ValueError, ReportError) as error:
        print(f"check_clocks: FAIL cannot read the clock report: {error}")
        return 2

    misses = []
    print(f"check_clocks: {args.report}")
    for clock in CLOCKS:
        for corner in CORNERS:
            tree = trees[(clock, corner)]
            registers = [time for _, time in tree["registers"]]
            every_pin = registers + [time for _, time in tree["macros"]]
            skew = max(registers) - min(registers)
            insertion = (min(every_pin), statistics.fmean(every_pin), max(every_pin))

            line = (f"{clock} {corner}: {len(registers)} registers and {len(tree['macros'])} macro pins, "
                    f"insertion {insertion[0]:.1f} / {insertion[1]:.1f} / {insertion[2]:.1f} ps (min / mean / max), "
                    f"register skew {skew:.1f} ps")
            if tree["macros"]:
                macro_times = [time for _, time in tree["macros"]]
                line += f", macro pins {min(macro_times):.1f} to {max(macro_times):.1f} ps"
            print(f"check_clocks: {line}")

            if skew > SKEW_LIMIT:
                early_pin = min(tree["registers"], key=lambda item: item[1])[0]
                late_pin = max(tree["registers"], key=lambda item: item[1])[0]
                misses.append(f"{clock} {corner} skew {skew:.1f} ps over {SKEW_LIMIT:g} ps "
                              f"({early_pin} to {late_pin})")
            if corner == INSERTION_CORNER and insertion[2] > INSERTION_LIMIT:
                misses.append(f"{clock} {corner} insertion {insertion[2]:.1f} ps over {INSERTION_LIMIT:g} ps")

    for miss in misses:
        print(f"check_clocks: miss {miss}")
    limits = f"skew {SKEW_LIMIT:g} ps at each corner, insertion {INSERTION_LIMIT:g} ps at the {INSERTION_CORNER} corner"
    if misses:
        print(f"check_clocks: FAIL {len(misses)} misses, limits {limits}")
        return 1
    print(f"check_clocks: PASS limits {limits}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
