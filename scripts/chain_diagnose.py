#!/usr/bin/env python3
"""Chain fault diagnosis from recorded scan_out sequences of the flush patterns."""

import argparse
import csv
import json
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from chain_patterns import PatternError, inversion, mismatches, read_map, read_observed, read_patterns  # noqa: E402

CLASSES = ["stuck-at 0", "stuck-at 1", "slow to rise", "slow to fall"]


def fault_value(kind, now, before):
    """Value that a flop takes through a faulty scan input, in 0, 1 and X."""
    if kind == "stuck-at 0":
        return "0"
    if kind == "stuck-at 1":
        return "1"
    if kind == "slow to rise":
        # a 1 gets through only when the input was 1 at the edge before too
        if now == "0" or before == "0":
            return "0"
        return "1" if now == "1" and before == "1" else "X"
    if now == "1" or before == "1":
        return "1"
    return "0" if now == "0" and before == "0" else "X"


def flip(bit, invert):
    return bit if bit == "X" or not invert else "10"[int(bit)]


def sites(chain):
    """(position, inversions from scan_in to the site, flops from the site to
    scan_out) of every scan input, and of the scan_out path as position
    'out'."""
    found = []
    parity = 0
    for position, flop in enumerate(chain["flops"]):
        parity = (parity + flop["inverters"]) % 2
        found.append((position, parity, chain["length"] - position))
        parity ^= 1
    found.append(("out", inversion(chain), 0))
    return found


def predict(chain, scan_in, site, kind):
    """scan_out sequence of the chain with one fault at a site. Cycles that
    still show the unknown start state are X."""
    _, before_site, delay = site
    after_site = inversion(chain) ^ before_site
    position = chain["length"] - delay
    cycles = len(scan_in)
    at_site = ["X" if cycle < position else flip(str(scan_in[cycle - position]), before_site)
               for cycle in range(cycles)]
    faulty = [fault_value(kind, at_site[cycle], at_site[cycle - 1] if cycle else "X") for cycle in range(cycles)]
    return ["X" if cycle < delay else flip(faulty[cycle - delay], after_site) for cycle in range(cycles)]


def consistent(predicted, observed):
    return all(p == "X" or p == o for p, o in zip(predicted, observed))


def signature(kind, site, chain):
    """What the fault at a site shows at scan_out."""
    inverted = inversion(chain) ^ site[1]
    if kind.startswith("stuck-at"):
        return f"scan_out stuck at {int(kind[-1]) ^ inverted}"
    rising = (kind == "slow to rise") != bool(inverted)
    return f"{'rising' if rising else 'falling'} edges at scan_out one cycle late"


def spans(positions):
    """Flop positions as runs one or two apart, such as '0..56 by 2, 59'."""
    numbers = [p for p in positions if p != "out"]
    runs = []
    index = 0
    while index < len(numbers):
        start = numbers[index]
        step = numbers[index + 1] - start if index + 1 < len(numbers) and numbers[index + 1] - start <= 2 else 0
        end = index
        while step and end + 1 < len(numbers) and numbers[end + 1] - numbers[end] == step:
            end += 1
        if end == index:
            runs.append(str(start))
        else:
            runs.append(f"{start}..{numbers[end]}" + (" by 2" if step == 2 else ""))
        index = end + 1
    return ", ".join(runs)


def diagnose_chain(chain, scan_in, expect, observe):
    wrong = mismatches(expect, observe)
    result = {"chain": chain["index"], "domain": chain["domain"], "length": chain["length"],
              "wrong_bits": len(wrong), "first_wrong": wrong[0] if wrong else None}
    if not wrong:
        result["verdict"] = "clean"
        return result
    candidates = {kind: [] for kind in CLASSES}
    signatures = set()
    for site in sites(chain):
        for kind in CLASSES:
            if consistent(predict(chain, scan_in, site, kind), observe):
                candidates[kind].append(site[0])
                signatures.add(signature(kind, site, chain))
    result["candidates"] = {kind: found for kind, found in candidates.items() if found}
    result["signature"] = sorted(signatures)
    result["verdict"] = "fault" if result["candidates"] else "unexplained"
    return result


