# Antenna figures of the abstract's signal pins, from the routed layout

import csv
import os
import re
import sys

import odb
from openroad import Design, Tech

lef_path = os.environ["ANTENNA_LEF"]
table_path = os.environ.get("ANTENNA_TABLE")
check_only = os.environ.get("ANTENNA_CHECK_ONLY") == "1"
tolerance = 0.005
failures = []


def area_sum(pairs):
    return sum(area for area, _ in pairs)


# Figures of each port net, summed over the kit's antenna data of the pins
# that the net reaches inside the block. odb's Python interface is used
# because its Tcl one can't return these lists.
tech = Tech()
design = Design(tech)
lefs = design.evalTclString("source flow/settings.tcl; set lefs").split()
antenna_cell = design.evalTclString("set antenna_cell")
for view in lefs:
    tech.readLef(view)
design.evalTclString(f"read_def {os.environ['ANTENNA_DEF']}")
block = odb.dbChip.getBlock(tech.getDB().getChip())

figures = {}
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    net = bterm.getNet()
    if net is None:
        failures.append(f"{bterm.getName()} has no net")
        continue
    gate = diff = 0.0
    diodes = 0
    for iterm in net.getITerms():
        mterm = iterm.getMTerm()
        master = iterm.getInst().getMaster().getName()
        pin_gate = area_sum(mterm.getDefaultAntennaModel().getGateArea()) if mterm.hasDefaultAntennaModel() else 0.0
        pin_diff = area_sum(mterm.getDiffArea())
        if pin_gate == 0.0 and pin_diff == 0.0:
            failures.append(f"{bterm.getName()}: {master}/{mterm.getName()} has no antenna data")
        gate += pin_gate
        diff += pin_diff
        diodes += master == antenna_cell
    figures[bterm.getName()] = (bterm.getIoType(), gate, diff, diodes)

# Pin blocks of the abstract: name, direction, first port layer and the
# antenna lines already there
lines = open(lef_path).read().split("\n")
pins = {}
pin = None
for number, line in enumerate(lines):
    words = line.split()
    if line.startswith("  PIN "):
        pin = words[1]
        pins[pin] = {"start": number, "gate": None, "diff": None, "layer": None}
    elif pin is None:
        continue
    elif line.startswith("  END "):
        pins[pin]["end"] = number
        pin = None
    elif words[:1] == ["DIRECTION"]:
        pins[pin]["direction"] = words[1]
    elif words[:1] == ["USE"]:
        pins[pin]["use"] = words[1]
    elif words[:1] in (["ANTENNAGATEAREA"], ["ANTENNADIFFAREA"]):
        key = "gate" if words[0] == "ANTENNAGATEAREA" else "diff"
        pins[pin][key] = (pins[pin][key] or 0.0) + float(words[1])
    elif words[:1] == ["PORT"]:
        pins[pin].setdefault("port", number)
    elif words[:1] == ["LAYER"] and pins[pin]["layer"] is None and "port" in pins[pin]:
        pins[pin]["layer"] = words[1]

signal_pins = {name: pin for name, pin in pins.items() if pin.get("use") not in ("POWER", "GROUND")}
for name in sorted(set(signal_pins) ^ set(figures)):
    failures.append(f"{name} is in only one of the abstract and the layout")


def close(written, found):
    return written is not None and abs(written - found) <= tolerance * max(found, 1e-3)


# Missing figures go in before the pin's first port. A figure that the
# abstract already has must agree with the layout's.
inserts = {}
for name, pin in signal_pins.items():
    if name not in figures:
        continue
    direction, gate, diff, _ = figures[name]
    added = []
    if gate > 0 and pin["gate"] is None:
        added += ["    ANTENNAMODEL OXIDE1 ;", f"    ANTENNAGATEAREA {gate:.6f} LAYER {pin['layer']} ;"]
    if diff > 0 and pin["diff"] is None:
        added.append(f"    ANTENNADIFFAREA {diff:.6f} LAYER {pin['layer']} ;")
    for key, found in (("gate", gate), ("diff", diff)):
        if pin[key] is not None and not close(pin[key], found):
            failures.append(f"{name}: abstract has {key} area {pin[key]:.4f} um2, layout {found:.4f} um2")
    if direction == "INPUT" and gate <= 0:
        failures.append(f"{name}: input reaches no gate")
    if direction == "OUTPUT" and diff <= 0:
        failures.append(f"{name}: output has no driver diffusion")
    if added and check_only:
        failures.append(f"{name}: abstract lacks {', '.join(line.split()[0] for line in added)}")
    elif added:
        inserts[pin["port"]] = added

if not check_only and inserts:
    result = []
    for number, line in enumerate(lines):
        result.extend(inserts.get(number, []))
        result.append(line)
    open(lef_path, "w").write("\n".join(result))

# The abstract as a reader sees it: read into a database of its own, every
# signal pin must carry the layout's figures
check_db = odb.dbDatabase.create()
odb.read_lef(check_db, lefs[0])
library = odb.read_lef(check_db, lef_path)
master = library.findMaster("demod") if library else None
if master is None:
    failures.append(f"{lef_path} does not read as macro demod")
else:
    for mterm in master.getMTerms():
        name = mterm.getName()
        if mterm.getSigType() in ("POWER", "GROUND") or name not in figures:
            continue
        _, gate, diff, _ = figures[name]
        read_gate = area_sum(mterm.getDefaultAntennaModel().getGateArea()) if mterm.hasDefaultAntennaModel() else 0.0
        read_diff = area_sum(mterm.getDiffArea())
        if gate > 0 and not close(read_gate, gate):
            failures.append(f"{name}: gate area reads {read_gate:.4f} um2, layout {gate:.4f} um2")
        if diff > 0 and not close(read_diff, diff):
            failures.append(f"{name}: diffusion area reads {read_diff:.4f} um2, layout {diff:.4f} um2")

if table_path:
    with open(table_path, "w", newline="") as table:
        writer = csv.writer(table)
        writer.writerow(["pin", "direction", "gate_um2", "diff_um2", "diodes"])
        for name in sorted(figures):
            direction, gate, diff, diodes = figures[name]
            writer.writerow([name, direction, f"{gate:.4f}", f"{diff:.4f}", diodes])

for direction in ("INPUT", "OUTPUT"):
    chosen = [figure for figure in figures.values() if figure[0] == direction]
    if chosen:
        print(f"antenna: {direction.lower():6} {len(chosen):3} pins, gate {min(f[1] for f in chosen):.4f} to "
              f"{max(f[1] for f in chosen):.4f} um2, diffusion {min(f[2] for f in chosen):.4f} to "
              f"{max(f[2] for f in chosen):.4f} um2, {sum(f[3] for f in chosen)} diodes")
print(f"antenna: {len(inserts)} pins given figures, {'checked' if check_only else 'written'} {lef_path}")
for failure in failures:
    print(f"antenna: FAIL {failure}")
sys.exit(1 if failures or not figures else 0)
