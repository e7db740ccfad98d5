# The abstract read back as the SoC reads it: every signal pin must carry the
# antenna figures that the hand-off found in the routed layout

import csv
import os
import sys

import odb
from openroad import Design, Tech

lef_path = os.environ["ANTENNA_LEF"]
table_path = os.environ["ANTENNA_TABLE"]


def area_sum(pairs):
    return sum(area for area, _ in pairs)


# odb's Python interface is used because its Tcl one in OpenROAD can't
# return the antenna lists
tech = Tech()
design = Design(tech)
tech_lef = design.evalTclString("source flow/settings.tcl; lindex $lefs 0")
with open(table_path) as table:
    figures = {row["pin"]: row for row in csv.DictReader(table)}

database = odb.dbDatabase.create()
odb.read_lef(database, tech_lef)
library = odb.read_lef(database, lef_path)
master = library.findMaster("demod") if library else None
if master is None:
    sys.exit(f"lef: FAIL, {lef_path} does not read as macro demod")

failures = []
pins = 0
for mterm in master.getMTerms():
    name = mterm.getName()
    if mterm.getSigType() in ("POWER", "GROUND"):
        continue
    pins += 1
    if name not in figures:
        failures.append(f"{name} has no figures from the layout")
        continue
    figure = figures.pop(name)
    gate = area_sum(mterm.getDefaultAntennaModel().getGateArea()) if mterm.hasDefaultAntennaModel() else 0.0
    diff = area_sum(mterm.getDiffArea())
    for kind, read, found in (("gate", gate, float(figure["gate_um2"])), ("diffusion", diff, float(figure["diff_um2"]))):
        if found > 0 and abs(read - found) > 0.005 * found:
            failures.append(f"{name}: {kind} area reads {read:.4f} um2, layout {found:.4f} um2")
    if figure["direction"] == "input" and gate <= 0:
        failures.append(f"{name}: input without gate area")
    if figure["direction"] == "output" and diff <= 0:
        failures.append(f"{name}: output without diffusion area")
for name in figures:
    failures.append(f"{name} is missing from the abstract")

for failure in failures:
    print(f"lef: FAIL {failure}")
if failures or pins == 0:
    sys.exit(1)
print(f"lef: {lef_path} reads with figures on all {pins} signal pins")
