signoff-4: whole sign-off of route-10 from a clean checkout
===========================================================

``make signoff`` in a fresh clone of commit acbf745, with an empty HOME and
without the locked reference files beside it. It built the layout from
synthesis to GDS, and its final DEF is byte for byte that of run route-10. Then came the whole
sign-off with --record and the project's own checks. The decks took 83
minutes of the run on a machine shared with other runs.

Verdict::

  SIGNOFF PASS demod: 28 passed; not applicable: lock, frozen, rebuilt,
  levels, faults, record

The lock was not applicable because the clone had no locked reference
files beside it. CI compares it on every landing, and the landing check at
commit 24ae82a passed it. The run wrote its 14 main figures to runs/signoff.csv.

=================== ================================================
figure              value
=================== ================================================
setup slack         +0.781 ns (func, slow corner)
hold slack          +0.018 ns (shift, fast corner); in func +0.129 ns
                    fast and +0.320 ns slow
power               25.5 mW on the workload
IR drop             0.040% (0.49 mV), from 602 VDD and 559 VSS feed
                    points of the assumed SoC grid
synthesized cells   59,673
cell area           1,113,488 um2
wire length         4.02 m
DRC, LVS            no marker, 12 of 12
mutants             27 of 30 over all modules, 15 of 20 in control
                    logic (bench of acbf745)
=================== ================================================

Every own check passed: the four-state reset check on the RTL and on the
placed netlist (scan_out is now known after reset), the latency table of
every mode on the RTL and of mode C on the synthesized and routed netlists,
and the shift through all eight chains on the placed and routed layouts.

Not covered by this run: the bench checks added at commit ccfd56d, which
CI ran at 24ae82a with 27 of 30 and 17 of 20 mutants caught, and the
hand-off views of commit a9a10c9.
