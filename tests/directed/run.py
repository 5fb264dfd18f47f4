#!/usr/bin/env python3
"""Runs the directed cases on the RTL and on the copies of the RTL that each must fail on."""

import argparse
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
HERE = os.path.dirname(os.path.abspath(__file__))
RTL_LIST = "tests/reset_x/rtl.f"

# case: [(patch that makes the bad copy, reason that the case must give on it,
#         simulator error that must come with it or None), ...]
CASES = {
    "ring_stall": [
        ("unmended_room_flags.patch", r"^10 of 34 beats taken and 0 of 31 lines sent\b", None),
    ],
    "ring_stall_wait": [
        ("unchecked_room.patch", r"^DONE read 8000003c before ring \(5, 0\) got credit\b",
         r"^scatter_alloc\.sv:\d+: room check 0 against the flags' lookup 1$"),
        ("unmended_room_flags.patch", r"^0 of 31 other lines sent\b", None),
    ],
    "ring_stall_backpressure": [
        ("unmended_room_flags.patch", r"^5 of 15 beats taken\b", None),
    ],
    "queued_reset": [
        ("unmended_queue_count.patch",
         "^" + "; ".join([
             r"5 taken, read pointer 1 at the fall, even edges: STATUS 0x00000071 decoded at pclk edge 2 after the fall",
             r"1 taken, read pointer 5 at the fall, even edges: STATUS 0x00000031 decoded at pclk edge 2 after the fall",
             r"5 taken, read pointer 1 at the fall, odd edges: STATUS 0x00000021 decoded at pclk edge 1 after the fall",
             r"1 taken, read pointer 5 at the fall, odd edges: STATUS 0x00000021 decoded at pclk edge 1 after the fall",
         ]) + "$",
         None),
    ],
}

SUMMARY = re.compile(r"^directed_tb: (PASS|FAIL) (\S+?)(?:: (.*))?$")
ERROR = re.compile(r"^directed_error: (\S+?):(\d+): (.*)$")


def bad_copy(out, patch):
    """Copies the RTL list into out/NAME and applies the patch there."""
    name = os.path.splitext(patch)[0]
    copy = os.path.join(out, name)
    shutil.rmtree(copy, ignore_errors=True)
    with open(os.path.join(ROOT, RTL_LIST)) as stream:
        files = stream.read().split()
    for file in files:
        os.makedirs(os.path.join(copy, os.path.dirname(file)), exist_ok=True)
        shutil.copy(os.path.join(ROOT, file), os.path.join(copy, file))

    result = subprocess.run(["patch", "-p1", "--batch", "--forward", "-i", os.path.join(HERE, patch)],
                            cwd=copy, capture_output=True, text=True)
    if result.returncode != 0 or re.search(r"FAILED|rejects|fuzz", result.stdout):
        sys.stdout.write(result.stdout + result.stderr)
        raise SystemExit(f"directed: {patch} does not apply to a copy of the RTL")

    file_list = os.path.join(copy, "rtl.f")
    with open(file_list, "w") as stream:
        stream.write("".join(os.path.join(copy, file) + "\n" for file in files))
    return file_list


def run(file_list, case, log):
    """Returns (status, verdict, reason, errors, seconds).

    verdict is None without exactly one summary line. errors lists the
    simulator's errors other than the testbench's own, as FILE:LINE: MESSAGE.
    """
    if os.path.exists(log):
        os.remove(log)
    start = time.monotonic()
    status = subprocess.run([os.path.join(ROOT, "tools/directed.sh"), file_list, case, log]).returncode
    seconds = time.monotonic() - start
    if not os.path.exists(log):
        return status, None, f"no log {log}", [], seconds
    with open(log, errors="replace") as stream:
        lines = stream.read().splitlines()
    summaries = [match for match in map(SUMMARY.match, lines) if match]
    errors = [f"{os.path.basename(match.group(1))}:{match.group(2)}: {match.group(3)}"
              for match in map(ERROR.match, lines)
              if match and match.group(3) != f"directed_tb: {case} failed"]
    if len(summaries) != 1 or summaries[0].group(2) != case:
        return status, None, f"{len(summaries)} summary lines for {case} in {log}", errors, seconds
    return status, summaries[0].group(1), summaries[0].group(3) or "", errors, seconds


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("case", nargs="?", choices=sorted(CASES))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)
    cases = [args.case] if args.case else list(CASES)

    lists = {}
    for case in cases:
        for patch, _, _ in CASES[case]:
            if patch not in lists:
                lists[patch] = bad_copy(out, patch)

    results = []
    for case in cases:
        runs = [("rtl", RTL_LIST, None, None)]
        runs += [(patch, lists[patch], reason_pattern, error_pattern)
                 for patch, reason_pattern, error_pattern in CASES[case]]
        for label, file_list, reason_pattern, error_pattern in runs:
            name = "rtl" if label == "rtl" else os.path.splitext(label)[0]
            log = os.path.join(out, f"{case}_{name}.log")
            status, verdict, reason, errors, seconds = run(file_list, case, log)

            # Every simulator error must match the copy's own pattern, and a
            # run with no pattern must report none.
            if error_pattern is None:
                errors_good = not errors
            else:
                errors_good = bool(errors) and all(re.search(error_pattern, error) for error in errors)

            if verdict is None:
                good = False
                seen = f"runner failure, {reason}, exit {status}"
            elif label == "rtl":
                good = verdict == "PASS" and status == 0 and errors_good
                seen = f"{verdict}{': ' + reason if reason else ''}, exit {status}"
            else:
                good = (verdict == "FAIL" and status == 1 and errors_good
                        and re.search(reason_pattern, reason) is not None)
                seen = f"{verdict}: {reason}, exit {status}"
                if verdict == "FAIL" and status == 1 and re.search(reason_pattern, reason) is None:
                    seen += f" (expected /{reason_pattern}/)"
            if errors:
                seen += f", {len(errors)} simulator errors, first {errors[0]}"
            if verdict is not None and not errors_good:
                seen += f" (expected {'none' if error_pattern is None else '/' + error_pattern + '/'})"
            print(f"directed: {'ok ' if good else 'BAD'} {case} on {label}: {seen}, "
                  f"{seconds:.1f} s, log {log}", flush=True)
            results.append(good)

    passed = results.count(True)
    print(f"directed: {passed} passed, {len(results) - passed} failed")
    return 0 if passed == len(results) else 1


if __name__ == "__main__":
    sys.exit(main())
