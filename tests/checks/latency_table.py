#!/usr/bin/env python3
"""Per-mode latency table from the latency runs, held to the interface document.

Each run's folder holds RUN.log, the simulation's output with the probe's
LATENCY lines, and RUN.status, the simulator's exit code. A run fails when its
status is not 0, the bench did not end with BENCH PASS, a symbol was not timed,
the probe and the bench disagree, any symbol's L_mode differs from the table in
the interface document (Latency) or from another symbol's, or a symbol's last
carrier leaves more than 20,000 cycles after the last sample of s + P. It also
fails when the timed symbols do not span a whole frame and one more, with a
frame start and a window step between two of them.

To see it fail, give it a copy of the interface document with one L_mode
changed (make check-latency LATENCY_INTERFACE=copy.rst), or edit one
"LATENCY symbol" line of a copied log and point --view at the copy. The short
cases of the testbench's own mode runs fail the frame and window-step rules
(make check-latency-rtl LATENCY_CASES=tests/cases). The sign-off's fault
readout_stage plants one more readout stage with tests/faults/readout_stage.patch
and runs make check-latency-rtl LATENCY_RUNS=mode_e.
"""

import argparse
import re
import subprocess
import sys
from datetime import datetime, timezone
from pathlib import Path

SYMBOL_CYCLE_LIMIT = 20000
FAIL_LINES_SHOWN = 4
MODES = "ABCDE"


def interface_table(path):
    """L_mode and C of each mode from the table in the Latency section."""
    text = Path(path).read_text()
    match = re.search(r"^Latency\n-+\n(.*?)(?=^\S[^\n]*\n[-=~^]+\n|\Z)", text, re.S | re.M)
    if not match:
        raise SystemExit(f"latency: no Latency section in {path}")
    table = {}
    for line in match.group(1).splitlines():
        row = re.match(r"^([A-E])\s+([\d,]+)\s+(\d+)\s", line)
        if row:
            table[row.group(1)] = (int(row.group(2).replace(",", "")), int(row.group(3)))
    if sorted(table) != list(MODES):
        raise SystemExit(f"latency: the Latency table of {path} gives modes {sorted(table)}")
    return table


def read_run(folder, run):
    """What one run printed, or the reasons it can't be read."""
    log_path = folder / f"{run}.log"
    status_path = folder / f"{run}.status"
    faults = []
    if not log_path.exists() or not status_path.exists():
        return None, [f"{run}: no log or status in {folder}"]
    status = status_path.read_text().strip()
    if status != "0":
        faults.append(f"{run}: the simulation exited with {status}")
    lines = log_path.read_text(errors="replace").splitlines()

    result = {"symbols": [], "spans": [], "frame_starts": [], "window_steps": []}
    failures = [line for line in lines if line.startswith(("LATENCY FAIL", "BENCH FAIL"))]
    faults += [f"{run}: {line}" for line in failures[:FAIL_LINES_SHOWN]]
    if len(failures) > FAIL_LINES_SHOWN:
        faults.append(f"{run}: {len(failures) - FAIL_LINES_SHOWN} more FAIL lines in {log_path}")
    for line in lines:
        case = re.match(r"LATENCY case \S+ mode (\d) symbols (\d+) carriers (\d+) expected (\d+) frame (\d+)", line)
        if case:
            result.update(mode=MODES[int(case.group(1))], expected_symbols=int(case.group(2)),
                          carriers=int(case.group(3)), case_latency=int(case.group(4)),
                          frame=int(case.group(5)))
        first = re.match(r"LATENCY symbol (\d+) first carrier (\d+) cycles after sample (\d+)", line)
        if first:
            result["symbols"].append(int(first.group(2)))
        last = re.match(r"LATENCY symbol (\d+) last carrier (\d+) cycles", line)
        if last:
            result["spans"].append(int(last.group(2)))
        frame = re.match(r"LATENCY symbol (\d+) starts a frame", line)
        if frame:
            result["frame_starts"].append(int(frame.group(1)))
        step = re.match(r"LATENCY symbol (\d+) released after a window step of (-?\d+)", line)
        if step:
            result["window_steps"].append((int(step.group(1)), int(step.group(2))))
        summary = re.match(r"LATENCY summary symbols (\d+) min (\d+) max (\d+) symbol_cycles (\d+) "
                           r"frame_starts (\d+) window_steps (\d+) faults (\d+)", line)
        if summary:
            result["summary"] = tuple(int(value) for value in summary.groups())
        bench = re.match(r"\S+: L_mode measured (\d+) cycles, symbol_cycles (\d+)", line)
        if bench:
            result["bench"] = (int(bench.group(1)), int(bench.group(2)))

    bench_lines = [line for line in lines if line.startswith("BENCH ")]
    if not bench_lines or bench_lines[-1] != "BENCH PASS":
        faults.append(f"{run}: the bench did not end with BENCH PASS")
    for key, what in (("mode", "case line"), ("summary", "summary line"), ("bench", "bench's L_mode line")):
        if key not in result:
            faults.append(f"{run}: no {what} in the log")
    return result, faults


