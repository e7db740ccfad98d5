#!/usr/bin/env python3
"""Power of release 3.0 against its base, and the saving of each change.

Reads the report.json of sign-off runs (whole workload and steady
reception) of the base, of the release and of the layouts between them,
the estimates of doc/power_tables.rst and doc/power_tables_steady.rst, and
the instance power of two runs for the capture registers, and writes a
reStructuredText file for the specification and the README.
"""

import argparse
import csv
import json
import re
import sys
from pathlib import Path

from integration_tables import table

PARTS = [("power_mw", "total"), ("clock_power_mw", "clock"), ("sequential_power_mw", "sequential"),
         ("combinational_power_mw", "combinational"), ("macro_power_mw", "memories")]
CAPTURE = re.compile(r"^u_(ring0|ring1|cs0|cs1|cs2|pilot|twiddle|taps)\.(read_data|read_due|u_capture_gate)")


def fail(text):
    sys.exit(f"power results: FAIL, {text}")


def figures(folder):
    path = Path(folder) / "report.json"
    if not path.is_file():
        fail(f"no {path}")
    report = json.loads(path.read_text())
    power = report.get("checks", {}).get("power")
    if not power or power.get("status") != "pass":
        fail(f"{path} has no passing power check")
    values = {}
    for key, _ in PARTS:
        if key not in power.get("figures", {}):
            fail(f"{path} has no {key}")
        values[key] = power["figures"][key]["value"]
    return values


def capture_mw(folder):
    path = Path(folder) / "power" / "instances.tsv"
    if not path.is_file():
        fail(f"no {path}")
    total = 0.0
    found = 0
    with path.open() as handle:
        rows = csv.DictReader(handle, delimiter="\t")
        for row in rows:
            if CAPTURE.match(row["instance"]):
                total += float(row["total_w"])
                found += 1
    if found == 0:
        fail(f"no capture register in {path}")
    return total * 1e3


def estimates(path):
    text = Path(path).read_text()
    values = dict(re.findall(r"^\.\. \|(\w+)\| replace:: ([\d.]+)%?$", text, re.M))
    keys = ["change_groups_mw", "change_register_active_mw", "change_captures_mw", "change_plain_mw"]
    prefix = "steady_" if "steady_change_groups_mw" in values else ""
    out = []
    for key in keys:
        name = prefix + key
        if name not in values:
            if prefix and key == "change_register_active_mw":
                out.append(0.0)
                continue
            fail(f"{path} has no |{name}|")
        out.append(float(values[name]))
    return out


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("out")
    parser.add_argument("--base", nargs=2, required=True, metavar=("WHOLE", "STEADY"))
    parser.add_argument("--change1", nargs=2, required=True, metavar=("WHOLE", "STEADY"),
                        help="runs of the layout with change 1 alone")
    parser.add_argument("--change3", nargs=2, required=True, metavar=("WHOLE", "STEADY"),
                        help="runs of the layout with changes 1 to 3")
    parser.add_argument("--release", nargs=2, required=True, metavar=("WHOLE", "STEADY"))
    parser.add_argument("--names", nargs=4, required=True,
                        metavar=("BASE", "CHANGE1", "CHANGE3", "RELEASE"), help="run names")
    parser.add_argument("--estimates", nargs=2, default=["doc/power_tables.rst", "doc/power_tables_steady.rst"])
    options = parser.parse_args()

    runs = {name: [figures(folder) for folder in folders] for name, folders in
            (("base", options.base), ("change1", options.change1), ("change3", options.change3),
             ("release", options.release))}
    base_name, change1_name, change3_name, release_name = options.names

    # Both figures with their parts
    rows = []
    for index, label in ((0, "workload"), (1, "steady")):
        base = runs["base"][index]
        release = runs["release"][index]
        rows.append([f"base, {label}"] + [f"{base[key]:.2f}" for key, _ in PARTS])
        rows.append([f"3.0, {label}"] + [f"{release[key]:.2f}" for key, _ in PARTS])
        savings = []
        for key, _ in PARTS:
            saving = round(base[key] - release[key], 2) + 0.0
            savings.append(f"{saving:.2f} ({100 * saving / base[key]:.1f}%)")
        rows.append([f"saving, {label}"] + savings)
    figures_table = table(["figure (mW)"] + [label for _, label in PARTS], rows).rstrip("\n")

    # Each change, estimated against measured
    estimated = [estimates(path) for path in options.estimates]
    measured = []
    for index in (0, 1):
        base = runs["base"][index]["power_mw"]
        change1 = runs["change1"][index]["power_mw"]
        change3 = runs["change3"][index]["power_mw"]
        release = runs["release"][index]["power_mw"]
        measured.append([base - change1, change1 - change3, change3 - release])
    # Changes 2 and 3 were laid out together, so they are measured together
    for values in estimated:
        values[1:3] = [values[1] + values[2]]
    names = ["1, register gates", "2 and 3, access and capture gates", "4, load enables"]
    rows = []
    for number, name in enumerate(names):
        cells = [name]
        for index in (0, 1):
            base = runs["base"][index]["power_mw"]
            cells.append(f"{estimated[index][number]:.2f} ({100 * estimated[index][number] / base:.1f}%)")
            cells.append(f"{measured[index][number]:.2f} ({100 * measured[index][number] / base:.1f}%)")
        rows.append(cells)
    totals = ["1 to 4"]
    for index in (0, 1):
        base = runs["base"][index]["power_mw"]
        total_estimate = sum(estimated[index])
        total_measured = sum(measured[index])
        totals += [f"{total_estimate:.2f} ({100 * total_estimate / base:.1f}%)",
                   f"{total_measured:.2f} ({100 * total_measured / base:.1f}%)"]
    rows.append(totals)
    changes_table = table(["change (mW)", "workload, estimate", "measured", "steady, estimate",
                           "measured"], rows).rstrip("\n")

    values = {
        "release_mw": runs["release"][0]["power_mw"], "release_steady_mw": runs["release"][1]["power_mw"],
        "base_mw": runs["base"][0]["power_mw"], "base_steady_mw": runs["base"][1]["power_mw"],
    }
    lines = [
        f".. Generated by python3 scripts/power_results.py (make power-results) from runs {base_name}, "
        f"{change1_name}, {change3_name} and {release_name}; do not edit.",
        "",
        ".. results-values-start",
        "",
    ]
    for key, value in sorted(values.items()):
        lines.append(f".. |{key}| replace:: {value:.2f}")
    for index, suffix in ((0, ""), (1, "_steady")):
        base = runs["base"][index]["power_mw"]
        release = runs["release"][index]["power_mw"]
        lines.append(f".. |saving{suffix}_pct| replace:: {100 * (base - release) / base:.1f}%")
        lines.append(f".. |change1{suffix}_mw| replace:: {runs['change1'][index]['power_mw']:.2f}")
        lines.append(f".. |change3{suffix}_mw| replace:: {runs['change3'][index]['power_mw']:.2f}")
        captures = capture_mw(options.change1[index]) - capture_mw(options.change3[index])
        lines.append(f".. |captures{suffix}_mw| replace:: {captures:.2f}")
    lines += ["", ".. results-values-end", "", ".. results-figures-start", "", figures_table, "",
              ".. results-figures-end", "", ".. results-changes-start", "", changes_table, "",
              ".. results-changes-end", ""]
    Path(options.out).write_text("\n".join(lines))
    print(f"power results: 3.0 {values['release_mw']:.2f} and {values['release_steady_mw']:.2f} mW, "
          f"base {values['base_mw']:.2f} and {values['base_steady_mw']:.2f} mW")


if __name__ == "__main__":
    main()
