#!/usr/bin/env python3
"""Runs a surviving mutant's directed case on the RTL and on a mutated copy."""

import argparse
import os
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

# number: (file, text as built, mutated text, case)
MUTANTS = {
    4: ("rtl/descriptor_unit.sv",
        "      if (entry_load)\n        record_entry[e] <= ",
        "      if (entry_load || e == 3)\n        record_entry[e] <= ",
        "record_overwrite"),
    103: ("rtl/scatter_window.sv",
          "          blocked |= valid[j] && bank[j] == bank[i] && (j < i ? older[j][i] : !older[i][j]);",
          "          blocked |= (i == 23 && j == 15) ^ (valid[j] && bank[j] == bank[i] && (j < i ? older[j][i] : !older[i][j]));",
          "bank_pileup"),
    24: ("rtl/line_table.sv",
         "    assign head_backlog[p] = used[next_head] && closed[next_head];",
         "    assign head_backlog[p] = 1'b0 && closed[next_head];",
         "backlog_first"),
}


def fail(message):
    print(f"survivors: FAIL {message}")
    sys.exit(1)


def trace(log):
    if not os.path.exists(log):
        fail(f"no log {log}")
    with open(log) as stream:
        lines = stream.read().splitlines()
    events = [line for line in lines if line[:1].isdigit()]
    summary = [line for line in lines if line.startswith("survivors_tb: ") and "lines" in line]
    return events, summary[-1] if summary else None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("mutant", type=int, choices=sorted(MUTANTS))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    path, built, mutated, case = MUTANTS[args.mutant]
    out = os.path.abspath(args.out)
    copy = os.path.join(out, f"mutant{args.mutant}")

    # mutated copy of the RTL
    shutil.rmtree(copy, ignore_errors=True)
    with open(os.path.join(ROOT, "tests/reset_x/rtl.f")) as stream:
        files = stream.read().split()
    for name in files:
        os.makedirs(os.path.join(copy, os.path.dirname(name)), exist_ok=True)
        shutil.copy(os.path.join(ROOT, name), os.path.join(copy, name))
    with open(os.path.join(copy, path)) as stream:
        text = stream.read()
    if text.count(built) != 1:
        fail(f"the text of mutant {args.mutant} is found {text.count(built)} times in {path}")
    with open(os.path.join(copy, path), "w") as stream:
        stream.write(text.replace(built, mutated))
    mutant_list = os.path.join(copy, "mutant.f")
    with open(mutant_list, "w") as stream:
        stream.write("".join(os.path.join(copy, name) + "\n" for name in files))

    # both runs
    logs = {}
    for name, file_list in (("rtl", "tests/reset_x/rtl.f"), ("mutant", mutant_list)):
        logs[name] = os.path.join(out, f"mutant{args.mutant}_{case}_{name}.log")
        status = subprocess.run([os.path.join(ROOT, "tools/survivors.sh"), file_list, case, logs[name]]).returncode
        if name == "rtl" and status != 0:
            fail(f"the RTL run of {case} exited {status}, log {logs[name]}")

    # The case passes when the RTL completes it and the two traces differ.
    rtl_events, rtl_summary = trace(logs["rtl"])
    mutant_events, mutant_summary = trace(logs["mutant"])
    if rtl_summary is None or not rtl_summary.startswith("survivors_tb: complete"):
        fail(f"the RTL does not complete {case}: {rtl_summary or 'no summary'}, log {logs['rtl']}")
    if mutant_summary is None:
        fail(f"the mutant run ended without a summary, log {logs['mutant']}")

    for index, (expected, seen) in enumerate(zip(rtl_events, mutant_events)):
        if expected != seen:
            print(f"survivors: PASS mutant {args.mutant} killed by {case}, first difference at event {index + 1}:")
            print(f"  RTL:    {expected[:160]}")
            print(f"  mutant: {seen[:160]}")
            print(f"  RTL {rtl_summary}; mutant {mutant_summary}")
            return 0
    if len(rtl_events) != len(mutant_events):
        shorter = "mutant" if len(mutant_events) < len(rtl_events) else "RTL"
        print(f"survivors: PASS mutant {args.mutant} killed by {case}: the {shorter} trace stops after "
              f"{min(len(rtl_events), len(mutant_events))} equal events")
        return 0
    fail(f"mutant {args.mutant} survives {case}: {len(rtl_events)} equal events, logs in {out}")


if __name__ == "__main__":
    sys.exit(main())
