#!/usr/bin/env python3
"""Proves by an inductive invariant that the last entry of the scheduling window is never filled."""

import argparse
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "tests/survivors"))
from kill import MUTANTS  # noqa: E402

SOURCES = ["rtl/biskra_pkg.sv", "rtl/scatter_window.sv"]

OPEN_GATE = """module clock_gate (input logic clk_in, input logic enable, input logic force_on,
                   input logic scan_enable, output logic clk_out);
  assign clk_out = clk_in;
endmodule
"""


def fail(message, code=2):
    print(f"window_invariant: FAIL {message}")
    sys.exit(code)


def run(command, folder, log_path, timeout):
    """Runs one solver job in its own process group; returns the exit code, or None after the time-out."""
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, cwd=folder, stdout=log, stderr=subprocess.STDOUT,
                                   start_new_session=True, env={**os.environ, "TMPDIR": "/tmp"})
        try:
            return process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, 9)
            process.wait()
            return None


# Lemma queries
# Each holds for every register state, so the state is left free (no reset,
# no initial values) and one step is checked.
def lemma(name, defines, sources, top, out, timeout):
    folder = os.path.join(out, name)
    os.makedirs(folder)
    with open(os.path.join(folder, "model.ys"), "w") as stream:
        stream.write(f"read_slang --top {top} {' '.join('-D ' + define for define in defines)} {' '.join(sources)}\n"
                     f"prep -top {top}\nflatten\nasync2sync\ndffunmap\nopt_clean\n"
                     "write_smt2 -wires model.smt2\n")
    start = time.time()
    status = run(["yosys", "-q", "-l", "model.log", "-s", "model.ys"], folder,
                 os.path.join(folder, "yosys.out"), timeout)
    if status != 0:
        return name, "undecided", f"model not written (exit {status}), log {folder}/model.log", time.time() - start
    log_path = os.path.join(folder, "solver.log")
    status = run(["yosys-smtbmc", "--noinit", "--noprogress", "-t", "1", "-s", "yices", "model.smt2"], folder, log_path,
                 max(1, timeout - (time.time() - start)))
    elapsed = time.time() - start
    with open(log_path, errors="replace") as stream:
        text = stream.read().replace("\r", "\n")
    if status is None:
        return name, "undecided", f"no answer after {timeout} s, log {log_path}", elapsed
    if status == 0 and "Status: PASSED" in text:
        return name, "proved", f"log {log_path}", elapsed
    if "Status: FAILED" in text:
        return name, "fails", f"a register state that breaks it, log {log_path}", elapsed
    return name, "undecided", f"no verdict (exit {status}), log {log_path}", elapsed


# The count chains have one step per entry and one per lane. Step 0 also
# checks the start of the chains and the last step the steering of the picks.
COUNT_STEPS = 24 + 8


# Induction
# One part of the invariant from reset on, with the other parts holding in the
# cycle before and the lemmas in every cycle.
PARTS = ["order", "count", "lanes", "room", "bound", "claim"]


