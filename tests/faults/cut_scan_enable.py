#!/usr/bin/env python3
# Deliberate test bug: one flop of the routed layout loses its scan enable
#
# It replaces build/flow/final.def, so run it only in a copy of the project.

import os
import re
import sys

LAYOUT = "build/flow/final.def"
PIN = re.compile(r"\s*\( u_sequencer\.run\$_DFF_PP0_ SCE \)")

with open(LAYOUT) as layout:
    text = layout.read()

# The pin must sit on exactly one net, or the fault no longer applies
found = len(PIN.findall(text))
if found != 1:
    sys.exit(f"cut_scan_enable: u_sequencer.run SCE is on {found} nets of {LAYOUT}, expected 1")

# A new file in place of the old one, so that a copy made of hard links
# leaves the original layout alone
with open(LAYOUT + ".new", "w") as layout:
    layout.write(PIN.sub("", text))
os.replace(LAYOUT + ".new", LAYOUT)
print(f"cut_scan_enable: u_sequencer.run SCE taken off its net in {LAYOUT}")
