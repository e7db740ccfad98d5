signoff-20: release run of 3.0
==============================

``make release`` in a fresh clone of commit 966696b with an empty HOME,
beside the locked reference files, with CI on the next commit running
beside it for ten minutes. It built route-22 from synthesis (final DEF md5
85144bda..., byte for byte run signoff-19's), wrote the views, signed off
both configurations one after the other with the release bars against the
figures that signoff-19 recorded, and ran the own checks, the hand-off
compare and the capture hold. It took 72 minutes and exited without an
error. Verdicts::

  SIGNOFF PASS demod: 31 passed; not applicable: frozen, rebuilt, levels
  SIGNOFF PASS demod_steady: 31 passed; not applicable: frozen, rebuilt, levels

Lines of the two reports::

  demod         PASS  lock         3 of 3 items passed, 0 s
  demod         PASS  mutants      2 of 2 items passed, 910 s
  demod         PASS  power        4 of 4 items passed, 1144 s
  demod         PASS  goals        3 of 3 items passed, 0 s
  demod         PASS  record       18 of 18 items passed, 0 s
  demod_steady  PASS  lock         2 of 2 items passed, 0 s
  demod_steady  PASS  mutants      2 of 2 items passed, 1124 s

Every recorded figure lay within 2% of signoff-19's, so signoff-19's
figures stand for the release: 18.97 mW over the whole workload and 23.99
mW in steady reception, setup +0.687 ns and hold +0.126 ns. The mutant runs,
one configuration at a time, caught 27 of 30 with the proof settling
fft_datapath.sv:171 as equivalent again, and 18 of 20 in the control logic.
The survivors are the base's four of the specification and the inverted
front-end access term (Verification, Mutant survivors).

The own checks passed as in signoff-19: reset on the RTL and the placed
netlist, latency, scan through the placed and routed chains, the floorplan
at three stages, every pipeline stage, the four faults of the statistics
interrupt and the LEF against release 2.0.1's (205 pins with 461 shapes).
``make handoff-compare`` passed with the models within 8.6 ps, and the
capture hold at the fast corner kept +0.240 ns from core_clk to reg_clk and
+0.126 ns back. Views at the typical corner are not part of the run.
