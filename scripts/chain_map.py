#!/usr/bin/env python3
"""Scan chain map of the finished block, from the layout trace."""

import argparse
import csv
import re
import sys
from pathlib import Path

DOMAINS = {"clk": "core_clk", "pclk": "apb_clk"}
COLUMNS = ["chain", "domain", "length", "position", "instance", "cell", "x_um", "y_um", "buffers",
           "inverters"]


class MapError(Exception):
    pass


def read_trace(path):
    chains = {}
    scan_flops = None
    current = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        where = f"{path}:{number}"
        if words[0] == "scan_flops" and len(words) == 2:
            scan_flops = int(words[1])
        elif words[0] == "chain" and len(words) == 5:
            current = int(words[1])
            if current in chains:
                raise MapError(f"{where}: chain {current} traced twice")
            chains[current] = {"scan_in": words[2], "flops": [], "out": None, "problem": None,
                               "in": {"instance": words[2], "cell": "port", "x": words[3], "y": words[4],
                                      "buffers": "", "inverters": ""}}
        elif current is None or int(words[1]) != current:
            raise MapError(f"{where}: line outside its chain: {line.strip()}")
        elif words[0] == "flop" and len(words) == 10:
            _, _, position, name, cell, clock, x, y, buffers, inverters = words
            chain = chains[current]
            if int(position) != len(chain["flops"]):
                raise MapError(f"{where}: position {position} out of order")
            chain["flops"].append({"instance": name, "cell": cell, "clock": clock, "x": x, "y": y,
                                   "buffers": int(buffers), "inverters": int(inverters)})
        elif words[0] == "out" and len(words) == 7:
            _, _, port, x, y, buffers, inverters = words
            chains[current]["out"] = {"instance": port, "cell": "port", "x": x, "y": y,
                                      "buffers": int(buffers), "inverters": int(inverters)}
        elif words[0] == "break" and len(words) >= 4:
            chains[current]["problem"] = f"breaks at position {words[2]}: {' '.join(words[3:])}"
        else:
            raise MapError(f"{where}: cannot read '{line.strip()}'")
    if scan_flops is None:
        raise MapError(f"{path}: no scan flop count")
    if not chains:
        raise MapError(f"{path}: no chains")
    return scan_flops, chains


def read_report(path):
    """Chain sections of the stitching report: domain and flops in order."""
    chains = {}
    current = None
    for line in Path(path).read_text().splitlines():
        header = re.match(r"^chain\s+(\d+)\s+(\w+)\s*$", line)
        if header:
            current = int(header.group(1))
            chains[current] = (header.group(2), [])
        elif current is not None and line.startswith("  ") and line.strip():
            chains[current][1].append(line.strip().replace("\\", ""))
    if not chains:
        raise MapError(f"{path}: no chain sections")
    return chains


def check(scan_flops, traced, reported):
    problems = []
    if sorted(traced) != list(range(len(traced))):
        problems.append(f"traced chains are not numbered 0 to {len(traced) - 1}")
    if set(traced) != set(reported):
        problems.append(f"the trace has chains {sorted(set(traced) - set(reported))} and the report "
                        f"{sorted(set(reported) - set(traced))} that the other lacks")
    on_chains = set()
    for index in sorted(traced):
        chain = traced[index]
        label = f"chain {index}"
        if chain["problem"]:
            problems.append(f"{label} {chain['problem']}")
            continue
        if chain["out"] is None:
            problems.append(f"{label} does not reach a scan output")
            continue
        if chain["scan_in"] != f"scan_in[{index}]" or chain["out"]["instance"] != f"scan_out[{index}]":
            problems.append(f"{label} runs from {chain['scan_in']} to {chain['out']['instance']}")
        names = [flop["instance"] for flop in chain["flops"]]
        duplicates = on_chains.intersection(names)
        if duplicates:
            problems.append(f"{label} holds flops of another chain, for example {sorted(duplicates)[0]}")
        on_chains.update(names)
        clocks = {flop["clock"] for flop in chain["flops"]}
        if len(clocks) != 1 or not clocks <= set(DOMAINS):
            problems.append(f"{label} is clocked from {', '.join(sorted(clocks))}")
            continue
        chain["domain"] = DOMAINS[clocks.pop()]
        if index not in reported:
            continue
        domain, order = reported[index]
        if domain != chain["domain"]:
            problems.append(f"{label} is in {chain['domain']}, the report has {domain}")
        if names != order:
            if len(names) != len(order):
                problems.append(f"{label} traced {len(names)} flops, the report lists {len(order)}")
            else:
                position = next(k for k, (a, b) in enumerate(zip(names, order)) if a != b)
                problems.append(f"{label} position {position} is {names[position]}, "
                                f"the report has {order[position]}")
    if len(on_chains) != scan_flops:
        problems.append(f"{scan_flops} scan flops in the database, {len(on_chains)} on chains")
    return problems


def write_map(path, traced, source):
    with open(path, "w", newline="") as handle:
        handle.write(f"# Generated by scripts/chain_map.py (make chain-map) from {source}\n")
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(COLUMNS)
        for index in sorted(traced):
            chain = traced[index]
            head = [index, chain["domain"], len(chain["flops"])]
            rows = [("in", chain["in"])] + list(enumerate(chain["flops"])) + [("out", chain["out"])]
            for position, element in rows:
                writer.writerow(head + [position, element["instance"], element["cell"], element["x"],
                                        element["y"], element["buffers"], element["inverters"]])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--trace", required=True, help="trace written by flow/chain_map.tcl")
    parser.add_argument("--report", required=True, help="scan_chains.rpt of the stitching")
    parser.add_argument("--out", required=True, help="chain map to write (CSV)")
    parser.add_argument("--source", default="build/layout/finish.odb",
                        help="database named in the map's first line")
    args = parser.parse_args()

    try:
        scan_flops, traced = read_trace(args.trace)
        reported = read_report(args.report)
    except (MapError, OSError, ValueError) as error:
        print(f"chain_map: FAIL {error}")
        return 1
    problems = check(scan_flops, traced, reported)
    if problems:
        for problem in problems[:20]:
            print(f"chain_map: {problem}")
        print(f"chain_map: FAIL {len(problems)} problems in {len(traced)} chains, no map written")
        return 1

    write_map(args.out, traced, args.source)
    lengths = [len(chain["flops"]) for chain in traced.values()]
    print(f"chain_map: PASS {len(traced)} chains, {sum(lengths)} flops, {min(lengths)} to {max(lengths)} "
          f"a chain, traced to scan_out and equal to the report, map {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
