signoff-15: release 2.0.1 signed off, figures recorded
======================================================

``signoff run signoff/demod_eco2.toml --record`` in the working checkout at
commit 1ffa0fc, on the layout of run eco2-1 (``build/eco2``), with the
patched copy of the RTL and testbench that make built from that commit.
The checkout differed from the commit only in documents and make rules that the run does not read. It took 31 minutes, most of it in
DRC. Verdict::

  SIGNOFF PASS demod_eco2: 30 passed; not applicable: rebuilt, levels, faults, record

Lines of the report::

  PASS  frozen       6 of 6 items passed, 317 s
  PASS  equiv        6 of 6 items passed, 286 s
  PASS  mutants      2 of 2 items passed, 884 s
  PASS  drc          3 of 3 items passed, 1870 s
  PASS  goals        7 of 7 items passed, 0 s
  N/A   record       14 figures were written to runs/signoff.csv, not compared

================================ ================ ================
figure                           2.0 (signoff-13) 2.0.1 (signoff-15)
================================ ================ ================
setup slack                      +0.760 ns        +0.760 ns
hold slack                       +0.126 ns        +0.126 ns
synthesized cells                59,640           59,512
cells added, removed, moved,     (none)           0, 0, 0, 0
resized
nets rerouted                    (none)           40 (at most 80)
DRC markers                      0                0
LVS items                        12 of 12         12 of 12
power on the workload (typ)      27.98 mW         30.60 mW
of which clock network           6.88 mW          7.67 mW
of which sequential cells        12.67 mW         14.48 mW
static IR drop                   0.027%           0.027%
mutants, all / control           28 of 30, 17/20  28 of 30, 17/20
================================ ================ ================

The synthesized cells are those of the patched RTL synthesized again with
2.0's script, which the equivalence check compares the layout with; the
layout's cells are 2.0's. Power rose 2.6 mW on a layout whose only new
switching is 15 spare cells. The workload of 2.0.1 is the patched
testbench's, which polls STAT_COUNT, DELAY_STAT and IRQ_STATUS and enables
bit 7 at every mode case's restart, so the activity file differs from 2.0's;
the clock network and the flops, which follow the gated clocks' open time,
carry most of the rise. The power of 2.0.1's layout under 2.0's workload
could not be measured, because 2.0's testbench fails on the ID.

The five mutant survivors are 2.0's. No planted fault is listed in this
configuration; the mask compare and the floorplan check's rule for used
spares were seen to fail on their own bad inputs (the specification,
Release 2.0.1: metal-only change). The own checks (``make eco2-checks``) and
the hand-off compare of 2.0.1 passed on the same layout before this run.
