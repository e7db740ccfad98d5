#!/usr/bin/env python3
"""Compares the testbench trace of each mode with the model's expected trace.

Usage: check_trace.py VECTORS_DIR LOG...

Every line must match. The logs must show one pilot-phase and one time-phase
length per mode, since the phases are data-independent. Exits 1 on any
difference, a missing file or an unparsed line.
"""

import os
import re
import sys

MODES = "ABCDE"


def main():
    vectors = sys.argv[1]
    logs = sys.argv[2:]
    failures = 0
    for mode in MODES:
        directory = os.path.join(vectors, mode)
        try:
            expected = open(os.path.join(directory, "expected.txt")).read().splitlines()
            traced = open(os.path.join(directory, "trace.txt")).read().splitlines()
        except OSError as error:
            print(f"FAIL mode {mode}: {error}")
            failures += 1
            continue
        mismatch = next((i for i, (a, b) in enumerate(zip(expected, traced)) if a != b), None)
        if mismatch is None and len(expected) != len(traced):
            mismatch = min(len(expected), len(traced))
        if mismatch is not None:
            want = expected[mismatch] if mismatch < len(expected) else "(end)"
            got = traced[mismatch] if mismatch < len(traced) else "(end)"
            print(f"FAIL mode {mode}: line {mismatch + 1}: the model gives '{want}', the RTL '{got}'")
            failures += 1
        else:
            print(f"mode {mode}: {len(expected)} lines match")
    for log in logs:
        text = open(log).read()
        pilot = set(re.findall(r"pilot phase (\d+) cycles", text))
        time = set(re.findall(r"time phase (\d+) cycles", text))
        match = re.search(r"CYCLES mode (\d)", text)
        if not match or len(pilot) != 1 or len(time) != 1:
            print(f"FAIL {log}: phase lengths {sorted(pilot)} and {sorted(time)}")
            failures += 1
            continue
        print(f"mode {MODES[int(match.group(1))]}: pilot phase {pilot.pop()} cycles, "
              f"time phase {time.pop()} cycles")
    print("FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
