signoff-3: whole sign-off of route-6 from a clean checkout
==========================================================

``make signoff`` in a fresh clone of commit a1885e9, with an empty HOME and
without the locked reference files beside it: synthesis to GDS (the layout
of run route-6), the whole sign-off with --record, then the project's own
checks. The decks took
about 80 minutes of the run on a machine shared with other runs.

Verdict::

  SIGNOFF OPEN demod (not signed off): 27 passed; open: mutants; not
  applicable: lock, frozen, rebuilt, levels, faults, record

Every check that can judge a block passed except mutants, which stood under
its pending row at 25 of 30. The lock was not applicable because the clone
had no locked reference files beside it; CI compares it on every landing.

=================== ==============================================
figure              value
=================== ==============================================
setup slack         +0.952 ns
hold slack          +0.082 ns
power               24.7 mW
IR drop             0.024% (every TopMetal1 strap a feed)
synthesized cells   57,126
cell area           1,053,320 um2
wire length         3.62 m
=================== ==============================================

Of the project's own checks, the reset check on the RTL, the latency table
and both scan shifts passed. The reset check on the placed netlist failed
with scan_out unknown after reset (xxxxxxxx), as its pending row said at
that commit. The chains end on flops with a reset since commit b419bf8.