def judge(run, result, table):
    faults = []
    mode = result["mode"]
    latency_table, carriers_table = table[mode]
    symbols = result["symbols"]

    # Each symbol timed, even in a run that stopped early
    off = [index for index, latency in enumerate(symbols) if latency != latency_table]
    if off:
        faults.append(f"{run}: symbol {off[0]} left {symbols[off[0]]} cycles after its sample, L_{mode} is {latency_table}")
    if len(off) > 1:
        faults.append(f"{run}: {len(off)} of {len(symbols)} timed symbols are off L_{mode}")
    if symbols and min(symbols) != max(symbols):
        faults.append(f"{run}: L_mode ranges from {min(symbols)} to {max(symbols)}")
    if len(symbols) != result["expected_symbols"] or not symbols:
        faults.append(f"{run}: {len(symbols)} of {result['expected_symbols']} symbols timed")
        return faults
    if result["carriers"] != carriers_table:
        faults.append(f"{run}: {result['carriers']} carriers a symbol, the table gives {carriers_table}")

    # What the timed symbols cross
    inside_starts = [symbol for symbol in result["frame_starts"] if symbol > 0]
    steps = result["window_steps"]
    if len(symbols) <= result["frame"]:
        faults.append(f"{run}: {len(symbols)} symbols timed, not a whole frame of {result['frame']} and one more")
    if not inside_starts:
        faults.append(f"{run}: no frame start between two timed symbols")
    if not steps:
        faults.append(f"{run}: no window step between two timed symbols")

    spans = result["spans"]
    if len(spans) != len(symbols):
        faults.append(f"{run}: {len(spans)} last carriers for {len(symbols)} symbols")
    elif max(spans) > SYMBOL_CYCLE_LIMIT:
        faults.append(f"{run}: a symbol took {max(spans)} cycles, over the specification's {SYMBOL_CYCLE_LIMIT}")
    # A missing summary or bench line is already a fault of read_run
    if "summary" in result:
        count, low, high, span, starts, step_count, probe_faults = result["summary"]
        if ((count, low, high, starts, step_count, probe_faults)
                != (len(symbols), min(symbols), max(symbols), len(inside_starts), len(steps), 0)
                or (spans and span != max(spans))):
            faults.append(f"{run}: the probe's summary {result['summary']} does not match its symbol lines")
    if "bench" in result and result["bench"] != (symbols[0], max(spans or [0])):
        faults.append(f"{run}: the bench measured {result['bench']}, the probe {symbols[0]} and {max(spans or [0])}")
    if result["case_latency"] not in (0, latency_table):
        faults.append(f"{run}: the case expects {result['case_latency']}, the table {latency_table}")
    return faults


def step_counts(steps):
    """Window steps as the number forward and back, such as +6 -1."""
    forward = sum(1 for _, step in steps if step > 0)
    back = sum(1 for _, step in steps if step < 0)
    words = ([f"+{forward}"] if forward else []) + ([f"-{back}"] if back else [])
    return " ".join(words) or "none"


