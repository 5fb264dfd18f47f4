#!/usr/bin/env python3
"""Proves that the last entry of the scheduling window is never filled."""

import argparse
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "tests/survivors"))
from kill import MUTANTS  # noqa: E402

SOURCES = ["rtl/biskra_pkg.sv", "rtl/clock_gate.sv", "sim/ICGx2_ASAP7_75t_L.v",
           "rtl/scatter_alloc.sv", "rtl/scatter_window.sv", "rtl/scatter.sv"]


def fail(message, code=2):
    print(f"window_proof: FAIL {message}")
    sys.exit(code)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", required=True)
    parser.add_argument("--mutant", type=int, choices=[103])
    parser.add_argument("--change", help="FILE@TEXT@NEW, a change of the RTL copy")
    parser.add_argument("--engine", default="abc pdr", help="SymbiYosys engine line")
    parser.add_argument("--depth", type=int, default=8, help="induction depth in steps (two a clock cycle)")
    parser.add_argument("--bounded", action="store_true",
                        help="search for a counterexample up to the depth only, which proves nothing beyond it")
    parser.add_argument("--whole-scatter", action="store_true",
                        help="run the allocator's RTL too, in place of its guarantees")
    parser.add_argument("--open-gates", action="store_true",
                        help="one step a clock cycle, with every register clocked at every edge")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for the proof")
    args = parser.parse_args()

    out = os.path.abspath(args.out)
    shutil.rmtree(out, ignore_errors=True)
    os.makedirs(out)

    # copy of the RTL, changed if asked
    changes = []
    if args.mutant:
        changes.append(MUTANTS[args.mutant][:3])
    if args.change:
        changes.append(tuple(args.change.split("@", 2)))
    sources = []
    for name in SOURCES:
        copy = os.path.join(out, "src_" + os.path.basename(name))
        with open(os.path.join(ROOT, name)) as stream:
            text = stream.read()
        for path, built, changed in changes:
            if path == name:
                if text.count(built) != 1:
                    fail(f"the text to change is found {text.count(built)} times in {path}")
                text = text.replace(built, changed)
        with open(copy, "w") as stream:
            stream.write(text)
        sources.append(copy)
    # With open gates every register takes its clock at every edge, which is
    # exact here because each gated register of the scatter keeps its value
    # by its own code whenever its gate is closed.
    if args.open_gates:
        sources = [copy for copy in sources if not copy.endswith(("clock_gate.sv", "ICGx2_ASAP7_75t_L.v"))]
        sources.insert(1, os.path.join(out, "src_clock_gate_open.sv"))
        with open(sources[1], "w") as stream:
            stream.write("module clock_gate (input logic clk_in, input logic enable, input logic force_on,\n"
                         "                   input logic scan_enable, output logic clk_out);\n"
                         "  assign clk_out = clk_in;\n"
                         "endmodule\n")
    unknown = [path for path, _, _ in changes if path not in SOURCES]
    if unknown:
        fail(f"{unknown[0]} is not read by this proof")
    top = "scatter_env" if args.whole_scatter else "window_env"
    if not args.whole_scatter:
        sources = [copy for copy in sources if not copy.endswith(("scatter_alloc.sv", "src_scatter.sv"))]
    sources += [os.path.join(ROOT, "tests/proofs/window_checks.sv"),
                os.path.join(ROOT, f"tests/proofs/{top}.sv")]

    what = f"mutant {args.mutant}" if args.mutant else "the RTL"
    if args.change:
        what += " with a change"

    # Exit 0 proved, 1 a counterexample, 2 undecided.
    # Two stages: the age order of the stored rows alone, which PDR closes,
    # then the claim and its supporting invariants with that order assumed.
    stages = [("order", "AGE_ORDER", "abc pdr"), ("claim", "", args.engine)]
    for name, define, engine in stages:
        folder = os.path.join(out, name)
        os.makedirs(folder)
        with open(os.path.join(folder, "window.sby"), "w") as stream:
            stream.write(f"[options]\nmode {'bmc' if args.bounded else 'prove'}\n"
                         + ("" if args.open_gates else "multiclock on\n")
                         + f"depth {args.depth}\n\n"
                         f"[engines]\n{'smtbmc yices' if args.bounded else engine}\n\n"
                         "[script]\n"
                         f"read_slang --top {top} {'-D ' + define if define else ''} "
                         f"{' '.join(os.path.basename(source) for source in sources)}\n"
                         f"prep -top {top}\n\n"
                         "[files]\n" + "".join(f"{source}\n" for source in sources))

        log_path = os.path.join(folder, "sby.log")
        with open(log_path, "w") as log:
            process = subprocess.Popen(["sby", "-f", "window.sby"], cwd=folder, stdout=log,
                                       stderr=subprocess.STDOUT, start_new_session=True,
                                       env={**os.environ, "TMPDIR": "/tmp"})
            try:
                process.wait(timeout=args.timeout)
            except subprocess.TimeoutExpired:
                os.killpg(process.pid, 9)
                process.wait()
                fail(f"{what}, stage {name}: no answer after {args.timeout} s, log {log_path}")
        with open(log_path) as stream:
            text = stream.read()
        status = re.findall(r"DONE \((\w+), rc=(\d+)\)", text)
        verdict = status[-1][0] if status else None
        if verdict == "FAIL":
            print(f"window_proof: FAIL {what}, stage {name}: a counterexample, log {log_path}")
            for line in text.splitlines():
                if "failed assertion" in line or "counterexample trace" in line:
                    print(f"  {line.split('summary:')[-1].strip()}")
            return 1
        if verdict == "PASS" and args.bounded:
            print(f"window_proof: stage {name}: no counterexample within {args.depth} steps from reset")
            continue
        if verdict != "PASS" or not re.search(r"successful proof by k-induction|\(abc pdr\) returned PASS", text):
            fail(f"{what}, stage {name}: undecided ({verdict or 'no verdict'}), log {log_path}")
        print(f"window_proof: stage {name} proved ({engine}), log {log_path}")

    if args.bounded:
        print(f"window_proof: UNDECIDED {what}: bounded search only, which proves nothing beyond "
              f"{args.depth} steps")
        return 2
    print(f"window_proof: PASS {what}: entry 23 stays empty from reset on, for every input")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except SystemExit:
        raise
    except Exception as error:
        fail(f"crashed: {error!r}")
