"""Cases for the layer by layer GDS compare (scripts/mask_compare.py)."""

import argparse
import pathlib
import re
import subprocess
import sys
import tempfile

import klayout.db as db

ROOT = pathlib.Path(__file__).resolve().parents[2]

ACTIV = (1, 0)
GATPOLY = (5, 0)
CONT = (6, 0)
METAL1 = (8, 0)
VIA1 = (19, 0)
METAL2 = (10, 0)
TEXT = (63, 0)
UNMAPPED = (235, 4)


# Layout in nm
def draw(change=None, top_name="demod"):
    layout = db.Layout()
    layout.dbu = 0.001
    layers = {number: layout.layer(*number) for number in (ACTIV, GATPOLY, CONT, METAL1, VIA1, METAL2, TEXT, UNMAPPED)}

    gate = layout.create_cell("gate")
    gate.shapes(layers[ACTIV]).insert(db.Box(0, 500, 2000, 1500))
    gate.shapes(layers[GATPOLY]).insert(db.Box(900, 0, 1100, 2000))
    gate.shapes(layers[CONT]).insert(db.Box(300, 900, 460, 1060))
    gate.shapes(layers[CONT]).insert(db.Box(1540, 900, 1700, 1060))
    gate.shapes(layers[METAL1]).insert(db.Box(200, 800, 560, 1800))
    gate.shapes(layers[METAL1]).insert(db.Box(1440, 800, 1800, 1800))
    gate.shapes(layers[TEXT]).insert(db.Text("gate", db.Trans(1000, 1000)))
    gate.shapes(layers[UNMAPPED]).insert(db.Box(0, 0, 2000, 2000))

    via = layout.create_cell("via1")
    via.shapes(layers[METAL1]).insert(db.Box(-150, -150, 150, 150))
    via.shapes(layers[VIA1]).insert(db.Box(-95, -95, 95, 95))
    via.shapes(layers[METAL2]).insert(db.Box(-150, -150, 150, 150))

    top = layout.create_cell(top_name)
    instances = {
        "left": top.insert(db.CellInstArray(gate.cell_index(), db.Trans(0, 0))),
        "right": top.insert(db.CellInstArray(gate.cell_index(), db.Trans(4000, 0))),
        "via": top.insert(db.CellInstArray(via.cell_index(), db.Trans(380, 1600))),
    }
    top.shapes(layers[METAL2]).insert(db.Path([db.Point(380, 1600), db.Point(5620, 1600)], 300))
    top.shapes(layers[METAL1]).insert(db.Box(5440, 1500, 5800, 3000))

    if change:
        change(layout, layers, {"gate": gate, "via": via, "top": top}, instances)
    return layout


def reroute(layout, layers, cells, instances):
    top = cells["top"]
    for shape in top.shapes(layers[METAL2]).each():
        shape.path = db.Path([db.Point(380, 1600), db.Point(380, 2600), db.Point(5620, 2600)], 300)
    top.shapes(layers[VIA1]).insert(db.Box(5525, 2505, 5715, 2695))


def move_contact(layout, layers, cells, instances):
    for shape in cells["gate"].shapes(layers[CONT]).each():
        if shape.box.left == 300:
            shape.box = shape.box.moved(0, 100)


def move_gate(layout, layers, cells, instances):
    instances["right"].transform(db.Trans(500, 0))


def covered_activ(layout, layers, cells, instances):
    cells["top"].shapes(layers[ACTIV]).insert(db.Box(4200, 600, 5800, 1400))


def change_unmapped(layout, layers, cells, instances):
    cells["top"].shapes(layers[UNMAPPED]).insert(db.Box(9000, 0, 9500, 500))


def move_label(layout, layers, cells, instances):
    for shape in cells["gate"].shapes(layers[TEXT]).each():
        shape.text = db.Text("gate", db.Trans(1200, 1000))


CASES = [
    # label, change of the new file, exit status, differing layers, text expected
    ("identical copy", None, 0, set(), "masks: 0 layers differ: none"),
    ("Metal2 rerouted with a new Via1", reroute, 0, {"Metal2.drawing 10/0", "Via1.drawing 19/0"}, ""),
    ("one contact moved in the gate cell", move_contact, 1, {"Cont.drawing 6/0"},
     "masks FAIL: Cont.drawing 6/0 differs (0.064000 um2)"),
    ("one gate cell moved by 0.5 um", move_gate, 1,
     {"Activ.drawing 1/0", "GatPoly.drawing 5/0", "Cont.drawing 6/0", "Metal1.drawing 8/0", "TEXT.drawing 63/0",
      "unmapped 235/4"}, "masks FAIL: Activ.drawing 1/0 differs (1.000000 um2)"),
    ("a top-level Activ box inside a placed one", covered_activ, 0, set(), "masks: 0 layers differ: none"),
    ("a shape on a layer the kit doesn't name", change_unmapped, 1, {"unmapped 235/4"},
     "masks FAIL: unmapped 235/4 differs (0.250000 um2)"),
    ("a TEXT label moved", move_label, 1, {"TEXT.drawing 63/0"},
     "masks FAIL: TEXT.drawing 63/0 differs (0.000000 um2, 4 labels)"),
]


def run(script, old, new, csv_path=None):
    command = [sys.executable, str(script), str(old), str(new), "--top", "demod", "--threads", "1"]
    if csv_path:
        command += ["--csv", str(csv_path)]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def differing(output):
    match = re.search(r"^masks: (\d+) layers differ: (.*)$", output, re.MULTILINE)
    if not match:
        return None
    names = set() if match.group(2) == "none" else set(match.group(2).split(", "))
    return names if len(names) == int(match.group(1)) else None


def report(label, good, output):
    print(f"{'ok  ' if good else 'FAIL'} {label}" + ("" if good else f"\n{output}"))
    return good


def layout_case(script, folder, label, change, status, layers, text):
    old = folder / "old.gds"
    new = folder / "new.gds"
    draw().write(str(old))
    draw(change).write(str(new))
    code, output = run(script, old, new, folder / "masks.csv")
    good = code == status and differing(output) == layers and text in output
    if good and (folder / "masks.csv").read_text().count("\n") < 2:
        good = False
        output += "\nno rows in the CSV file"
    return report(label, good, output)


def error_cases(script, folder):
    good = draw()
    good.write(str(folder / "good.gds"))
    draw(top_name="other").write(str(folder / "other.gds"))
    (folder / "broken.gds").write_bytes(b"\x00\x06\x00\x02\x02\x58 not a stream")
    results = []
    for label, old, new, text in [
        ("a top cell missing from one file", "good.gds", "other.gds", "has no cell demod"),
        ("a file that isn't GDS", "good.gds", "broken.gds", "cannot read"),
        ("a file that doesn't exist", "missing.gds", "good.gds", "cannot read"),
    ]:
        code, output = run(script, folder / old, folder / new)
        results.append(report(label, code == 2 and "masks FAIL: " in output and text in output, output))
    return results


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--script", default=ROOT / "scripts/mask_compare.py", type=pathlib.Path)
    options = parser.parse_args()

    results = []
    with tempfile.TemporaryDirectory() as scratch:
        for index, case in enumerate(CASES):
            folder = pathlib.Path(scratch) / str(index)
            folder.mkdir()
            results.append(layout_case(options.script, folder, *case))
        results += error_cases(options.script, pathlib.Path(scratch))
    print(f"mask compare: {sum(results)} of {len(results)} cases as expected")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
