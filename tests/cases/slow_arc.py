#!/usr/bin/env python3
"""Deliberate test bug: copy a timing model with the late clock-to-output arc
of one pin made slower, for the check of the models against the interface."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pin", required=True)
    parser.add_argument("--add-ps", type=float, required=True)
    parser.add_argument("model")
    parser.add_argument("out")
    args = parser.parse_args()

    lines = open(args.model).read().split("\n")
    start = next((index for index, line in enumerate(lines)
                  if re.match(r'\s*pin\("' + re.escape(args.pin) + r'"\)', line)), None)
    if start is None:
        sys.exit(f"slow_arc: no pin {args.pin} in {args.model}")

    # The late arc is the rising_edge group without sdf_cond.
    changed = 0
    in_timing = late = in_delay = False
    depth = 0
    for index in range(start, len(lines)):
        line = lines[index]
        if index > start and re.match(r"\s*(pin|bus)\(", line) and depth <= 1:
            break
        if re.match(r"\s*timing\(\)", line):
            in_timing, late, block = True, False, []
        if in_timing and "timing_type : rising_edge" in line:
            late = True
        if in_timing and "sdf_cond" in line:
            late = False
        depth += line.count("{") - line.count("}")
        if re.match(r"\s*cell_(rise|fall)\(", line):
            in_delay = True
        if in_delay and late and "values(" in line or (in_delay and late and line.lstrip().startswith('"')):
            lines[index] = re.sub(r"-?\d+(?:\.\d+)?(?:e-?\d+)?",
                                  lambda found: f"{float(found.group(0)) + args.add_ps:g}",
                                  line.replace("values(", "values@"), count=0).replace("values@", "values(")
            changed += 1
        if in_delay and ");" in line:
            in_delay = False
    if changed == 0:
        sys.exit(f"slow_arc: no late clock-to-output table on {args.pin}")
    open(args.out, "w").write("\n".join(lines))
    print(f"slow_arc: {args.pin}: {changed} table rows of the late clock-to-output arc, {args.add_ps:+g} ps")


if __name__ == "__main__":
    main()
