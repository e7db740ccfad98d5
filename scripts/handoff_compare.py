"""Judge the hand-off's port timing (make handoff-compare).

Reads the tables that flow/handoff_compare.tcl writes, one per view, mode,
corner and case, and fails where
- a port file gives a port more setup or hold slack than the block's own
  constraints, or times a port that they time as unconstrained,
- a timing model's slack differs from the flat block's under the same port
  file by more than the tolerance, with the port constraints' driver and
  loads or with the stress case's slew and load,
- a table is missing, empty, names other ports than the others, or holds a
  line that doesn't parse.
"""

import argparse
import csv
import math
import sys

from integration_tables import table

# Largest difference in slack between a timing model and the flat block
TOLERANCE_NS = 0.015
# Rounding of the timer's slack; a port file is easier only beyond it. The
# timer keeps times in single precision, whose step is about 2 fs at the
# 30 ns slacks of shift, and a port file's setup slack there came out 2 fs
# above the block's own (run eco2-1), so the margin is 10 fs.
EPSILON_NS = 1e-5

EDGES = [("west", "smp_"), ("east", "car_"), ("north", "host_"), ("south", "scan_in"), ("south", "scan_out"),
         ("resets", "core_rst_n"), ("resets", "reg_rst_n"), ("test", "scan_mode"), ("test", "scan_en")]


def edge(port):
    for name, prefix in EDGES:
        if port.startswith(prefix):
            return name
    return "other"


def read(folder, name, failures):
    path = f"{folder}/{name}.csv"
    try:
        with open(path) as table:
            reader = csv.DictReader(table)
            if reader.fieldnames != ["port", "direction", "setup_slack_ns", "hold_slack_ns"]:
                failures.append(f"{path}: unexpected columns {reader.fieldnames}")
                return {}
            rows = {}
            for number, row in enumerate(reader, start=2):
                values = {}
                for key in ("setup_slack_ns", "hold_slack_ns"):
                    text = row[key]
                    if text == "":
                        values[key] = None
                        continue
                    try:
                        values[key] = float(text)
                    except ValueError:
                        failures.append(f"{path}:{number}: {key} '{text}' is no number")
                        values[key] = math.nan
                        continue
                    if not math.isfinite(values[key]):
                        failures.append(f"{path}:{number}: {key} '{text}' is not finite")
                rows[row["port"]] = (row["direction"], values["setup_slack_ns"], values["hold_slack_ns"])
    except OSError as error:
        failures.append(f"{path}: {error.strerror}")
        return {}
    if not rows:
        failures.append(f"{path}: no ports")
    return rows


def pairs(folder, left_name, right_name, label, failures):
    """(port, direction, check, left slack, right slack) of two tables that time the same ports."""
    left = read(folder, left_name, failures)
    right = read(folder, right_name, failures)
    if not left or not right:
        return
    if set(left) != set(right):
        failures.append(f"{label}: the two tables name different ports")
    for name in sorted(set(left) & set(right)):
        for index, check in ((1, "setup"), (2, "hold")):
            yield name, left[name][0], check, left[name][index], right[name][index]


def port_files(folder, modes, corners, failures, summary):
    """Port files against the block's own constraints: never easier."""
    for mode in modes:
        for corner in corners:
            for name, direction, check, mine, theirs in pairs(
                    folder, f"port_{mode}_{corner}", f"own_{mode}_{corner}", f"port files {mode} {corner}", failures):
                key = (mode, corner, edge(name), direction, check)
                entry = summary.setdefault(key, {"ports": 0, "exact": 0, "pessimism": -math.inf, "least": math.inf,
                                                 "untimed": 0})
                if theirs is None:
                    entry["untimed"] += 1
                    continue
                if mine is None:
                    failures.append(f"port file {mode} {corner}: {name} {check} is unconstrained, "
                                    f"the block's own constraints give {theirs:.4f} ns")
                    continue
                entry["ports"] += 1
                if mine > theirs + EPSILON_NS:
                    failures.append(f"port file {mode} {corner}: {name} {check} slack {mine:.4f} ns, "
                                    f"the block's own constraints give {theirs:.4f} ns")
                entry["pessimism"] = max(entry["pessimism"], theirs - mine)
                entry["least"] = min(entry["least"], theirs - mine)
                if abs(theirs - mine) <= 1e-4 + EPSILON_NS:
                    entry["exact"] += 1


