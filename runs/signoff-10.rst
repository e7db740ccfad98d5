signoff-10: release run of 1.1
==============================

``make release`` in a fresh clone of commit c517bdb, with an empty HOME and
the locked reference files beside it. It rebuilt release 1.0 from synthesis
to GDS, whose final DEF is route-12's byte for byte (md5 a3b8f056...), and
its hand-off views, then the ECO of release 1.1 on that database, whose final
DEF is run eco-1's byte for byte (md5 875b4b06...), and its views. It ran the
whole sign-off of both configurations with the release bars, the project's
own checks of both and both hand-off comparisons. It took 90 minutes, of
which each sign-off took about 45.

Verdicts::

  SIGNOFF PASS demod: 31 passed; not applicable: frozen, rebuilt, levels
  SIGNOFF PASS demod_eco1: 31 passed; not applicable: rebuilt, levels, faults

The check lines of release 1.1's report, with their times left out::

  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed
  PASS  design       14 of 14 items passed
  PASS  size         2 of 2 items passed
  PASS  placement    3 of 3 items passed
  PASS  grid         7 of 7 items passed
  PASS  structure    7 of 7 items passed
  PASS  antenna      1 of 1 items passed
  PASS  parasitics   3 of 3 items passed
  PASS  electrical   19 of 19 items passed
  PASS  crossings    6 of 6 items passed
  PASS  corners      12 of 12 items passed
  PASS  slack        42 of 42 items passed
  PASS  exceptions   3 of 3 items passed
  PASS  clocks       16 of 16 items passed
  PASS  constrained  19 of 19 items passed
  PASS  sdc          23 of 23 items passed
  PASS  frozen       7 of 7 items passed
  PASS  equiv        6 of 6 items passed
  PASS  bench        10 of 10 items passed
  PASS  coverage     3 of 3 items passed
  PASS  macros       15 of 15 items passed
  PASS  lvs          12 of 12 items passed
  PASS  routing      6 of 6 items passed
  PASS  drc          3 of 3 items passed
  PASS  gatesim      12 of 12 items passed
  PASS  mutants      2 of 2 items passed
  PASS  rtl          7 of 7 items passed
  PASS  power        4 of 4 items passed
  PASS  ir           2 of 2 items passed
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        4 of 4 items passed
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       16 of 16 items passed

The record check compared both runs' figures with runs/signoff.csv and passed
16 of 16 for each: 1.0's as recorded by signoff-5, 1.1's as recorded by
signoff-9 (setup +0.796 ns, hold +0.101 ns, 26.4 mW, 59,485 synthesized
cells). 1.0's five faults were caught again. The goals of 1.1 passed with
55 cells added against at most 120 and none moved.

Own checks, all passed on both releases: the reset check on the RTL and the
netlist (1.1 with revision 2's ID), the latency of every mode on the RTL and
of mode C on both netlists with the same counts, the scan shift through every
chain of the placed and routed layouts (1.1: chain 2 at 1,050 flops), the
floorplan check and the pipeline stage slacks (every stage at 0.3 ns or more).
The frozen table of 1.1 matched the layout stage's log.

``make handoff-compare`` passed on the port files of both releases and failed
on their models, as in signoff-8: 85 port checks of 1.0 and 84 of 1.1 are
beyond 15 ps, every one on the harder side, up to 45.1 ps at west input hold
at the slow corner. So ``make release`` exited 1 although both sign-offs
passed. That failure stays in as a listed miss under the pending row
``handoff:models``.

Not run here: the typical-corner views, and a plain ``make signoff`` from a
clean checkout, whose recipe differs from this one only in the flag given to
the sign-off command.
