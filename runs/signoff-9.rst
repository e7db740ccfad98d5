signoff-9: first whole sign-off of release 1.1
=============================================

``signoff run signoff/demod_eco1.toml --record`` in the working folder, on
the layout of run eco-1 and the tree of commit 19d7295, with the patched copy
of the RTL and testbench under ``build/eco1/src``. It took 47 minutes, beside
no other run. The record check wrote the configuration's first 14 figures to
runs/signoff.csv. Verdict::

  SIGNOFF PASS demod_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

The check lines, with their times left out::

  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed
  PASS  design       14 of 14 items passed
  PASS  size         2 of 2 items passed
  PASS  placement    3 of 3 items passed
  PASS  structure    7 of 7 items passed
  PASS  grid         7 of 7 items passed
  PASS  antenna      1 of 1 items passed
  PASS  parasitics   3 of 3 items passed
  PASS  crossings    6 of 6 items passed
  PASS  electrical   19 of 19 items passed
  PASS  corners      12 of 12 items passed
  PASS  slack        42 of 42 items passed
  PASS  equiv        6 of 6 items passed
  PASS  constrained  19 of 19 items passed
  PASS  clocks       16 of 16 items passed
  PASS  exceptions   3 of 3 items passed
  PASS  sdc          23 of 23 items passed
  PASS  frozen       7 of 7 items passed
  PASS  bench        10 of 10 items passed
  PASS  coverage     3 of 3 items passed
  PASS  macros       15 of 15 items passed
  PASS  routing      6 of 6 items passed
  PASS  lvs          12 of 12 items passed
  PASS  gatesim      12 of 12 items passed
  PASS  mutants      2 of 2 items passed
  PASS  rtl          7 of 7 items passed
  PASS  power        4 of 4 items passed
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        4 of 4 items passed
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       14 figures were written to runs/signoff.csv, not compared

The equivalence check proved the ECO's netlist equal to the synthesized
patched copy, register by register, and the rtl check matched it to the
patched RTL (291 of 27,308 compare points on random cycles, the equalizer's
multiplier products, as in 1.0). The frozen check allowed the 37 removed gates
and the 2 new registers that its exceptions list and nothing else. The goals
check judged the die area, the worst symbol's cycles, cells added (55, at most
120) and cells moved (0, at most 0).

======================= ============ ============
figure                  1.0 (signoff-8) 1.1
======================= ============ ============
setup slack             +0.798 ns    +0.796 ns
hold slack              +0.101 ns    +0.101 ns
synthesized cells       59,509       59,485
power                   26.1 mW      26.4 mW
IR drop                 0.036%       0.036%
mutants, all / control  28 of 30,    28 of 30,
                        17 of 20     17 of 20
bench time              26 to 29 s   34.6 s
======================= ============ ============

The synthesized count is the netlist that the sign-off reads, the patched
copy's, which synthesis restructured (run eco-1). The power is taken on the
workload run, which now runs on with zero samples to a frame start in every
mode. The five surviving mutants are 1.0's five. The bench time was taken
under the load of this run's own checks, against the 40 s advised; the bench
group alone took 29 s.

Not run here: the project's own checks and the hand-off of 1.1, which ran
on the same layout before it (run eco-1), and the faults of 1.0's
configuration, which this configuration does not list.
