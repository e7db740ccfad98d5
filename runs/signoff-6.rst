signoff-6: release run of 1.0
=============================

``make release`` in a fresh clone of commit 15b5496, with an empty HOME and
the locked reference files beside it. The commit records the closing run
signoff-5. The release run built the layout from synthesis to GDS, whose
final DEF is byte for byte that of runs route-12 and signoff-5, wrote the
hand-off views, ran the whole sign-off with the release bars, and then the
project's own checks.

Verdict::

  SIGNOFF PASS demod: 31 passed; not applicable: frozen, rebuilt, levels

The report marks the run as a release, with no check left out. The record
check compared the run's figures with runs/signoff.csv and passed all 16 of
them. Every figure of the report equals signoff-5's, apart from the bench's
simulation time (25.9 s against 28.8 s), so the figures of runs/signoff-5.rst
stand for this run as well: setup +0.798 ns, hold +0.101 ns, 26.1 mW, 0.036%
IR drop, coverage 99.66% of lines and 98.96% of branches, mutants 28 of 30
and 17 of 20, DRC and LVS clean, the two goals met and the five faults
caught.

Every own check passed: the reset check on the RTL and the placed netlist,
the latency table (written again as doc/latency_table.rst, with this commit
and the same counts), the shift through the eight chains of the placed and
routed layouts, the floorplan check and the pipeline stage slacks. ``make
handoff`` wrote GDS, LEF, Liberty at both corners, the netlists, SPEF and the
port constraints of both modes, read each constraint file back on the
netlist and checked the LEF's antenna figures on all 203 signal pins.

Not run in this run: ``make handoff-compare``, which was run on the same
layout at commit 7842ac5 (route-12) and kept the models within 15 ps of the
flat block.
