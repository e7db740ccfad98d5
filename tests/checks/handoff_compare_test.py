"""Cases for the judge of make handoff-compare (scripts/handoff_compare.py).

Each case writes the fourteen tables that the judge reads into a folder of
its own, all from tests/cases/handoff_compare/ports.csv, changes one of them,
runs the judge and checks its exit status and the message that names the
fault. Run by make check-handoff-judge.
"""

import csv
import pathlib
import subprocess
import sys
import tempfile

ROOT = pathlib.Path(__file__).resolve().parents[2]
BASE = ROOT / "tests/cases/handoff_compare/ports.csv"
JUDGE = ROOT / "scripts/handoff_compare.py"
NAMES = ([f"{view}_{mode}_{corner}" for view in ("port", "own") for mode in ("func", "shift")
          for corner in ("slow", "fast")]
         + [f"{view}_func_{corner}{suffix}" for view in ("port", "model") for corner in ("slow", "fast")
            for suffix in ("", "_stress") if not (view == "port" and suffix == "")])


def rows():
    with open(BASE) as table:
        return list(csv.reader(table))


def write(folder, name, table):
    with open(folder / f"{name}.csv", "w", newline="") as handle:
        csv.writer(handle).writerows(table)


def shifted(table, port, column, delta):
    changed = [list(row) for row in table]
    for row in changed[1:]:
        if row[0] == port:
            row[column] = "" if delta is None else f"{float(row[column]) + delta:.6f}"
    return changed


def case(label, change, expect_pass, expect_text=""):
    with tempfile.TemporaryDirectory() as scratch:
        folder = pathlib.Path(scratch)
        for name in NAMES:
            write(folder, name, rows())
        change(folder)
        result = subprocess.run([sys.executable, str(JUDGE), "--folder", str(folder), "--run", "case"],
                                capture_output=True, text=True)
        output = result.stdout + result.stderr
        passed = result.returncode == 0
        good = passed == expect_pass and expect_text in output
        print(f"{'ok  ' if good else 'FAIL'} {label}: judge {'passed' if passed else 'failed'}"
              + ("" if good else f"\n{output}"))
        return good


CASES = [
    ("all views equal", lambda folder: None, True, "compare: PASS"),
    ("a port file 1 ps more pessimistic", lambda folder: write(
        folder, "port_func_slow", shifted(rows(), "smp_valid", 2, -0.001)), True, "compare: PASS"),
    ("a port file with one setup budget eased by 1 ps", lambda folder: write(
        folder, "port_shift_fast", shifted(rows(), "host_ack", 2, 0.001)), False,
     "port file shift fast: host_ack setup"),
    ("a port file with one hold budget eased", lambda folder: write(
        folder, "port_func_fast", shifted(rows(), "smp_valid", 3, 0.010)), False,
     "port file func fast: smp_valid hold"),
    ("a port file that leaves a timed port unconstrained", lambda folder: write(
        folder, "port_func_slow", shifted(rows(), "core_rst_n", 2, None)), False, "is unconstrained"),
    ("a model 14 ps off", lambda folder: write(
        folder, "model_func_slow", shifted(rows(), "smp_ready", 2, 0.014)), True, "compare: PASS"),
    ("a model 16 ps off", lambda folder: write(
        folder, "model_func_fast_stress", shifted(rows(), "smp_ready", 3, -0.016)), False,
     "model fast stress: smp_ready hold differs by -16.0 ps"),
    ("a model that leaves a port untimed", lambda folder: write(
        folder, "model_func_slow", shifted(rows(), "host_req", 2, None)), False, "timed in one view only"),
    ("a slack that is no number", lambda folder: write(
        folder, "own_shift_slow", [row if row[0] != "smp_ready" else [row[0], row[1], "n/a", row[3]]
                                   for row in rows()]), False, "is no number"),
    ("a missing table", lambda folder: (folder / "own_func_fast.csv").unlink(), False, "own_func_fast.csv"),
    ("an empty table", lambda folder: write(folder, "model_func_fast", rows()[:1]), False, "no ports"),
]

if __name__ == "__main__":
    results = [case(*entry) for entry in CASES]
    print(f"handoff judge: {sum(results)} of {len(results)} cases as expected")
    sys.exit(0 if all(results) else 1)