def source_state():
    """The commit the runs were made on, and whether the design or the bench differed from it."""
    try:
        commit = subprocess.run(["git", "rev-parse", "--short=7", "HEAD"], capture_output=True,
                                text=True, check=True).stdout.strip()
        changed = subprocess.run(["git", "status", "--porcelain", "--", "rtl", "tb", "tests/cases",
                                  "tests/checks", "design.json"], capture_output=True, text=True,
                                 check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        return "an unknown commit"
    return f"commit {commit}" + (" with uncommitted changes to the design, bench or cases" if changed else "")


def file_dates(files):
    """When each named file was written, as a sentence."""
    dates = []
    for name, path in files:
        if Path(path).exists():
            stamp = datetime.fromtimestamp(Path(path).stat().st_mtime, timezone.utc)
            dates.append(f"the {name} at {stamp:%Y-%m-%d %H:%M} UTC")
        else:
            dates.append(f"the {name} is missing")
    if not dates:
        return ""
    return " Of the files they read, " + ", ".join(dates) + "."


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--interface", required=True)
    parser.add_argument("--out", help="the table to write; without it the runs are only judged")
    parser.add_argument("--cases", required=True, help="the folder of the cases that the runs read")
    parser.add_argument("--command", required=True, help="the command that writes the table")
    parser.add_argument("--dated", nargs=2, action="append", default=[], metavar=("NAME", "FILE"),
                        help="a file whose date the table gives")
    parser.add_argument("--view", nargs="+", action="append", required=True,
                        metavar=("NAME FOLDER", "RUN"), help="a view, its log folder and its runs")
    arguments = parser.parse_args()

    table = interface_table(arguments.interface)
    rows = []
    faults = []
    for view in arguments.view:
        if len(view) < 3:
            raise SystemExit("latency: --view needs a name, a folder and at least one run")
        name, folder, runs = view[0], Path(view[1]), view[2:]
        for run in runs:
            result, read_faults = read_run(folder, run)
            faults += read_faults
            if result is None or "mode" not in result:
                rows.append((run, name) + ("-",) * 8 + ("FAIL",))
                continue
            run_faults = read_faults + judge(run, result, table)
            faults += run_faults[len(read_faults):]
            symbols = result["symbols"]
            starts = [str(symbol) for symbol in result["frame_starts"] if symbol > 0]
            rows.append((run, name, result["mode"], f"{table[result['mode']][0]:,}",
                         str(len(symbols)), ", ".join(starts) or "none",
                         step_counts(result["window_steps"]),
                         f"{min(symbols):,}" if symbols else "-",
                         f"{max(symbols):,}" if symbols else "-",
                         f"{max(result['spans']):,}" if result["spans"] else "-",
                         "FAIL" if run_faults else "pass"))

    headings = ("run", "view", "mode", "L_mode", "symbols", "frame start", "window steps",
                "min", "max", "symbol cycles", "result")
    widths = [max(len(str(cell)) for cell in column) for column in zip(headings, *rows)]
    rule = " ".join("=" * width for width in widths)
    lines = [
        f".. Generated by {arguments.command} (tests/checks/latency_table.py); do not edit.",
        "",
        "Measured latency",
        "================",
        "",
        "Every symbol of each run is timed twice, by the top-level testbench and by a",
        "probe at the ports, from the transfer of the last sample of s + P to the edge",
        "that raises car_valid for the first carrier of s. Each run reads the case of",
        f"its mode under {arguments.cases}, which holds a whole frame and one more",
        "symbol. L_mode is the table value of the interface document (Latency), and",
        "min and max are taken over every symbol of the run.",
        "",
        "Frame start gives the timed symbols after the first that were sent with",
        "car_frame_start. Window steps counts the timed symbols whose release sample",
        "lies one sample later (+) or earlier (-) than a whole symbol after the one",
        "before, because the timing loop moved the FFT window. Symbol cycles is the",
        "largest count from the release sample to the transfer of the last carrier of",
        f"s, against the specification's {SYMBOL_CYCLE_LIMIT:,}.",
        "",
        "The RTL runs start with every register at zero. The synthesized netlist and",
        "the netlist written from the routed layout run with the PDK's cell and memory",
        "models from unknown values.",
        "",
        f"The runs were made on {source_state()}." + file_dates(arguments.dated),
        "",
        rule,
        " ".join(heading.ljust(width) for heading, width in zip(headings, widths)).rstrip(),
        rule,
    ]
    for row in rows:
        lines.append(" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    if arguments.out:
        Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
        Path(arguments.out).write_text("\n".join(lines) + "\n")

    print("\n".join(lines[lines.index(rule):]))
    for fault in faults:
        print(f"latency: {fault}")
    if faults:
        print(f"latency: FAIL, {len(faults)} fault(s)")
        return 1
    print(f"latency: pass, table written to {arguments.out}" if arguments.out else "latency: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
