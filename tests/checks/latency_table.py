#!/usr/bin/env python3
"""Per-mode latency table from the mode runs, held to the interface document.

Each run's folder holds RUN.log, the simulation's output with the probe's
LATENCY lines, and RUN.status, the simulator's exit code. A run fails when its
status is not 0, the bench did not end with BENCH PASS, a symbol was not timed,
the probe and the bench disagree, any symbol's L_mode differs from the table in
the interface document (Latency) or from another symbol's, or a symbol's last
carrier leaves more than 20,000 cycles after the last sample of s + P.

To see it fail, give it a copy of the interface document with one L_mode
changed (make check-latency LATENCY_INTERFACE=copy.rst), or edit one
"LATENCY symbol" line of a copied log and point --view at the copy.
"""

import argparse
import re
import subprocess
import sys
from datetime import datetime, timezone
from pathlib import Path

SYMBOL_CYCLE_LIMIT = 20000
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

    result = {"symbols": [], "spans": []}
    for line in lines:
        if line.startswith("LATENCY FAIL") or line.startswith("BENCH FAIL"):
            faults.append(f"{run}: {line}")
        case = re.match(r"LATENCY case \S+ mode (\d) symbols (\d+) carriers (\d+) expected (\d+)", line)
        if case:
            result.update(mode=MODES[int(case.group(1))], expected_symbols=int(case.group(2)),
                          carriers=int(case.group(3)), case_latency=int(case.group(4)))
        first = re.match(r"LATENCY symbol (\d+) first carrier (\d+) cycles after sample (\d+)", line)
        if first:
            result["symbols"].append(int(first.group(2)))
        last = re.match(r"LATENCY symbol (\d+) last carrier (\d+) cycles", line)
        if last:
            result["spans"].append(int(last.group(2)))
        summary = re.match(r"LATENCY summary symbols (\d+) min (\d+) max (\d+) symbol_cycles (\d+) faults (\d+)", line)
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
    if len(symbols) != result["expected_symbols"] or not symbols:
        faults.append(f"{run}: {len(symbols)} of {result['expected_symbols']} symbols timed")
        return faults
    if result["carriers"] != carriers_table:
        faults.append(f"{run}: {result['carriers']} carriers a symbol, the table gives {carriers_table}")
    for index, latency in enumerate(symbols):
        if latency != latency_table:
            faults.append(f"{run}: symbol {index} left {latency} cycles after its sample, L_{mode} is {latency_table}")
    if min(symbols) != max(symbols):
        faults.append(f"{run}: L_mode ranges from {min(symbols)} to {max(symbols)}")
    spans = result["spans"]
    if len(spans) != len(symbols):
        faults.append(f"{run}: {len(spans)} last carriers for {len(symbols)} symbols")
    elif max(spans) > SYMBOL_CYCLE_LIMIT:
        faults.append(f"{run}: a symbol took {max(spans)} cycles, over the specification's {SYMBOL_CYCLE_LIMIT}")
    count, low, high, span, probe_faults = result["summary"]
    if (count, low, high, probe_faults) != (len(symbols), min(symbols), max(symbols), 0) or (spans and span != max(spans)):
        faults.append(f"{run}: the probe's summary {result['summary']} does not match its symbol lines")
    if result["bench"] != (symbols[0], max(spans or [0])):
        faults.append(f"{run}: the bench measured {result['bench']}, the probe {symbols[0]} and {max(spans or [0])}")
    if result["case_latency"] not in (0, latency_table):
        faults.append(f"{run}: the case expects {result['case_latency']}, the table {latency_table}")
    return faults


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
    parser.add_argument("--out", required=True)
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
            if read_faults:
                rows.append((run, name, "-", "-", "-", "-", "-", "-", "FAIL"))
                continue
            run_faults = judge(run, result, table)
            faults += run_faults
            symbols = result["symbols"]
            rows.append((run, name, result["mode"], f"{table[result['mode']][0]:,}",
                         str(len(symbols)), f"{min(symbols):,}" if symbols else "-",
                         f"{max(symbols):,}" if symbols else "-",
                         f"{max(result['spans']):,}" if result["spans"] else "-",
                         "FAIL" if run_faults else "pass"))

    headings = ("run", "view", "mode", "L_mode", "symbols", "min", "max", "symbol cycles", "result")
    widths = [max(len(str(cell)) for cell in column) for column in zip(headings, *rows)]
    rule = " ".join("=" * width for width in widths)
    lines = [
        f".. Generated by {arguments.command} (tests/checks/latency_table.py); do not edit.",
        "",
        "Measured latency",
        "================",
        "",
        "Every symbol of each mode run is timed twice, by the top-level testbench and by",
        "a probe at the ports, from the transfer of the last sample of s + P to the edge",
        "that raises car_valid for the first carrier of s. L_mode is the table value of",
        "the interface document (Latency), and min and max are taken over every symbol",
        "of the run. Symbol cycles is the largest count from that sample to the",
        f"transfer of the last carrier of s, against the specification's {SYMBOL_CYCLE_LIMIT:,}.",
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
    Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.out).write_text("\n".join(lines) + "\n")

    print("\n".join(lines[lines.index(rule):]))
    for fault in faults:
        print(f"latency: {fault}")
    if faults:
        print(f"latency: FAIL, {len(faults)} fault(s)")
        return 1
    print(f"latency: pass, table written to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
