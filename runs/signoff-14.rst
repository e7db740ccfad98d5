signoff-14: release run of 2.0
==============================

``make release`` in a fresh clone of commit 1f5b4e6, with an empty HOME and
the locked reference files beside it. It built the layout from synthesis to
GDS, whose final DEF is route-17's byte for byte (md5 c3b23d30...), wrote
the views, and ran the whole sign-off with the release bars against the
figures that signoff-13 recorded, then the project's own checks and the
hand-off comparison. It took 49 minutes. Verdict::

  SIGNOFF PASS demod: 31 passed; not applicable: frozen, rebuilt, levels

The record check passed 16 of 16 items, and every figure equals
signoff-13's (setup +0.760 ns, hold +0.126 ns, 27.98 mW, 59,640 synthesized
cells, die 2,983,901 um2). The faults check caught all six planted faults.

Every own check passed: the reset check on the RTL and the routed netlist,
the latency of every mode on the RTL and of mode C on both netlists, the
scan shift through the eight chains of the placed and routed layouts, the
floorplan check on the floorplan, placed and routed layouts, and every
pipeline stage at 0.3 ns or more. ``make handoff-compare`` gave the same
result as in signoff-13, so ``make release`` exited with an error::

  compare: port files at most 0.1 ps pessimistic, never easier than the block's own constraints
  compare: models at most 31.9 ps from the flat block, tolerance 15 ps
  compare: FAIL model slow ports: scan_in[4] setup differs by -15.4 ps
  compare: FAIL model slow ports: smp_valid hold differs by -31.8 ps
  compare: FAIL model slow stress: smp_valid hold differs by -31.9 ps

These three port checks stay under the pending row ``handoff:models``.
