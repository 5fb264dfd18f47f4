#!/usr/bin/env python3
"""Chain diagnosis on copies of the final netlist with planted faults."""

import argparse
import random
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "scripts"))
from chain_diagnose import CLASSES, diagnose_chain  # noqa: E402
from chain_patterns import read_map, read_observed, read_patterns, write_bench  # noqa: E402

MODELS = {"slow to rise": "chain_slow_to_rise", "slow to fall": "chain_slow_to_fall"}
SI_PIN = re.compile(r"\.SI\((\s*\\\S+\s*|[^()]*)\)")
CLK_PIN = re.compile(r"\.CLK\((\s*\\\S+\s*|[^()]*)\)")


def read_faults(path, chains):
    faults = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        copy, chain, position, kind = words[0], int(words[1]), words[2], " ".join(words[3:])
        if kind not in CLASSES or chain >= len(chains):
            raise ValueError(f"{path}:{number}: cannot read '{line.strip()}'")
        length = chains[chain]["length"]
        position = length - 1 if position == "last" else int(position)
        if not 0 <= position < length:
            raise ValueError(f"{path}:{number}: chain {chain} has no position {position}")
        if any(f["copy"] == copy and f["chain"] == chain for f in faults):
            raise ValueError(f"{path}:{number}: copy {copy} already has a fault in chain {chain}")
        faults.append({"copy": copy, "chain": chain, "position": position, "class": kind,
                       "instance": chains[chain]["flops"][position]["instance"]})
    return faults


def plant(text, faults):
    """Netlist text with every fault planted at its flop's scan input."""
    extra = []
    for number, fault in enumerate(faults):
        name = fault["instance"]
        match = re.search(r"\s\\" + re.escape(name) + r"\s+\(", text) or \
            re.search(r"\s" + re.escape(name) + r"\s*\(", text)
        if not match:
            raise ValueError(f"no instance {name} in the netlist")
        end = text.index(");", match.end())
        instance = text[match.start():end]
        scan_input = SI_PIN.search(instance)
        clock = CLK_PIN.search(instance)
        if not scan_input or not clock:
            raise ValueError(f"{name} has no SI or CLK connection")
        if fault["class"].startswith("stuck-at"):
            source = f"1'b{fault['class'][-1]}"
        else:
            source = f"planted_fault_{number}"
            extra.append(f" wire {source};")
            extra.append(f" {MODELS[fault['class']]} planted_model_{number} (.clk({clock.group(1)}), "
                         f".d({scan_input.group(1)}), .y({source}));")
        changed = instance[:scan_input.start()] + f".SI({source})" + instance[scan_input.end():]
        text = text[:match.start()] + changed + text[end:]
    tail = text.rindex("endmodule")
    return text[:tail] + "\n".join(extra) + "\n" + text[tail:]


def tester_view(observed, seed):
    """The sequences as a tester would see them: the unknown start state of
    the simulation drawn at random."""
    rng = random.Random(seed)
    return ["".join(rng.choice("01") if bit == "X" else bit for bit in sequence) for sequence in observed]


def simulate(folder, netlist, patterns, models):
    write_bench(folder, netlist, patterns, models,
                [str(ROOT / "sim/fakeram_256x64.v"), str(ROOT / "sim/fakeregfile_64x64.v")],
                "biskra_cpe", [str(ROOT / "tests/scan/slow_transition.v")])
    run = subprocess.run([str(ROOT / "tools/chain_sim.sh"), str(folder)], capture_output=True, text=True)
    print(run.stdout.strip())
    if run.returncode != 0:
        raise RuntimeError(f"simulation of {folder} failed: {run.stdout.strip()} {run.stderr.strip()}")
    return read_observed(folder / "observed.txt", patterns["count"], patterns["cycles"])


def judge(chains, patterns, observed, planted, view):
    """Misses of one recorded run, with a row for each planted fault."""
    misses = []
    rows = []
    for chain in chains:
        index = chain["index"]
        scan_in = [int(row[index]) for row in patterns["scan_in"]]
        expect = "".join(row[index] for row in patterns["expected"])
        result = diagnose_chain(chain, scan_in, expect, observed[index])
        fault = planted.get(index)
        if fault is None:
            if result["verdict"] != "clean":
                misses.append(f"{view}: chain {index} has no planted fault but is {result['verdict']}")
            continue
        candidates = result.get("candidates", {})
        named = fault["position"] in candidates.get(fault["class"], [])
        others = [kind for kind, positions in candidates.items() if fault["position"] in positions
                  and kind != fault["class"]]
        ok = result["verdict"] == "fault" and named and not others
        if not ok:
            misses.append(f"{view}: chain {index} {fault['class']} at {fault['position']} named as "
                          f"{result['verdict']} {sorted(candidates)}")
        span = len(candidates.get(fault["class"], []))
        other = sum(len(p) for kind, p in candidates.items() if kind != fault["class"])
        rows.append(f"{view:6s} {fault['copy']:4s} {index:5d} {chain['domain']:8s} {fault['position']:8d}  "
                    f"{fault['class']:12s}  {'named' if ok else 'MISSED':6s}  {span:5d}  {other:5d}  "
                    f"{'; '.join(result.get('signature', []))}")
    return misses, rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--map", required=True)
    parser.add_argument("--patterns", required=True)
    parser.add_argument("--netlist", required=True, help="final netlist")
    parser.add_argument("--clean-observed", help="recorded run of the unchanged netlist; simulated if absent")
    parser.add_argument("--faults", default=str(ROOT / "tests/scan/planted_faults.txt"))
    parser.add_argument("--models", required=True, help="folder of the kit's RVT cell models")
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    try:
        chains = read_map(args.map)
        patterns = read_patterns(args.patterns)
        faults = read_faults(args.faults, chains)
        text = Path(args.netlist).read_text()
        runs = []
        if args.clean_observed:
            runs.append(("clean", {}, read_observed(args.clean_observed, patterns["count"], patterns["cycles"])))
        else:
            runs.append(("clean", {}, simulate(out / "clean", args.netlist, patterns, args.models)))
        for copy in sorted({fault["copy"] for fault in faults}):
            chosen = [fault for fault in faults if fault["copy"] == copy]
            folder = out / f"copy_{copy}"
            folder.mkdir(parents=True, exist_ok=True)
            netlist = folder / "finish_planted.v"
            netlist.write_text(plant(text, chosen))
            runs.append((copy, {fault["chain"]: fault for fault in chosen},
                         simulate(folder, netlist, patterns, args.models)))
    except (ValueError, RuntimeError, OSError) as error:
        print(f"diagnosis_demo: FAIL {error}")
        return 1

    misses = []
    rows = []
    for copy, planted, observed in runs:
        for view, sequences in (("sim", observed), ("tester", tester_view(observed, args.seed))):
            found, table = judge(chains, patterns, sequences, planted, view)
            misses += [f"copy {copy} {miss}" for miss in found]
            rows += table
    lines = ["view   copy chain domain   position  class         result  span  other  signature"] + rows
    lines += [f"miss: {miss}" for miss in misses]
    verdict = "FAIL" if misses else "PASS"
    lines.append(f"diagnosis_demo: {verdict} {len(faults)} planted faults in {len(runs) - 1} copies, "
                 f"{len(rows)} diagnoses, {len(misses)} misses, clean netlist "
                 f"{'clean' if not any(m.startswith('copy clean') for m in misses) else 'NOT clean'}")
    (out / "demo.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