def describe(result, chain):
    label = f"chain {result['chain']} ({result['domain']}, {result['length']} flops)"
    if result["verdict"] == "clean":
        return [f"{label}: clean"]
    if result["verdict"] == "unexplained":
        return [f"{label}: FAIL, {result['wrong_bits']} bits wrong from cycle {result['first_wrong']}, "
                "explained by no single stuck-at or slow-transition fault"]
    lines = [f"{label}: FAULT, {' or '.join(result['signature'])}"]
    for kind, positions in result["candidates"].items():
        named = [chain["flops"][p]["instance"] for p in positions if p != "out"]
        where = []
        if named:
            flops = f"{named[0]} to {named[-1]}" if len(named) > 1 else named[0]
            where.append(f"the scan input of flop {spans(positions)} ({flops})")
        if "out" in positions:
            where.append("the path to scan_out")
        lines.append(f"  {kind} at {' or '.join(where)}, {len(positions)} "
                     f"{'site' if len(positions) == 1 else 'sites'}")
    return lines


def write_candidates(path, results, chains):
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["chain", "class", "position", "instance", "x_um", "y_um"])
        for result in results:
            for kind, positions in result.get("candidates", {}).items():
                for position in positions:
                    if position == "out":
                        writer.writerow([result["chain"], kind, "out", chains[result["chain"]]["scan_out"], "", ""])
                    else:
                        flop = chains[result["chain"]]["flops"][position]
                        writer.writerow([result["chain"], kind, position, flop["instance"], flop["x"], flop["y"]])


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--map", required=True, help="chain map (CSV)")
    parser.add_argument("--patterns", required=True)
    parser.add_argument("--observed", required=True, help="recorded scan_out, one line a cycle")
    parser.add_argument("--chains", type=int, nargs="*", help="diagnose only these chains")
    parser.add_argument("--json", help="write the results here")
    parser.add_argument("--candidates", help="write every candidate flop here (CSV)")
    args = parser.parse_args()

    try:
        chains = read_map(args.map)
        patterns = read_patterns(args.patterns)
        observed = read_observed(args.observed, patterns["count"], patterns["cycles"])
    except (PatternError, OSError, ValueError, KeyError) as error:
        print(f"chain_diagnose: FAIL {error}")
        return 2
    for chain, entry in zip(chains, patterns["chains"]):
        if chain["index"] != entry["index"] or chain["length"] != entry["length"] or \
                inversion(chain) != entry["invert"]:
            print(f"chain_diagnose: FAIL chain {chain['index']} of the map disagrees with the patterns")
            return 2
    if len(chains) != patterns["count"]:
        print("chain_diagnose: FAIL the map and the patterns have different chain counts")
        return 2

    results = []
    for index in args.chains if args.chains is not None else range(len(chains)):
        chain = chains[index]
        scan_in = [int(row[index]) for row in patterns["scan_in"]]
        expect = "".join(row[index] for row in patterns["expected"])
        result = diagnose_chain(chain, scan_in, expect, observed[index])
        results.append(result)
        for line in describe(result, chain):
            if result["verdict"] != "clean" or args.chains is not None:
                print(line)

    if args.json:
        Path(args.json).write_text(json.dumps(results, indent=1) + "\n")
    if args.candidates:
        write_candidates(args.candidates, results, chains)
    failing = [result for result in results if result["verdict"] != "clean"]
    print(f"chain_diagnose: {len(results) - len(failing)} chains clean, "
          f"{sum(r['verdict'] == 'fault' for r in results)} with a named fault, "
          f"{sum(r['verdict'] == 'unexplained' for r in results)} unexplained")
    return 1 if failing else 0


if __name__ == "__main__":
    sys.exit(main())