def models(folder, corners, cases, failures, summary):
    """Timing models against the flat block under the same port file."""
    for case in cases:
        suffix = "" if case == "ports" else "_stress"
        for corner in corners:
            for name, direction, check, ours, its in pairs(
                    folder, f"port_func_{corner}{suffix}", f"model_func_{corner}{suffix}",
                    f"model {corner} {case}", failures):
                key = (case, corner, edge(name), direction, check)
                entry = summary.setdefault(key, {"ports": 0, "low": 0.0, "high": 0.0})
                if ours is None and its is None:
                    continue
                if ours is None or its is None:
                    failures.append(f"model {corner} {case}: {name} {check} is timed in one view only")
                    continue
                difference = its - ours
                entry["ports"] += 1
                entry["low"] = min(entry["low"], difference)
                entry["high"] = max(entry["high"], difference)
                if abs(difference) > TOLERANCE_NS:
                    failures.append(f"model {corner} {case}: {name} {check} differs by "
                                    f"{difference * 1000:+.1f} ps")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True)
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--run", required=True)
    parser.add_argument("--rst", help="prefix of the two tables written for the integration notes")
    options = parser.parse_args()

    failures = []
    ports_summary = {}
    model_summary = {}
    port_files(options.folder, options.modes, options.corners, failures, ports_summary)
    models(options.folder, options.corners, ["ports", "stress"], failures, model_summary)

    def side_name(side, direction):
        return f"{side} {direction}s" if side not in ("resets", "test") else f"{side}"

    port_rows = []
    groups = sorted({key[:4] for key in ports_summary})
    for mode, corner, side, direction in groups:
        setup = ports_summary.get((mode, corner, side, direction, "setup"), {})
        hold = ports_summary.get((mode, corner, side, direction, "hold"), {})
        cells = []
        for entry in (setup, hold):
            if entry.get("ports"):
                cells += [f"{entry['exact']} of {entry['ports']}",
                          f"{entry['least'] * 1000:+.1f} to {entry['pessimism'] * 1000:+.1f}"]
            else:
                cells += ["untimed", ""]
        port_rows.append([mode, corner, side_name(side, direction)] + cells)
    model_rows = []
    beyond = {}
    for case, corner, side, direction in sorted({key[:4] for key in model_summary}):
        cells = []
        for check in ("setup", "hold"):
            entry = model_summary.get((case, corner, side, direction, check), {})
            if entry.get("ports"):
                cells += [f"{entry['low'] * 1000:+.1f} to {entry['high'] * 1000:+.1f}"]
            else:
                cells += ["untimed"]
        model_rows.append([case, corner, side_name(side, direction)] + cells)
    for failure in failures:
        if failure.startswith("model ") and "differs by" in failure:
            where, rest = failure.split(": ", 1)
            port, check = rest.split()[:2]
            value = float(rest.split("differs by ")[1].split()[0])
            beyond.setdefault((where, check), []).append((port, value))

    port_heading = ["mode", "corner", "pins", "setup exact", "setup own less file (ps)", "hold exact",
                    "hold own less file (ps)"]
    model_heading = ["case", "corner", "pins", "setup (ps)", "hold (ps)"]
    print(table(port_heading, port_rows))
    print(table(model_heading, model_rows))
    easiest = max((entry["pessimism"] for entry in ports_summary.values() if entry["ports"]), default=math.nan)
    worst = max((max(-entry["low"], entry["high"]) for entry in model_summary.values() if entry["ports"]),
                default=math.nan)
    print(f"compare: port files at most {easiest * 1000:.1f} ps pessimistic, never easier than the block's own "
          f"constraints" if not any(f.startswith("port file") for f in failures) else
          "compare: some port files are easier than the block's own constraints")
    print(f"compare: models at most {worst * 1000:.1f} ps from the flat block, tolerance {TOLERANCE_NS * 1000:.0f} ps")
    beyond_lines = []
    for (where, check), entries in sorted(beyond.items()):
        values = [value for _, value in entries]
        names = ", ".join(port for port, _ in entries[:6]) + (f" and {len(entries) - 6} more" if len(entries) > 6 else "")
        beyond_lines.append(f"{where}, {check}: {len(entries)} port{'s' if len(entries) > 1 else ''}, {min(values):+.1f} to {max(values):+.1f} ps ({names})")
    for line in beyond_lines:
        print(f"compare: beyond the tolerance: {line}")

    if options.rst:
        stamp = f".. Generated by scripts/handoff_compare.py (make handoff-compare) from the layout of run {options.run}.\n\n"
        with open(f"{options.rst}_ports.rst", "w") as rst:
            rst.write(stamp)
            rst.write("A port is exact where the port file's slack and the block's own agree within 0.1 ps. "
                      "Own less file is the block's own slack less the port file's, least to most over the pins "
                      "of the row; a negative figure is slack that the port file gives and the block's own "
                      "constraints don't. Untimed: no path under either.\n\n")
            rst.write(table(port_heading, port_rows))
        with open(f"{options.rst}_models.rst", "w") as rst:
            rst.write(stamp)
            rst.write("Model less flat block, least to most over the pins of the row: with the port constraints' "
                      "driver and loads (ports), and with a 0.5 ns slew on every data input and a 0.1 pF load on "
                      "every output (stress).\n\n")
            rst.write(table(model_heading, model_rows))
            rst.write(f"\nThe tolerance is {TOLERANCE_NS * 1000:.0f} ps. ")
            if beyond_lines:
                rst.write("Beyond it:\n\n" + "".join(f"* {line}\n" for line in beyond_lines))
            else:
                rst.write("Every port is within it.\n")

    for failure in failures:
        print(f"compare: FAIL {failure}")
    if failures:
        sys.exit(1)
    print("compare: PASS")


if __name__ == "__main__":
    main()