def induction(part, engine, sources, top, out, depth, timeout):
    name = f"part_{PARTS[part]}"
    folder = os.path.join(out, name)
    os.makedirs(folder)
    with open(os.path.join(folder, "window.sby"), "w") as stream:
        stream.write(f"[options]\nmode prove\ndepth {depth}\n\n"
                     f"[engines]\n{engine}\n\n"
                     "[script]\n"
                     f"read_slang --top {top} -D PART={part} "
                     f"{' '.join(os.path.basename(source) for source in sources)}\n"
                     f"prep -top {top}\n\n"
                     "[files]\n" + "".join(f"{source}\n" for source in sources))
    start = time.time()
    log_path = os.path.join(folder, "sby.log")
    status = run(["sby", "-j", "1", "-f", "window.sby"], folder, log_path, timeout)
    elapsed = time.time() - start
    if status is None:
        return name, "undecided", f"no answer after {timeout} s ({engine}), log {log_path}", elapsed
    with open(log_path) as stream:
        text = stream.read()
    verdict = re.findall(r"DONE \((\w+), rc=(\d+)\)", text)
    verdict = verdict[-1][0] if verdict else None
    if verdict == "PASS" and re.search(r"successful proof by k-induction|\(abc pdr\) returned PASS", text):
        return name, "proved", f"{engine}, log {log_path}", elapsed
    if verdict == "FAIL":
        return name, "fails", f"a counterexample from reset ({engine}), log {log_path}", elapsed
    if re.search(r"induction: .*Assert failed", text):
        return name, "undecided", f"the induction step fails, so the part is not inductive, log {log_path}", elapsed
    return name, "undecided", f"no verdict ({verdict}, {engine}), log {log_path}", elapsed


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", required=True)
    parser.add_argument("--mutant", type=int, choices=[103])
    parser.add_argument("--change", help="FILE@TEXT@NEW, a change of the RTL copy")
    parser.add_argument("--depth", type=int, default=1, help="induction depth in clock cycles")
    parser.add_argument("--engine", default="smtbmc yices", help="SymbiYosys engine line for the parts")
    parser.add_argument("--order-engine", default="abc pdr", help="engine line for the age order part")
    parser.add_argument("--timeout", type=int, default=1200, help="seconds for each query")
    parser.add_argument("--jobs", type=int, default=4, help="queries run side by side, one thread each")
    parser.add_argument("--only", nargs="+", metavar="QUERY",
                        help="run these queries alone (tree1 to tree5, oldest, count0 to count31, count_form, "
                             "part_order, part_count, part_lanes, part_room, part_bound, part_claim), which "
                             "can fail but never pass")
    args = parser.parse_args()

    missing = [tool for tool in ("yosys", "yosys-smtbmc", "sby", "yices-smt2", "yosys-abc") if not shutil.which(tool)]
    if missing:
        fail(f"{', '.join(missing)} not found")

    out = os.path.abspath(args.out)
    shutil.rmtree(out, ignore_errors=True)
    os.makedirs(out)

    # copy of the RTL, changed if asked
    changes = []
    if args.mutant:
        changes.append(MUTANTS[args.mutant][:3])
    if args.change:
        changes.append(tuple(args.change.split("@", 2)))
    unknown = [path for path, _, _ in changes if path not in SOURCES]
    if unknown:
        fail(f"{unknown[0]} is not read by this proof")
    texts = {}
    for name in SOURCES:
        with open(os.path.join(ROOT, name)) as stream:
            texts[name] = stream.read()
    for path, built, changed in changes:
        if texts[path].count(built) != 1:
            fail(f"the text to change is found {texts[path].count(built)} times in {path}")
        texts[path] = texts[path].replace(built, changed)

    # The window runs alone, with the allocator's guarantees in window_env.
    # Every register takes the clock at every edge, which is exact here
    # because each gated register of the window keeps its value by its own
    # code whenever its gate is closed.
    top = "window_env"
    sources = []
    for name in SOURCES:
        sources.append(os.path.join(out, "src_" + os.path.basename(name)))
        with open(sources[-1], "w") as stream:
            stream.write(texts[name])
    sources.insert(1, os.path.join(out, "src_clock_gate_open.sv"))
    with open(sources[1], "w") as stream:
        stream.write(OPEN_GATE)
    sources += [os.path.join(ROOT, "tests/proofs/window_invariant.sv"),
                os.path.join(ROOT, f"tests/proofs/{top}.sv")]

    what = f"mutant {args.mutant}" if args.mutant else "the RTL"
    if args.change:
        what += " with a change"

    # Exit 0 proved, 1 a counterexample, 2 undecided.
    queries = [(f"tree{level}", lemma, ([f"TREE_LEVEL={level}"],)) for level in range(1, 6)]
    queries.append(("oldest", lemma, (["OLDEST_PICKED"],)))
    for step in range(COUNT_STEPS):
        queries.append((f"count{step}", lemma, ([f"COUNT_FIRST={step}", f"COUNT_LAST={step + 1}"],)))
    queries.append(("count_form", lemma, (["COUNT_FORM"],)))
    for part, name in enumerate(PARTS):
        engine = args.order_engine if name == "order" else args.engine
        queries.append((f"part_{name}", induction, (part, engine)))
    if args.only:
        unknown = sorted(set(args.only) - {name for name, _, _ in queries})
        if unknown:
            fail(f"no query {unknown[0]}")
        queries = [query for query in queries if query[0] in args.only]

    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        jobs = []
        for name, function, arguments in queries:
            if function is lemma:
                jobs.append(pool.submit(lemma, name, *arguments, sources, top, out, args.timeout))
            else:
                jobs.append(pool.submit(induction, *arguments, sources, top, out, args.depth, args.timeout))
        results = [job.result() for job in jobs]

    for name, verdict, detail, elapsed in results:
        print(f"window_invariant: {name}: {verdict} in {elapsed:.0f} s, {detail}")
    verdicts = {verdict for _, verdict, _, _ in results}
    if "fails" in verdicts:
        print(f"window_invariant: FAIL {what}: a query fails")
        return 1
    if verdicts != {"proved"}:
        print(f"window_invariant: UNDECIDED {what}: not every query is proved")
        return 2
    if args.only:
        print(f"window_invariant: UNDECIDED {what}: only {len(queries)} of the queries ran")
        return 2
    print(f"window_invariant: PASS {what}: entry 23 stays empty from reset on, for every input")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except SystemExit:
        raise
    except Exception as error:
        fail(f"crashed: {error!r}")
